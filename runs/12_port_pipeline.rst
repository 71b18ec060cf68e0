Port pipeline for setup at the slow corner
==========================================

Run 08 left setup in functional mode at the slow corner 42.8 ps short in
sign-off, on paths that start at the payload pins. In the port RTL of that
layout the payload pins reach three kinds of register that lose time
against the port budget, which counts 350 ps from the mean clock arrival:

- the enable of each port's clock gate, through ``accept``. The gate sits
  upstream in the tree, and its clock arrives at 166 to 269 ps, against a
  mean of 378 ps for the registers,
- the 64-entry generation select in the frame copy, whose result is written
  into the queue slot at the accepting edge,
- in the read ports, the write enables of the 5-entry response FIFO and the
  output register, through ``pl_rd_rsp_ready``.

A fourth group runs from each port's offer through the bank arbiters in the
arena and back into the next offer of every port.

Every register also loses about 50 ps to the 5% derates on the tree, since
the budget starts at the late arrival of the reference register and the
capture uses the early arrival of its own.

We changed the ports in four separate steps, judged each at global route,
and kept all four.

Gate enables from registers (A)
  Every queue field written at acceptance (wave, offset, tag, generation)
  moved to the free-running clock with an enable. A write's data goes into
  an acceptance register on the free-running clock and moves into its gated
  queue slot one edge later, so the write port's gate is enabled by
  ``look_valid`` alone. The read port's gate is enabled by ``look_valid`` or
  ``arrive``.
Generation one edge after acceptance (B)
  Each port registers the accepted wave (``fresh_wave``) and its slot. The
  frame copy's count now takes a request at the edge after its
  announcement, one edge earlier than before, so in the cycle after the
  access is accepted the count holds exactly the requests accepted at
  earlier edges. The slot takes the generation at the next edge, and a
  lookup or probe in between reads it straight from the copy. The lookup
  compares both generations side by side, so the fresh one does not pass
  the queue's select.
Response FIFO off the ready pin (C)
  An arriving word is always written into the next free FIFO slot, whether
  or not the output register takes it, and the output register moved to the
  free-running clock and loads a word chosen from registers alone.
  ``pl_rd_rsp_ready`` then enables only that load and moves the pointers.
Arbiter copy beside the ports (D)
  The ports take their grants from a copy of the bank arbiters in the
  arena's west part, as in run 07, with the same registered requests and
  round-robin state as the banks. An RTL assertion checks that the copy's
  grants equal the banks'. This is the only part of run 07 that came back.

Read latency stays 6 cycles and the wave payload 8. No timing exception was
added, and the ports and their budgets are unchanged.

Results at the tree and global route
------------------------------------

Every column is ``make synth`` and ``make grt THREADS=4`` from the same flow
(``THREADS=3`` for the last one, which ran beside a sign-off run),
then ``scripts/check_flow.tcl`` (``MODE=func``, ``CORNER=slow``) on copies
of ``4_cts.odb`` and ``5_1_grt.odb``. Classes are the worst slack of the
endpoints of that name at global route, from ``report_checks`` on the same
copy. The first column reproduces the landed layout (commit ``48b3269``).
The second is the same RTL with ``PLACE_DENSITY=0.61`` and shows how far one
placement moves these figures.

================================  =========  =========  =========  =========  =========  =========  =========
Figure                            base       base 0.61  A          B          A+B        A+B+C      A+B+C+D
================================  =========  =========  =========  =========  =========  =========  =========
synthesized cells                 132,604    132,604    131,669    134,075    132,125    133,564    136,391
registers                         23,321     23,321     23,857     23,458     23,970     23,970     24,482
setup after the tree (ps)         -80.4      -138.8     -142.2     -134.5     -110.4     -87.3      -53.7
setup at global route (ps)        -77.8      -107.6     -182.3     -139.4     -131.3     -85.2      -83.0
TNS at global route (ns)          -53.8      -74.6      -95.9      -54.5      -68.2      -15.5      -7.0
failing endpoints                 1,937      2,388      2,412      2,098      2,101      721        506
gate enables (``u_icg/ENA``)      -64.1      -79.2      met        -69.2      met        met        met
``entry_generation``              -53.9      -85.5      -94.7      met        met        met        met
``response_data``                 -77.8      -88.2      -139.0     -139.4     -131.3     -50.7      -36.1
``stored_data``                   -57.4      -81.2      -80.6      -56.3      -55.5      met        met
``pl_rd_rsp_data`` (outputs)      -62.2      -107.6     -182.3     -112.3     -60.5      -42.1      -36.2
``entry_place`` (lookup)          -46.9      -72.5      -73.5      -92.1      -78.2      -74.7      -39.8
``offer_row`` (offer loop)        -55.4      -58.5      -76.5      -80.5      -69.7      -63.6      -32.3
hit writer ``queue_generation``   -53.4      -91.9      -97.0      -83.3      -113.7     -56.9      -51.8
================================  =========  =========  =========  =========  =========  =========  =========

