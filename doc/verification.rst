Valencia-PFA verification
=========================

The testbench drives every port of ``valencia_pfa`` from a cycle engine and
checks what comes back against a transaction-level reference model, both
written from *Valencia-PFA interface*. The model keeps each wave's stack of
frames, the values that every word of each wave's virtual stack may hold, the
registers and counters, the error rules, the L1 address map and the record
format. The testbench also models the L1 (a sparse memory with random
back-pressure, in-order read data after a random latency, and read errors) and
an AXI4-Lite master on the master's clock. The same bench runs in Verilator for
sign-off and at other bank counts from a script. A second, small bench checks
in a four-state simulator that no control output is unknown after reset.

Files
-----

=============================  ==========================================================
File                           Contents
=============================  ==========================================================
``tb/pfa_ref_model.sv``        package ``pfa_ref_pkg``: the reference model
``tb/valencia_pfa_tb.sv``      top ``valencia_pfa_tb``: engine, L1 model, AXI master, checks
``tb/valencia_pfa_tests.svh``  one task per run
``tb/valencia_pfa_cases.svh``  cases that the resets, ordering and directed runs add after their main task
``tb/kit_cells.v``             clock-gate model for runs outside sign-off
``tb/xcheck_tb.sv``            top ``xcheck_tb``: the four-state check after reset
``tb/run_bench.sh``            runs the binary and judges each run
``tb/bench.mk``                make targets ``bench``, ``bench-banks`` and the four-state checks
``scripts/banks_bench.sh``     the bench with the DUT at 8, 20 and 40 banks
=============================  ==========================================================

``make -f tb/bench.mk bench`` builds the bench as sign-off does and runs every
run with ``+period_ns=0.869``. ``make -f tb/bench.mk bench-banks`` runs the bank
script. Both fail when any run fails. A run passes when its last line is
``BENCH PASS`` and it printed no ``BENCH FAIL`` or ``$error``. Our builds start
every register from random values (``--x-initial unique``), as the gate-level
runs do, and nothing is judged before the first reset has acted.

Sign-off builds the bench from ``tb/pfa_ref_model.sv`` and
``tb/valencia_pfa_tb.sv`` with ``tb`` on the include path and timescale
1ns/1ps. It brings its own model of the kit's clock gate, so
``tb/kit_cells.v`` is not in its file list. It stops a run at the first
``$error``, where our runs go on to the end of the test.

How the checks work
-------------------

Everything is ordered by the edge at which it is accepted. At each edge the
engine first takes read responses, then the accesses and hit records accepted
at that edge against the frames as they stood, then L1 transfers, then the frame
request. So an access accepted with a push acts on the frame below, as the
interface requires.

Frame requests
~~~~~~~~~~~~~~

A request of a busy wave is accepted and waits inside the block, so the model
keeps two views of each wave. Accesses and hit records act on the stack as
every accepted request leaves it. L1 transfers are checked against the stack
as the requests in effect leave it, with the spill and record marks. A request
joins that second view when an L1 transfer shows it, when a read of its wave
accepted after it is answered (the read waited for it), or when the block is
quiet. The block is taken as quiet when every queue of the bench is drained,
the L1 link has been idle and no request has been accepted for 64 cycles, and
``STATUS`` shows the spill/fill engine idle. The last acceptance counts because
pops queued behind each other keep the block busy without any L1 traffic.

A wave is busy while the record of its top frame or a block of its top frame
is in the L1, or (from 32 banks up) while it holds more words than its region.
We read the interface to let a pop or shrinking resize pass a push that still
waits for room, since it makes that room unnecessary. Each L1 transfer is tried
against every state the wave can be in, from the requests in effect through the
pending ones. A block goes with the latest state that fits and that the wave
can have reached without passing a busy state, and a record write with the
earliest. A block may also go with a state that the wave left less than 64
cycles before, for as long as its run of spills goes on.

Two checks find a request that took effect too early. An L1 transfer that fits
only a state beyond a busy one fails. A read that is answered fails when an
earlier request of its wave found the wave busy at every cycle from its
acceptance to the answer. For example, after a pop whose caller has blocks in
the L1, a push of the same wave must wait until the caller is filled back, so
a read of the pushed frame answered before those fills fails.

Data is checked against what each request must have done. A spilled block
must hold what the wave held when the block was read, or at an earlier pop or
shrink whose later writes still wait. A filled block must come back as it was
spilled, and from then on a read of its words must return the filled value or
a later write. So a fill that lands on a frame pushed after the pop, or a late
frame record that restores a stale hit-attribute offset, shows as a wrong word
at the next read.

Words
~~~~~

