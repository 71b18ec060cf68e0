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
sign-off and at other bank counts from a script.

Files
-----

=============================  ==========================================================
File                           Contents
=============================  ==========================================================
``tb/pfa_ref_model.sv``        package ``pfa_ref_pkg``: the reference model
``tb/valencia_pfa_tb.sv``      top ``valencia_pfa_tb``: engine, L1 model, AXI master, checks
``tb/valencia_pfa_tests.svh``  one task per run
``tb/kit_cells.v``             clock-gate model for runs outside sign-off
``tb/run_bench.sh``            runs the binary and judges each run
``tb/bench.mk``                make targets ``bench`` and ``bench-banks``
``scripts/banks_bench.sh``     the bench with the DUT at 8, 20 and 40 banks
=============================  ==========================================================

``make -f tb/bench.mk bench`` builds the bench as sign-off does and runs every
run with ``+period_ns=0.869``. ``make -f tb/bench.mk bench-banks`` runs the bank
script. Both fail when any run fails. A run passes when its last line is
``BENCH PASS`` and it printed no ``BENCH FAIL`` or ``$error``. Our builds start
every register from random values (``--x-initial unique``), as the gate-level
runs do, and nothing is judged before the first reset has acted.

How the checks work
-------------------

Everything is ordered by the edge at which it is accepted. At each edge the
engine first takes read responses, then the accesses and hit records accepted
at that edge against the frames as they stood, then L1 transfers, then the frame
request. So an access accepted with a push acts on the frame below, as the
interface requires.

Every accepted write adds a possible value to its word, with its port and cycle.
A read must return one of the values that the order rules still allow. Writes on
one port are in order. Writes on different ports, and a read against a write,
are free while both are in flight. We take a write as landed 128 cycles after it
was accepted, or at a pop or shrinking resize of its wave, which waits for every
earlier access. A pushed frame, and words that join a frame through a resize,
are undefined and accept any value until written. For example, a read of word 5
accepted 10 cycles after port 2 wrote it may return the old or the new value,
but 200 cycles later only the new one.

Every line written to the L1 is decoded against ``SPILL_BASE`` and
``SPILL_STRIDE``. A block must be the next one above the wave's spill mark and
below its top, never in the top frame from 32 banks up, and its words must match
the model. A frame record must be the next one and match base, size,
hit-attribute offset and region position (the base modulo the region size). Fill
reads must go downwards from the mark, and a read of a line that was not written
since the last core reset fails. Fill data must match what the wave held at the
read or at an earlier pop. With an injected read error the L1 returns corrupted
data, which the model then expects the block to hold.

The busy rules are checked where they show at the ports. No request of a wave,
and no access or hit record, may be accepted while its top frame's record or
blocks are in the L1 or on their way back. From 32 banks up no push or resize
of a wave may be accepted while the wave still holds more words than its region.
A pop may be, because it makes that room unnecessary, but no block of its new top
frame may reach the L1 after it. Besides that the bench checks the reset windows of both resets, that
AXI outputs change only after ``axi_clk`` edges, that no ready follows an input
within the cycle (inputs are inverted between edges in the mixed runs), that
``awready`` and ``wready`` rise together, each AXI response, and all registers
against the model whenever the block is quiet. A watchdog ends a run after
200,000 cycles, or after 20,000 cycles in which nothing was accepted while work
was waiting.

Runs
----

================================  ==========================================================================  ========================
Plusargs                          Covers                                                                      Review item
================================  ==========================================================================  ========================
``+test=workload +seed=1``        64-word payloads on 8 ports, isolated reads, then 16 rounds of eight         finding 10
                                  waves with 128-word hit frames, hit records, callees that spill their
                                  caller, fills. Prints ``wave_payload_cycles`` and
                                  ``read_latency_cycles``, checks 8 cycles, at most 6 cycles of latency and
                                  no conflict cycles. Activity for power