Each step removes or eases the endpoints it aims at, in every run: A the
gate enables, B the generation slots, C the FIFO slots, D the offer loop. The worst slack of a
single run does not follow. The hit writer's generation path, whose RTL no
column changes, lies anywhere from -53 to -114 ps, and the base RTL moves
by 30 to 60 ps when the placement density goes from 0.60 to 0.61. One run
at global route therefore judges a change only by the classes it touches
and by the totals, not by WNS.

Without C, every run is led by ``pl_rd_rsp_ready`` into ``response_data``.
Base at global route::

   Startpoint: pl_rd_rsp_ready[6] (input port clocked by core_clk)
   Endpoint: g_read_port[6].u_port.response_data[43]$_DFFE_PP_
                  405.0  405.0   clock network delay (propagated)
                  350.0  755.0 v input external delay
                  352.4 1221.4   clock network delay (propagated)
                         -77.8   slack (VIOLATED)

The 495 ps between pin and register are 16 cells, most of them inverter
pairs that the repair put on a long net. The read ports' response FIFOs of
ports 4 to 7 are placed 160 to 250 um east of their pins, beside the gather
register (``u_arena.read_data``), which the placer keeps near the staging
macros rather than at the west end of the spine. The worst path of run A
is an output of port 7, ``pl_rd_rsp_data[509]``, with 228 ps on its last
net alone. C takes the 365 FIFO write enables per port off the pin, so the
pin drives 72 enables of the output register, which now sits on the
free-running clock::

   Startpoint: pl_rd_rsp_ready[7] (input port clocked by core_clk)
   Endpoint: g_read_port[7].u_port.response_data[13]$_DFFE_PP_
                  429.9  429.9   clock network delay (propagated)
                  350.0  779.9 ^ input external delay
                  374.4 1243.4   clock network delay (propagated)
                         -50.7   slack (VIOLATED)

With A+B+C the worst path at global route is
``u_spill_fill.link_reads[4]`` (-85.2 ps), which no step touches. The worst
port paths are then the frame-copy lookup into ``entry_place`` and
``entry_error`` and the offer loop through the banks. D takes the offer
loop from -63.6 to -32.3 ps, and the lookup, which shares its placement
region, from -74.7 to -39.8 ps. The worst paths of that run start at
``l1_req_ready`` in the spill/fill engine (-83.0 ps).