Every accepted write adds a possible value to its word, with its port and cycle.
A read must return one of the values that the order rules still allow. Writes on
one port are in order. Writes on different ports, and a read against a write,
are free while both are in flight. We take a write as landed after 128 cycles
in which the ports moved (some access was taken, or none was offered), counted
from when it could move, or at a pop or shrinking resize of its wave, which
waits for every earlier access. A write can move at once unless its wave is
busy, or a request accepted ahead of it still has to pass a busy state, or the
access ahead of it on the same port waits for such a wave. A pop whose caller
has blocks in the L1, with a push right behind it, is the usual case: the
writes into the pushed frame wait for the fill and for the push's room spill,
although the state after both requests looks free. Read
port ``p`` and write port ``p`` count as one port here, since they share their
frame lookup. A pushed frame, words that join a frame through a resize, and the
words past a frame's size in its last block are undefined and accept any value
until written. For example, a read of word 5 accepted 10 cycles after port 2
wrote it may return the old or the new value, but 200 cycles later, with traffic
flowing, only the new one.

Below 32 banks a wave whose region is taken back holds the accesses that come
after that decision, which the ports do not show. A block spilled then may
leave out the last writes of the wave, and those writes must then show after
the block comes back.

Directed checks
~~~~~~~~~~~~~~~