``+test=mixed +seed=2`` and ``3``  5,000 cycles of random requests, accesses and hit records on 12 waves,      finding 7
                                  bank conflicts, response and L1 back-pressure, L1 read errors,
                                  background spill, scan input noise, the ready check between edges. Fails
                                  when no conflict was counted
``+test=spill +seed=4`` and ``11``  4 waves 20 frames deep, sizes 0 to 128 including 1, 7, 65, 127, resizes,  findings 3 and 11,
                                  L1 at 50% ready, 10 to 60 cycles, 5% read errors. The rate of a 16-block    case 1
                                  spill (``spill_blocks_per_cycle``). Background spill down to the low
                                  watermark with writes to the top frame
``+test=hits +seed=5``            hit records in and past the frame, with no frame, in the cycle of a push    
                                  (fails if that never happened), against port writes, after resizes,
                                  counter totals
``+test=registers +seed=6``       reset values, masks and strobes, SLVERR for read-only and unmapped          finding 9
                                  addresses, counter writes during events (exact for writes that change no
                                  byte), wrap, W1C, spill base and stride refused while blocks are in the
                                  L1, a spill area that wraps at 40 bits, the master at a third of
                                  ``core_clk`` and with random gaps
``+test=errors +seed=7``          every drop of the error table, flags, ``ERROR_INFO``, ``DROP_COUNT``,       finding 6
                                  nine zero-size frames, the 255-frame limit, a frame that must survive
``+test=resets +seed=8``          random traffic before a first reset of minimum length, core reset alone     finding 8, case 5
                                  with fill reads held in the L1 (fails if none was dropped), AXI reset
                                  alone in mid-spill then fills, both together, offers in the first cycle
                                  after each reset, a reset in each of 12 cycles of a register write and
                                  read, for each reset
``+test=ordering +seed=9``        pop-pop-push and pop-push with late records, then the new top and its hit   findings 1, 2, 7,
                                  records; a pop then push over a spilled caller; writes held at a bank      cases 1 to 4
                                  where all 16 ports meet while a push spills their block; accesses every
                                  cycle across a push, a stalled push and a shrink; a pop behind reads held
                                  by ``pl_rd_rsp_ready``; background spill beside the top frame
``+test=banks +seed=10``          128-word frames on more waves than regions, read back, deep stacks          finding 5, case 6
================================  ==========================================================================  ========================

The bank script builds the bench with the DUT at 8, 20 and 40 banks, where the
regions (16, 36 and 64) may be fewer than the waves, and runs ``banks``,
``spill`` and ``mixed`` at each with ``+banks=N``. Below 32 banks a wave whose
region was taken back may have its top frame spilled, and it must read back its
own data. Findings 4, 12 and 13 concern the layout and are not bench items.

Figures
-------

==========================  =================  ====================================================
Figure                      Run                Meaning
==========================  =================  ====================================================
``wave_payload_cycles``     workload           first offer to last acceptance of a 64-word payload
``read_latency_cycles``     workload           accepting edge to the edge that presents rsp_valid
``spill_blocks_per_cycle``  spill              16 blocks over the cycles between their L1 acceptances
==========================  =================  ====================================================

Readings of the interface
-------------------------

A few rules leave room, and the bench reads them as follows:

* Reserved register bits read 0, and ``DROP_COUNT`` counts reads and writes past
  the frame.
* ``ERROR_INFO`` may show any drop accepted within 16 cycles of the last one,
  since drops of different sources take different paths.
* A counter written while events flow must end between the written value plus
  the events accepted after the write and 16 more.
* A write that lands more than 128 cycles after acceptance is taken as lost.

Not covered
-----------

A push past virtual address 65,536 cannot be reached, since 255 frames of 128
words end at 32,640. ``CONFLICT_COUNT`` is only checked to stay at zero in
conflict-free traffic and to move under conflicts. A write of ``ERROR_STATUS``
in exactly the cycle of a new error is covered only by errors that keep arriving
after the write. Scan shift is not part of this bench.
