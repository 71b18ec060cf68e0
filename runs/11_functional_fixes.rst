Functional failures of the frozen RTL
=====================================

Three bench findings were open on the frozen RTL: ordering seed 9 failing on
the final netlist (run 09), mixed seed 3 reported as failing in the four-state
simulator, and a sequence number that did not advance on a dropped request. We
also looked at whether sign-off's bench runs the RTL's assertions. Figures
below come from work tree ``h/func`` on top of commit ``48b3269`` with the
changes described here not yet committed.

Ordering seed 9
---------------

The failure repeats on the RTL. ``tb/run_bench.sh`` starts every run from
random register contents, and the random start also changes the traffic that
the seed draws. Over 20 starts of every run (``+verilator+rand+reset+2
+verilator+seed+N``, N = 1 to 20) exactly one run failed, ordering seed 9 from
start 7, with the same words as the final netlist in run 09::

    [cycle 2512] CHECK FAILED (ordering): read port 7 tag 16 accepted at cycle 2505:
      wave 11 word 0x017f holds c414665f352a3169, expected one of e26fbb0c26d19e2f
      (history: ... c414665f352a3169 by 7 at 2243 e26fbb0c26d19e2f by 50 at 2375)

Wave 11 pops at cycle 2240 and pushes a 20-word frame at 2241. The caller
has seven blocks in the L1, so the push waits for their fill, and then for
the spill of three blocks that make room for it. Port 7 writes word 0x017f of
the pushed frame at 2243, and that write waits at its port for the frame
copy to show the push. A hit record of the same word is accepted at 2375,
while the push still waits. A waveform of the run shows the push applying at
2377, the hit writer granted bank 31 row 47 at 2380 (it reads the stack table
directly and has priority at the bank), and port 7 granted the same word at
2381, one edge after the frame copy showed the push. The write accepted
first therefore lands last.

The interface leaves the order of a write and a hit record of one word free,
so the RTL is within it. The fault is in the bench. Its model let a write
move at once unless the state after all pending requests of the wave was
busy. After the pop and the push that state has no block of the top frame in
the L1, so the model took the write as landed 128 cycles later and expected
only the hit record's value. ``wave_waits`` in ``tb/pfa_ref_model.sv`` now
counts every state that the pending requests pass through, so a write behind
a pop whose caller must be filled is held until the push takes effect. No RTL
was changed for this failure. Run 07 saw a lost hit record in the same run
with the fill pick registered, which fits this cause, but that RTL variant
was not rebuilt.

The new directed case (writes behind a fill and a room spill) repeats the
sequence on wave 23 with a 300-cycle L1, so that it happens in every start::

    [cycle 1726] directed fill and hit: writes at 1304, hit records at 1443, caller filled back by 1627

With the model as it was, the same run fails at wave 23 word 0x0086, the
write of port 6 against the hit record of cycle 1442.

Mixed seed 3 in the four-state simulator
----------------------------------------

We could not make it fail. The run passes with the simulator's command from
``tools/tools.mk`` on 1, 2 and 3 threads, with seeds 1 to 4, with registers
started at 0, at 1 and at two random patterns, and with the DUT started from
three random two-state patterns, every time with 194 requests, 2,455 reads
and 2,455 writes (seed 1). It also passes in Verilator from 20 random starts.
We found no record of the failing run, so it stays listed as not reproduced
rather than explained.

Sequence number on a dropped request
------------------------------------

The specification and review row 17 say that a dropped request takes
a sequence number. The RTL advanced the wave's generation on every applied
request but the record tag only on requests that act. No port can tell the
two apart, since every request, a dropped one too, waits for a pending
restore, so the tag check never meets a changed number. We changed the RTL
to match the specification (``apply_sequence`` in ``pfa_request.sv`` now
advances on every apply) and added an assertion that each apply writes equal
sequence number and generation. With the old line and the new assertion the
directed, errors and mixed runs fail::

    [296000] %Error: pfa_request.sv:1276: Assertion failed in valencia_pfa_tb.dut.u_request: 'assert' failed.

The directed case (dropped requests between a push and a pop) drops a push
of 200 words, a resize past 128 words, operation 3 and a pop with a nonzero
upper word, each followed by a read of the callee, then pops and gives the
caller a hit record, three times. It passes on both RTL versions at the
ports and fails on the old one only through the assertion.

Assertions in sign-off's bench
------------------------------

Sign-off's bench build already runs the RTL's assertions. Its command line
(``build/signoff/bench-0/bench/build.log.cmd``) defines ``FUNCTIONAL`` and
``UNIT_DELAY`` but not ``SYNTHESIS``, and passes no option that turns
assertions off. Verilator 5.046 checks assertions by default, which a
small module with a failing ``assert property`` confirmed, and the
generated model holds the checks of every ``assert property`` of the RTL
except ``pfa_request.sv`` line 1275, which Verilator folds to a constant.
So no define or bench file was needed.

Synthesis and gate level
------------------------

``make synth THREADS=2`` on the changed RTL gave 133,406 cells against
132,604 for the RTL of ``48b3269`` (same script, 2 threads), with 23,321
registers in both. The worst slack by ideal clocks moved from -274.2 to
-214.5 ps and the latest path from the frame copy into a read port's offer
to the engine's L1 address. Only the sequence line differs between the two
RTL versions, so we read this as the synthesis choosing other structures,
and the layout has not been run on it.

``signoff run signoff/valencia_pfa.toml --only gatesim --out
build/signoff/gatesim-1 -j 3`` on that netlist passed every run from its
three random starts and from all ones (48 runs, 432 s). The final netlist
part could not run without a layout::

    OPEN  gatesim      12 of 13 items passed, 432 s
            error final/build: files.def: there is no file build/flow/final/valencia_pfa.def

Results
-------

=================================================  ===========================  ===========================
Run                                                Before                       After
=================================================  ===========================  ===========================
ordering seed 9, random start 7                    fails (wave 11, 0x017f)      passes
directed seed 12 (new cases) with the old model    fails (wave 23, 0x0086)      passes
directed 12, errors 7, mixed 3 with the old RTL    fail (assertion line 1276)   pass
all 12 runs from random starts 1 to 20             239 of 240                   240 of 240
``make bench``                                     12 of 12, 7.6 s              12 of 12, 9.8 s
all 12 runs in the four-state simulator            not run                      12 of 12
``make xcheck``                                    passes                       passes
sign-off bench (``--only lock,design,bench``)      15 of 15 items, 61 s         15 of 15 items, 67 s
sign-off gatesim, synthesized netlist              not run                      48 of 48 runs
``make bench-banks`` (8, 20 and 40 banks)          9 of 9 (README)              9 of 9
sign-off coverage, lines and branches              99.86%, 99.28% (README)      99.86%, 99.28%
sign-off mutants, all and control                  27 of 30, 18 of 20           27 of 30, 18 of 20
=================================================  ===========================  ===========================

The coverage and mutants come from ``signoff run signoff/valencia_pfa.toml
--only coverage,mutants --out build/signoff/cov-1 -j 3`` (147 s and 819 s),
and the five survivors are those that the verification plan lists. The
"before" columns of the second and third rows come from scratch copies
of the work tree with only the named file taken from ``48b3269``. The sweep
over random starts ran each run as ``tb/run_bench.sh`` does, with
``+verilator+seed+N`` in place of the seed.

Not checked
-----------

The gate-level bench on a final netlist was not rerun, because it needs a
layout, so its pending row stays. The Murphi models were not rerun after
these changes. The RTL variant of run 07
with the fill pick registered was not rebuilt.