A to C cost 649 registers and 960 cells: the write ports' acceptance
registers for the data (512), ``fresh_wave`` (96) and the valid bits and
slot numbers. About 2,900 queue and output registers are now clocked every
cycle instead of only while a port is busy. D adds 512 registers (the
copy's round-robin state) and 2,827 cells.

Final layout
------------

A+B+C was the first column whose totals left the spread of the base runs,
so it went on to GDS with ``make final THREADS=4`` (216 s from global
route), and A+B+C+D followed with ``THREADS=3`` (292 s). For a routed
comparison the base RTL was taken to GDS the same way (229 s), and it
reproduces run 08. All three were checked with ``scripts/check_flow.tcl``
on a copy of ``6_final.odb`` with extracted wires, and the classes come
from the same SPEF.

================================  ==============  ==============  ==============
Figure (func, slow, routed)       base RTL        A+B+C           A+B+C+D
================================  ==============  ==============  ==============
worst setup slack                 -53.4 ps        -57.0 ps        -34.5 ps
TNS                               -13.7 ns        -8.9 ns         -2.2 ns
failing endpoints                 815             562             248
gate enables                      -26.8 ps, 4     met             met
``entry_generation``              -53.4 ps, 175   met             met
``response_data``                 -32.0 ps, 155   -40.9 ps, 34    met
``entry_place``, write ports      -35.1 ps, 60    -52.0 ps, 44    -17.7 ps, 42
``offer_row``, write ports        -44.8 ps, 44    -39.4 ps, 40    -30.6 ps, 35
``bank_data`` (fill data)         -7.7 ps, 7      -57.0 ps, 72    met
``u_request.pick_wave``           -40.5 ps, 2     -50.2 ps, 1     -34.5 ps, 1
hold, func fast                   not run         +12.2 ps        +11.9 ps
router violations                 0               0               0
================================  ==============  ==============  ==============

The worst routed path of A+B+C does not start at a pin::

   Startpoint: u_spill_fill.arena_data_valid$_DFF_P_
   Endpoint: u_arena.g_bank[24].u_bank.bank_data[15]$_DFFE_PP_
                  422.9  422.9   clock network delay (propagated)
                  372.2 1241.2   clock network delay (propagated)
                         -57.0   slack (VIOLATED)

It is the fill's lane select in the write crossbar, whose RTL is unchanged
and which missed by only 7.7 ps in the base layout. About 360 ps of it are
a chain of buffers and inverters on nets of fan-out 2 to 11, so it moves
with placement like the hit writer's path above. The frame-copy lookup
into ``entry_place`` lost 8 to 17 ps. Part of that is B, which puts
a 2:1 select after the two generation compares.

Sign-off (``signoff run signoff/valencia_pfa.toml --only electrical,slack
--out build/signoff/slack-1 -j 1`` on the A+B+C layout), func mode at the
slow corner, against run 08:

=====================  ===============================  ===================================
Figure                 run 08                           A+B+C
=====================  ===============================  ===================================
worst setup slack      -42.8 ps                         -53.0 ps
failing endpoints      438                              234
TNS                    not recorded                     -3.0 ns
worst path             ``pl_rd_req_wave[43]`` to        ``u_spill_fill.arena_data_valid``
                       ``entry_generation``             to ``bank_data``
=====================  ===============================  ===================================

In functional mode at the typical and fast corners and in shift mode at the
slow and typical corners no setup endpoint fails, and the worst hold slack
is +11.9 ps (func, fast corner). The run stopped at shift mode's fast
corner, when the disk filled up with the build folders of these runs, so
that corner and the electrical check have no result, and sign-off wrote no
report.

A to C therefore do what they were meant to: no payload request pin reaches
a gate enable or the generation select, and the response FIFO is off the
ready pin. Sign-off counts 234 failing endpoints instead of 438, but its
worst slack did not improve, because the layout moved an unrelated path
past it.

With D as well, the routed layout misses by 34.5 ps in our own check, on
``u_request.pick_wave[0]`` from the stack table's fill state, and the worst
port path is the offer loop at -30.6 ps. Sign-off was not run on this
layout. Run 07 lost 39 ps with the same arbiter copy, and its worst path
was the frame-copy lookup into the write ports' ``entry_place``. Its
landing register put a select on the offset and wave in that lookup, which
B avoids because only the generation is taken late. That is the likely
reason, but run 07's landing register was not run on its own.

Function
--------

The bench passes 12 of 12 runs in the sign-off's own build (``signoff run
signoff/valencia_pfa.toml --only lock,design,bench``) on A+B+C and on
A+B+C+D, with ``bench_wave_payload_cycles`` 8 and
``bench_read_latency_cycles`` 6. A Verilator build of the same bench with
``--assert`` passes 12 of 12 on both, so the RTL assertions hold, including
three new ones: a slot accepted at the last edge is never on offer, and in
a write port it is never granted and always waits for its lookup. The
arena's check that the copy's grants equal the banks' holds too. The
four-state check (``make xcheck``) passes on both.

Four changed copies of the RTL show that the bench sees the new pipeline.
Each ran test=workload, mixed seed 2, ordering seed 9 and directed seed 12:

=====================================================  ============================
Change                                                 Result
=====================================================  ============================
count one request ahead (the access also counts a      workload passes, the other
request accepted at its own edge)                      three fail
lookup and probe read the slot before it holds the     all four fail, read latency 7
generation
read port gate without ``arrive``                      workload passes, the other
                                                       three fail
write port gate without the acceptance register        all four pass
=====================================================  ============================

The last copy is equivalent: a write accepted at the last edge always waits
for its lookup, so ``look_valid`` already opens the gate. That is why the
write port's enable is ``look_valid`` alone.

Not checked
-----------

Equivalence, the scan shift and the gate-level bench were not run on this
RTL, and neither were coverage, mutants or ``make ci``. Runs A, B and A+B
went only to global route, and each column is a single placement. Sign-off
ran its slack check on A+B+C only, which stopped before shift mode's fast
corner, and its electrical check has no result. A+B+C+D, the RTL as it
stands, has no sign-off figure.

Follow-up
---------

A reader who had no part in this change went through it against the
specification and found no case where an access is ordered against a
request of its wave other than by acceptance. The review found the probe's
read of the new slot's generation through the frame copy needless, because
a probed request was accepted at least two edges before that access. On the
final grid that read led the worst path (``fresh_wave`` of write port 0
through the frame copy's 64-way select into ``probe_busy``, -118.1 ps), so
the probe now leaves the new slot out. The review also asked for both resets
after shift mode, since a shifted arbiter and its copy need not agree, and
the interface now says so. The whole RTL, with this change, passes the bench
(12 of 12) and the four-state check, and is judged in run 16.