The model accepts any value that the order rules still allow, and a word that
was never written accepts anything. Where a test must see one exact outcome it
marks its accesses instead. A marked write records its value under the virtual
address that the model gave it at acceptance, and a marked read expects the
last marked write of that address accepted before the read. A marked read past
its frame fails. The tests let every marked write settle before they read it,
except where the read is meant to overtake later writes. Each test also checks
that its coincidence happened, for example that a write was accepted in the
same cycle as the push, and fails if it did not. For every case below we saw
the check fail once with a wrong expectation put into a scratch copy of the
bench (for example the writes behind a pop taken as lost, or the held reads
expected to return the new frame's words).

=====================================  ===========================================================
Case                                   Outcome checked word for word
=====================================  ===========================================================
writes behind a pop while the caller   a second callee that reuses every region position spills
is filled back                         the caller again, and the caller comes back with those writes
accesses around a push and a pop,      a write accepted before the push (held at a bank that hit
some held by a bank conflict           records and 15 ports keep busy) or with it lands in the old
                                       frame, one accepted a cycle later in the new one, and reads
                                       with a pop return the popped frame's words
reads held by ``pl_rd_rsp_ready``      six reads accepted before a pop return the popped frame's
across a pop and a push                words after 80 cycles in which a new frame is pushed and
                                       written over the same space
pop, pop, push with records read       the pushed frame keeps its own size and hit-attribute offset
from the L1 (100 to 140 cycles)        (hit records at offset 29), no fill lands on it, and every
                                       caller underneath comes back as written
writes behind a fill and a room        writes into a frame pushed right behind a pop wait for the
spill, with hit records on the same    caller's fill and the push's spill, hit records of four of
words                                  their words come 139 cycles later and before the fill ends,
                                       the other words hold their writes and the caller comes back
                                       whole after being spilled twice
dropped requests between a push and    reads accepted right behind each of four kinds of drop are
a pop                                  released and return the callee's words, and the restored
                                       caller holds its words and the hit record given after the
                                       pop, three times over
fill reads outstanding at a core       the L1 answers in the first three cycles of the reset and
reset                                  drops the rest, and the first fills after the reset get
                                       their own lines
region taken back (below 32 banks)     a wave idle for two 256-cycle periods loses its region to
                                       a new wave, and its reads return its own words
the idlest wave loses its region       after 16 x 256 + 100 idle cycles and reads of waves 0 to 3,
(below 32 banks)                       wave 4 loses its region to a new wave, and with idle ages a
                                       period apart wave 13; only that wave's blocks are spilled
a dropped request behind a read of a   pops with bit 40 set, operation 3, a push of 200 words, a
wave that waits for a region (below    resize by +200 and a push with bit 35 set, 0, 2 and 4 cycles
32 banks)                              after the read: the read returns word 1 once the frame is
                                       filled back, the drop is counted and flagged and
                                       ``ERROR_INFO`` names the wave
background spill with ``LOW`` above    with ``WATERMARK`` 0x0A04 and 6 resident blocks nothing is
``HIGH``                               spilled in 1,000 cycles, then 4 blocks at 0x0204
one line into an empty L1, and an      a block (an 8-word push on a full region) or a record (a
AXI access near the edge E at which    ninth frame of size 0) goes to the L1 alone; a write of
the L1 takes it                        ``SPILL_BASE_LO`` accepted at each edge from E-12 to E+8
                                       and a read of ``STATUS`` at each edge from E to E+8: from
                                       E on the write gets SLVERR and leaves the register, the
                                       read is not 0, and a write taken before E sends the line to
                                       the new area, from which it is read back
reads behind a frame request of their  reads of word 0 accepted 1 to 6 cycles after a push of 8
wave                                   words, a resize by 0 or a dropped push: each is answered on
                                       the twelfth edge after the request, and the worst feeds
                                       ``read_latency_cycles``
frame-copy updates owed after a        a read of the caller accepted right behind a pop returns the
restore, at each of the 64 distances   caller's marked word within 200 cycles, for an owed update at
from the start of the owed search      every distance from where the search starts
=====================================  ===========================================================

The owed-update case was not checked with a wrong expectation. Instead it was
seen to fail on copies of the RTL whose owed search misses one distance (see
Results).

L1 link
~~~~~~~

Every line written to the L1 is decoded against ``SPILL_BASE`` and
``SPILL_STRIDE``. A block must be the next one above the wave's spill mark and
below its top, and from 32 banks up never in the top frame. A frame record must
be the next one, written when the wave holds eight on-chip records, and match
base, size, hit-attribute offset and region position (the base modulo the
region size). A fill must read the next block below the mark, inside the top
frame, and a record read must be that of the top frame. A read of a line that
was not written since the last core reset fails, and so does a spill of a block
whose fill data has not come back. With an injected read error the L1 returns
corrupted data, which the model then expects the block to hold. The L1 model
drops its outstanding reads while ``core_rst_n`` is low, in the directed run
only after answering them for three cycles, as a real L1 may while it resets.
``l1_rsp_ready`` must be low while no read is outstanding.

Registers and ports
~~~~~~~~~~~~~~~~~~~

A write of ``SPILL_BASE_*`` or ``SPILL_STRIDE`` must get SLVERR while anything
is in the L1, while the block offers a line on the link, or while an L1 read is
outstanding. It must get OKAY when nothing is in the L1, no request waits and
the link has been idle for 64 cycles. Between the two the bench follows the
answer from the first edge that shows the response, so that the L1
addresses of the lines sent after it are judged against the area that the
block uses. Besides that the bench checks the reset windows of both resets, that
AXI outputs change only after ``axi_clk`` edges, that no ready follows an input
within the cycle (inputs are inverted between edges in the mixed runs), that
``awready`` and ``wready`` rise together, each AXI response, and all registers
against the model whenever the block is quiet. A watchdog ends a run after
200,000 cycles, or after 20,000 cycles in which nothing was accepted while work
was waiting.

RTL assertions
~~~~~~~~~~~~~~

The RTL's own assertions, in its ``ifndef SYNTHESIS`` blocks, are part of every
bench build, including the one that sign-off makes, since Verilator checks
assertions unless it is told not to and nothing defines ``SYNTHESIS`` there.
A failed assertion ends the run with an error and fails it. For example, the
request unit asserts that every apply writes equal sequence number and
generation, which the directed run's dropped requests exercise.

Runs
----

The review rows are those of the table in *Valencia-PFA design review*.

.. list-table::
   :header-rows: 1
   :widths: 22 64 14

   * - Plusargs
     - Covers
     - Review rows
   * - ``+test=workload +seed=1``
     - 64-word payloads on 8 ports, isolated reads, then 16 rounds of eight waves with
       128-word hit frames, hit records, callees that spill their caller, pops with
       reads of the caller right behind them. Reads accepted 1 to 6 cycles after a
       push of 8 words, a resize by 0 and a dropped push of their wave. Prints
       ``wave_payload_cycles`` and ``read_latency_cycles``, checks 8 cycles, at most
       6 cycles of latency on the isolated reads and no conflict cycles. Activity for
       power.
     - 10
   * - ``+test=mixed +seed=2`` and ``3``
     - 5,000 cycles of random requests, accesses and hit records on 12 waves, bank
       conflicts, response and L1 back-pressure, L1 read errors, background spill, scan
       input noise, the ready check between edges. Fails when no conflict was counted.
     - 7
   * - ``+test=spill +seed=4`` and ``11``
     - 4 waves 20 frames deep, sizes 0 to 128 including 1, 7, 65, 127, resizes, L1 at
       50% ready, 10 to 60 cycles, 5% read errors. The rate of the spill that a
       128-word push over a full region needs, 16 blocks at 32 banks
       (``spill_blocks_per_cycle``). Background spill down to the low watermark with
       writes to the top frame, and none with ``WATERMARK.LOW`` above ``HIGH`` and the
       resident blocks between the two. A spill-area write and a ``STATUS`` read at each
       edge around the L1's taking of one block or record.
     - 3, 11, 14
   * - ``+test=hits +seed=5``
     - Hit records in and past the frame, with no frame, in the cycle of a push (fails
       if that never happened), against port writes, after resizes, counter totals.
     -
   * - ``+test=registers +seed=6``
     - Reset values, masks and strobes, SLVERR for read-only and unmapped addresses,
       counter writes during events (exact for writes that change no byte), wrap, W1C,
       spill base and stride refused while blocks are in the L1 and while a spill is
       offered to an L1 that is not ready, a spill area that wraps at 40 bits, the
       master at a third of ``core_clk`` and with random gaps.
     - 9
   * - ``+test=errors +seed=7``
     - Frames of 127 and 128 words on every wave read and given hit records at their
       last word and one past it, then the caller restored under them. A resize right
       behind a pop, judged on the restored caller (record on chip and from the L1).
       Every drop of the error table, flags, ``ERROR_INFO``, ``DROP_COUNT``, nine zero-
       size frames, the 255-frame limit with 255 pops queued back to back, a frame that
       must survive.
     - 6
   * - ``+test=resets +seed=8``
     - Random traffic before a first reset of minimum length, core reset alone with
       fill reads held in the L1 (fails if none was dropped), AXI reset alone in mid-
       spill then fills, both together, offers on every port and an AXI read in the
       first cycle after each reset, a reset in each of 12 cycles of a register write
       and read, for each reset.
     - 8, 18
   * - ``+test=ordering +seed=9``
     - Pop-pop-push and pop-push with late records, then the new top, written first and
       then given hit records. A pop then push over a spilled caller, and reads, writes
       and hit records of the caller right behind a pop. Writes held at a bank where
       all 16 ports meet while a push spills their block. Accesses every cycle across a
       push, a stalled push and a shrink, a pop behind reads held by
       ``pl_rd_rsp_ready``, background spill beside the top frame.
     - 1, 2, 7, 14 to 17
   * - ``+test=banks +seed=10``
     - 128-word frames on more waves than regions, read back, deep stacks. Below 32
       banks first the directed region cases: the idlest wave loses its region, and
       each of five dropped requests 0, 2 or 4 cycles behind a read of a wave that
       waits for a region.
     - 5, 19
   * - ``+test=directed +seed=12``
     - The directed cases above other than the region case, the held reads twice
       on each read port. Then 32 requests, each with a read and a write offered in
       its cycle and one right behind it, and 32 pushes that wait for their spills
       with a read and a write accepted behind each and a pop right behind those,
       moving over all read and write ports. The core reset ends the directed
       cases, with reads on every bank in flight. After it, eight reads and eight
       writes of different words of bank 3 are offered in every cycle for 64
       rounds, then the same at bank 20, and every word of their frames is read
       back. Last, ``owed_updates_every_distance`` pops a caller back at each of
       the 64 distances of the owed search.
     - 1, 2, 7, 14 to 18

The bank script builds the bench with the DUT at 8, 20 and 40 banks, one build
at a time, where the
regions (16, 36 and 64) may be fewer than the waves, and runs ``banks``,
``spill`` and ``mixed`` at each with ``+banks=N``. Below 32 banks a wave whose
region was taken back may have its top frame spilled, and it must read back its
own data. Rows 4, 12 and 13 concern the layout and are not bench items.

The resets and ordering runs go on after their main task with the cases of
``tb/valencia_pfa_cases.svh``, which the next two sections describe. No run was
added, so sign-off still runs the twelve above.

Resets
------

The requirements ask for a set of reset cases. Each is a part of the resets run
(``+test=resets +seed=8``), and the table names the task that makes it.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - How the resets run makes it
   * - Core reset alone in traffic
     - ``core_reset_in_traffic``: four waves six frames deep with slow fills, the
       reset while the L1 holds fill reads (the run fails if none was dropped)
   * - AXI reset alone in traffic
     - ``axi_reset_in_spill``: the AXI reset in mid-spill with a register read cut
       short, then every frame filled back under the configuration written before
   * - Both resets in traffic
     - ``core_reset_in_traffic`` again, with ``core_rst_n`` and ``axi_rst_n`` low
       together for four ``axi_clk`` edges
   * - An access in the first cycle after each reset
     - a push, a read and a write on every port and a hit record offered as the
       core reset ends, all taken within three cycles (``first_cycle_offers``),
       and an AXI read offered as the AXI reset ends, taken within three
       ``axi_clk`` cycles (``axi_master_wait_after_reset``)
   * - Both resets at their minimum length from a random start
     - the first reset of the run, after 40 to 200 cycles of unchecked traffic
       from random register contents
   * - Each reset alone and both together at their minimum length from a random
       state
     - ``reset_from_random_traffic``: 100 to 400 cycles of random requests,
       accesses and hit records on twelve waves with L1 back-pressure and read
       errors, then the core reset (four cycles), the AXI reset (four edges) or
       both, the first-cycle offers, registers and every stack checked
   * - A reset in each cycle of a transfer between the clocks
     - ``resets_across_transfers``: the core reset starting in each of 12
       ``core_clk`` cycles of a register write and of a register read, and the
       AXI reset at each of the six ``axi_clk`` edges of the same span (it is
       sampled only there). ``both_resets_across_transfers`` starts both
       resets together in each of the 12 cycles. A write crosses to
       ``core_clk`` through the toggle, a read takes core registers on
       ``axi_clk``, and each outcome is checked against the edges at which the
       core was in reset.

``axi_clk_en`` is high every other cycle in all of these, as in the integration.
Every case passed in the resets run of sign-off's bench check in the whole
sign-off runs 16 and 17, on the RTL and bench of release 1.0 (see Results).

The sustained workload is the workload run. It measures
``bench_wave_payload_cycles`` and ``bench_read_latency_cycles``, and sign-off
takes the activity for power from it (``[power]`` in the sign-off
configuration).

Added cases
-----------

The ordering run adds ``pops_behind_waiting_accesses`` on waves 44 and 60. A
callee of each is popped while its caller is in the L1 (fill reads answer after
60 to 80 cycles, and wave 44 is filled first). One read or write of wave 44's
caller then waits in a port queue, at one of the four places among three
accesses of wave 60 that wait for the second fill, and a pop of wave 44's
caller follows while its fill is still under way (checked). The pop must wait
until that access has its address. If it applied as soon as the fill ends, the
frame copy would skip the generation that the access waits for. We make it at
every place of every read and write port, twice. Each round takes four requests
of wave 44, so the pop's generation modulo 8 differs by four between the two
rounds of a place.

After its main task the resets run makes ``corrupted_record_base`` on wave 33,
ahead of its added reset cases. Nine frames put the deepest frame's record in
the L1, and the L1 answers its read with
``l1_rsp_error`` and base bits 1 to 12 set, which the interface says is taken
as it came. A resize of that frame to 128 words must then be dropped as an
overflow, with no spill. Our model does not follow a stack restored from a
corrupted record, so a core reset ends the case before any other check.

Figures
-------

==========================  =================  ====================================================
Figure                      Run                Meaning
==========================  =================  ====================================================
``wave_payload_cycles``     workload           first offer to last acceptance of a 64-word payload
``read_latency_cycles``     workload           accepting edge to the edge that presents rsp_valid,
                                               worst of isolated reads and reads behind a request
``spill_blocks_per_cycle``  spill              16 blocks over the cycles between their L1 acceptances
==========================  =================  ====================================================

Outputs after reset
-------------------

``tb/xcheck_tb.sv`` runs in a four-state simulator, so every register starts
unknown. Both resets are held for their minimum length from the first edge
(four ``core_clk`` cycles and four ``axi_clk`` edges), and from the first edge
after each release these outputs must be 0 or 1 between edges:

* every ready and valid output, ``pl_rd_rsp_error`` and ``l1_req_write``
* ``s_axi_bresp`` and ``s_axi_rresp``

Inputs stay idle for 400 cycles, then a frame is pushed and written, read back
with one read past the frame, a hit record and two register transfers go in, a
second frame spills the first and a pop fills it back. ``scan_out`` and the data
outputs may be unknown. ``make xcheck`` runs it with the simulator named by
``SIM_FOUR_STATE``, which the tools' make include sets (see ``tools/``), and
``make -f tb/bench.mk xcheck`` needs it on the command line. ``make
xcheck-selftest`` runs it with a clock-gate model whose output is always unknown
and passes only if the check then reports the AXI ready outputs.

``make xcheck-netlist`` runs the same bench on a netlist with the kit's cell
models and the SRAM models, from unknown flip-flops. It takes the final netlist,
or another one with ``XCHECK_NETLIST=FILE``, and ``make signoff`` runs it on the
final netlist after ``make xcheck``. ``make xcheck-netlist-selftest`` gives
every clock gate of the netlist an unknown output and passes only if the check
then reports the AXI ready outputs. Both need the top-level Makefile, which
makes the list of cell models.

Every bench run in the four-state simulator
-------------------------------------------

``make bench-four-state`` runs the twelve bench runs in the four-state
simulator as well, which draws its own random sequence from each seed, so the
same seeds give other traffic. Mixed seed 3 once failed there on an earlier
RTL and bench. On the RTL and bench of release 1.0 every run passes (20 s),
and the target runs in CI and in ``make signoff``. ``make
bench-four-state-selftest`` runs the register run with a clock-gate model whose
output is always unknown and passes only if that run fails.

Readings of the interface
-------------------------

A few rules leave room, and the bench reads them as follows:

* Reserved register bits read 0, and ``DROP_COUNT`` counts reads and writes past
  the frame.
* ``ERROR_INFO`` may show any drop accepted within 16 cycles of the last one,
  since drops of different sources take different paths, or any drop accepted
  while some wave was busy (below 32 banks, any drop), since such an item is
  dropped only when it moves on.
* A counter written while events flow must end between the written value plus
  the events accepted after the write and 16 more.
* The spill/fill engine is busy while it offers a line or waits for read data.
* Blocks and records are read back only for the top frame, and a record is
  written only before the push of a ninth on-chip frame.
* The request queue is shared by all waves, but the model does not hold a
  request back for another wave's busy one.

Results
-------

The figures come from the whole sign-off run 17 on the RTL of release 1.0
(``make signoff`` on a clean clone of commit ``0886a15``), whose bench check,
coverage, mutant and gate-level checks ran on that bench, and whose own checks
ran ``make xcheck``, ``make xcheck-netlist`` and ``make bench-four-state``. Run
16 (commit ``daf96d3``) had the same RTL without the arbiter case. The
owed-update case came after run 17, and ``make ci-function
CI_FUNCTION_JOBS=2`` on a clean clone of commit ``6b90839``, which runs
``signoff run signoff/valencia_pfa.toml --only
lock,design,bench,coverage,mutants``, gave the figures in the last column.

==========================  ===================  =====================  =====================  ==================
Check                       Limit                Run 16                 Run 17                 ``6b90839``
==========================  ===================  =====================  =====================  ==================
bench runs                  12 runs, 40 s        12 pass                12 pass                12 pass
line coverage               90%                  100% (1,444)           100% (1,444)           100%
branch coverage             90%                  99.49% (580 of 583)    99.49% (580 of 583)    99.49%
mutants, all modules        26 of 30             27 of 30               29 of 30               29 of 30
mutants, control logic      14 of 20             18 of 20               18 of 20               19 of 20
gate-level bench            every run passes     both netlists pass     both netlists pass     not run
four-state check, RTL       no unknown control   pass                   pass                   not run
four-state, final netlist   no unknown control   pass                   pass                   not run
four-state, all bench runs  every run passes     12 of 12 (CI)          12 of 12               12 of 12 (by hand)
==========================  ===================  =====================  =====================  ==================

The whole sign-off run 23 of release 1.1 (``make signoff`` on a clean clone
of commit ``9e5e3b8``, with the RTL and bench of ``6b90839``) gave the same
figures as the last column, and in it the gate-level bench on both netlists,
the four-state checks on the RTL and the final netlist and all 12 bench runs
in the four-state simulator passed too. The whole sign-off run 28 of release
1.2 (commit ``3721939``, with the payload port change) passed the same
checks, with 1,448 of 1,448 lines and 592 of 595 branches covered, and 29 of
30 and 19 of 20 mutants caught. The survivors are mutants 22 and 100 below,
numbered 22 and 101 in that draw, since the port change adds places to it.
The release run 30 on the same build drew the same 51 mutants with the same
verdicts: 29 and 19 caught, survivors 22 and 101, and one that sign-off's
mutant check judged equivalent and one that it set aside, as in run 28.

The whole sign-off run 32 of release 1.3 (design commit ``056ada7``, with
the region and background-spill mends and the cases for them) passed the
bench, coverage, mutant and gate-level checks too, with 1,465 of 1,465
lines and 606 of 609 branches covered (the same three branches left), and
29 of 30 and 19 of 20 mutants caught, the same two surviving. Run 31 of the
same release gave the same bench, coverage and mutant verdicts before it
was stopped unfinished. The new cases each
failed on the RTL of release 1.2 (commit ``36650fe``): the 15 dropped
requests behind a waiting read by a bounded wait at 8 and 20 banks, the
idlest-wave cases by taking wave 0, and the watermark case by spilling 4
blocks. Checks of theirs that the old RTL did not trip were seen to fail with
a wrong expectation in a scratch copy. One earlier case fails at 20 banks on
the new RTL and stays as it is: the directed region case
(``directed_region_taken``) queues wave 0's reads right behind the push that
needs a region, so wave 0 is the most recently accessed wave when the victim
is chosen, and wave 1 loses its region where the case expects wave 0. It
passes at 8 banks. Only ``make signoff`` runs the bench at 8, 20 and 40
banks; CI does not.

The whole sign-off run 33 of release 1.4 (design commit ``a98dc6f``, with
the spill-area mend and its case) passed the bench, coverage, mutant and
gate-level checks too, with 1,463 of 1,463 lines and 606 of 609
branches covered (the same three branches left), and 29 of 30 and 19 of 20 mutants
caught; the same two survive, numbered 22 and 100 in this draw. The one-line cases failed on the
RTL of release 1.3 (commit ``056ada7``) in both spill runs at 32 banks, each
of the four variants at E+3: the write was answered OKAY and left
``SPILL_BASE_LO`` at 0x40000000, and the read returned 0. They pass on the
new RTL at 8, 20, 32 and 40 banks; they were not run on the old RTL below 32
banks. Their checks that the old RTL did not trip, the count of lines sent
and the empty ``STATUS`` before each trial, were seen to fail with a wrong
expectation in a scratch copy, and their check that every edge was reached
failed while the case was written, until the L1 model could take a line one
cycle after it is offered. The whole sign-off run 34 of release 1.5 (design
commit ``296e17d``, the same RTL in a new layout) gave the same figures: the
bench, coverage, mutant and gate-level checks pass, 1,463 of 1,463 lines and
606 of 609 branches are covered, and 29 of 30 and 19 of 20 mutants are
caught, with survivors 22 and 100.

The branches left are the record engine waiting for the link table or for the
request unit to take a fetched record. Neither wait came up, because record
traffic never met the request unit's own use of the link table. The drop of a
resize to a top past 65,536 words is now reached through a corrupted record. No
exclusion is used.

The added cases catch two mutants that survived before. The one that holds bit
12 of wave 33's frame base at 0 falls to ``corrupted_record_base``. A frame
base never reaches 4,096 blocks in normal traffic (255 frames of 128 words end
at 4,064 blocks), so only a record that comes back corrupted from the L1 shows
it. The one that holds bit 2 of the probe generation at 1 in one of the four
queue places of read port 1 falls to ``pops_behind_waiting_accesses``, whose
access at that place is left waiting for good. The RTL of release 1.0 changes
the draw, and in run 16 five mutants survive. Run 17 catches the two arbiter
mutants, and the function checks on commit ``6b90839`` catch mutant 91 too
(``test=directed,seed=12``), which leaves mutants 22 and 100:

* ``won_valid`` of bank 16 reset to 1. The bank then makes one SRAM access two
  edges after the core reset ends, with the row, direction and lane of the last
  access granted before the reset. The core reset empties every stack, and no
  access accepted after the reset reaches a bank that early. A stray read goes
  to a gather slot that no port waits on, and a stray write changes one word
  that the interface leaves undefined until it is written after the reset,
  which any later write then overwrites. Only a read of a word never written
  since the reset could show the change, and the interface allows any value
  there, so no check that the interface supports can catch it.
* One of the 64 checks of the search for the next owed frame-copy update
  reads the dirty flag of the wave 16 numbers away (mutant 91). The search
  starts at the wave after the last one it sent, and that start moves only
  when the search finds a wave. When the only owed wave lies at the mutated
  distance from the start and the wave 16 numbers away owes nothing, no check
  sees it, so the start never moves and the update is never sent. An access of
  that wave accepted behind its pop then waits at its port for good (rule 2
  of "Order of accesses and requests" in the specification), and every later
  request of the wave waits behind the access (rule 3). In random traffic
  other waves keep becoming owed and move the start, so there the update is
  only late, which is why it survived. The directed run now ends with
  ``owed_updates_every_distance``. For each distance d from 0 to 63 it
  pushes a caller and a callee on wave 40 (d below 32) or wave 8, and on the
  wave d + 1 further on, each caller with one marked word. A pop of the first
  wave's callee with a read of its caller's word right behind it makes the
  search send that wave's update, which leaves the search starting at the
  next wave. A pop of the second wave's callee then leaves that wave alone
  owing an update, at distance d, and a read of its caller's word follows the
  same way. At d = 63 the second wave is the first wave, popped twice from
  three frames. Each read must return its marked word within 200 cycles of
  its pop, or the case fails and stops. The message names the step, the wave
  and its distance from where the search starts, which the bench knows in
  quiet traffic because the last update sent was its own. On the RTL the
  reads answered within 20 cycles. We applied the mutation by hand to copies
  of the RTL under ``build/`` for four distances k, with every assertion kept,
  and built two benches on each: this bench, and a scratch copy whose
  directed run makes only this case.

  ==  ============================================  ============================================
  k   First failed check, directed run              First failed check, this case alone
  ==  ============================================  ============================================
  0   an earlier directed case, "read port 0: tag   step 0, wave 41 at distance 0
      39 outstanding for more than 1500 cycles"
  17  step 17, wave 58 at distance 17               step 17, wave 58 at distance 17
  40  step 23, wave 40 at distance 40 (the first    step 0, wave 40, first after reset
      wave, behind the start that step 22 left)
  63  an earlier directed case, "read port 0: tag   step 32, wave 8 at distance 63 (the first
      07 outstanding for more than 1500 cycles"     wave, behind the start that step 31 left)
  ==  ============================================  ============================================

  A failed step reads, for example, "owed updates, step 17: read of wave 58
  word 5 accepted behind its pop got no answer within 200 cycles, so the
  update owed at distance 17 from the start of the search was never sent".
  No RTL assertion fired on any copy. Distances 0 and 63 hang earlier directed
  cases too, so the drawn mutant, which survived them, lies at another
  distance, and the sweep reaches every distance in its own step. All 12 runs
  pass on the RTL (``make bench BENCH_THREADS=2``, 17.0 and 19.6 s for the
  runs in two builds on a loaded machine, worktree of commit ``0886a15`` with
  the new case). Side by side on the same machine the twelve runs took 16.2 s
  against 13.5 s before the case, and the directed run 2.3 s against 1.3 s
  (about 35,700 cycles against 31,100). The draw of the sign-off mutant check
  was rerun on this bench in ``make ci-function CI_FUNCTION_JOBS=2`` on a
  clean clone of commit ``6b90839``, and marks mutant 91 caught by
  ``test=directed,seed=12`` (29 of 30 and 19 of 20).
* The round-robin state of two bank arbiters: ``port_grant[1]`` stuck at 1
  where it feeds ``above_last`` of bank 20, and ``'seen || grant[k]'`` in
  ``pfa_pkg.sv`` stuck at 1 for bank 3 (mutants 26 and 31). The bank's
  round-robin order can then differ from that of its copy beside the ports,
  which keeps its own state, so the two may grant different ports when two or
  more ports meet at that bank. The RTL's assertion that the copy's grants
  equal the banks' would catch it, but the mutants run on the netlist without
  assertions. In the netlist the second mutant is the OR after ``grant[6]``,
  so requesters 7 to 15 of bank 3 always count as above the last winner. The
  directed run now ends with ``ports_meet_at_bank``, which keeps eight reads
  and eight writes of different words on bank 3, then on bank 20, for 64
  rounds. We applied each mutation by hand to a copy of the RTL under
  ``build/``, with the copy assertion taken out, and built the bench on it.
  The directed run fails on both copies with 50 failed checks (the error
  limit), the first a read that returns zeros instead of the word written
  before it, and all 12 runs pass on the RTL (``make bench BENCH_THREADS=2``,
  10.7 s, worktree of commit ``0e90359`` with the new case). On the same
  worktree, ``signoff run signoff/valencia_pfa.toml --only
  lock,design,bench,coverage,mutants -j 2`` passes bench, coverage and
  mutants, and marks mutants 26 and 31 caught by ``test=directed,seed=12``
  (29 of 30 and 18 of 20, with mutants 22, 91 and 100 left).
* AXI write data taken on every ``axi_clk`` edge except the one that accepts the
  write. The slave raises ``awready`` and ``wready`` one edge after it has seen
  both ``awvalid`` and ``wvalid``, so the edge before an accepting edge always
  sees the same address, data and strobes, which an AXI master must hold stable
  from valid to handshake. The core applies the write at its next edge, before
  another ``axi_clk`` edge can load anything else. Only a master that breaks
  the protocol can tell the two apart.

The four-state checks pass on the RTL and on both netlists. After reset
``pl_rd_rsp_data``, ``pl_rd_rsp_tag``, ``l1_req_addr``, ``l1_req_data`` and
``s_axi_rdata`` are still unknown until their first transfer, which the
interface allows.

Payload port comparison
-----------------------

The read and write ports find their next queue count for both values of the
request's valid pin and let the pin select one, and the read port does the same
for its outstanding count and credit with the response's ready pin, and for its
response queue count with the free output register. Before, these pins entered
the adders, whose carry-to-sum arc the block's timing model leaves out. The
change must not alter behaviour in any cycle, so ``make port-equiv`` compares
each unit with its release 1.1 copy (commit ``9e5e3b8``, read from git) at
BANKS = 32, using Yosys's ``equiv_make``, ``equiv_simple``, ``equiv_induct`` and
``equiv_status -assert``.

The two copies' registers, outputs and the internal signals that kept their
names are paired by name. The proof shows that from any shared state, reachable
or not, and under any inputs (reset and scan enable included), every output and
every register's next value are equal. It therefore also covers every wrap of the
3-bit counts. The clock gate cell is replaced by an AND of the clock with its
enables, without the latch, because the proof steps every register at every edge.
The gated clock is paired as well, so the gated registers load under the same
enable in both copies. The script fails when an output of the new copy or a
register of either copy was not paired, when the proof is not complete within
600 s, or when a tool or file is missing.

The figures come from ``make port-equiv`` on the commit that brings the change
(run 26).

===============  =======  =========  ==============  ============
Unit             Outputs  Registers  Compared bits   Result
===============  =======  =========  ==============  ============
``pfa_port_rd``  16       45         993             all proven
``pfa_port_wr``  13       25         652             all proven
===============  =======  =========  ==============  ============

``make port-equiv-selftest`` applies two faults from ``tests/cases`` to the new
units. A read port whose credit ignores the take must stay unproven at
``credit``, and a write port whose count drops an accept while a grant is held
must stay unproven at ``count_next``. Both do.

Not covered
-----------

A push or resize to a top past 65,536 words is reached only through a frame
record corrupted in the L1, since 255 frames of 128 words end at 32,640, and
only the resize is tested that way. ``CONFLICT_COUNT`` is only checked to stay at zero in
conflict-free traffic and to move under conflicts. A write of ``ERROR_STATUS``
in exactly the cycle of a new error is covered only by errors that keep arriving
after the write. The half rate of a read and a write port that share a lookup,
and when a queue's ready falls, are not measured. Whether a request of a busy
wave waited for the earlier accesses of its wave to reach the arena shows only
through data. Scan shift is not part of this bench.
