Whole sign-off and release run of release 1.0
=============================================

``make signoff THREADS=8 SIGNOFF_JOBS=4`` ran on a clean clone of commit
``0886a15``, beside the locked limits, from 09:24 to 11:55 on 25 Dec. The
commit has the RTL, flow, constraints and grid of run 16, plus the arbiter
case in the bench and ``patience = 8`` in the sign-off configuration. The
flow took its stages from the build folder, since their inputs had not
changed, and wrote a DEF identical to run 16's (same MD5 sum).

Verdict
-------

::

    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    PASS  rebuilt      1 of 1 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed, 59 s
    PASS  placement    4 of 4 items passed, 106 s
    PASS  structure    6 of 6 items passed, 121 s
    PASS  design       14 of 14 items passed, 121 s
    PASS  grid         7 of 7 items passed, 164 s
    PASS  bench        15 of 15 items passed, 252 s
    PASS  crossings    2 of 2 items passed, 324 s
    PASS  equiv        6 of 6 items passed, 351 s
    PASS  coverage     3 of 3 items passed, 356 s
    PASS  lvs          7 of 7 items passed, 1137 s
    PASS  rtl          7 of 7 items passed, 1248 s
    PASS  macros       15 of 15 items passed, 1880 s
    PASS  electrical   13 of 13 items passed, 2128 s
    PASS  parasitics   3 of 3 items passed, 2132 s
    OPEN  slack        34 of 36 items passed, 2139 s
    PASS  corners      11 of 11 items passed, 2141 s
    PASS  power        3 of 3 items passed, 2236 s
    PASS  gatesim      24 of 24 items passed, 2852 s
    OPEN  ir           0 of 2 items passed, 3126 s
    PASS  drc          3 of 3 items passed, 5674 s
    PASS  mutants      2 of 2 items passed, 6016 s
    PASS  exceptions   3 of 3 items passed, 7231 s
    PASS  constrained  19 of 19 items passed, 7233 s
    PASS  clocks       13 of 13 items passed, 7233 s
    PASS  sdc          20 of 20 items passed, 7236 s
    PASS  routing      6 of 6 items passed, 8079 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        3 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN valencia_pfa (not signed off): 27 passed; open: ir, slack; not applicable: frozen, antenna, levels, faults, record

Every check that failed is on the pending list, so the verdict is SIGNOFF
OPEN, and ``make signoff`` exits 0 with every own check passing. Setup, the
output budget and the drop read exactly as in run 16 (-30.2 ps on 325
endpoints, -8.3 ps at ``l1_req_addr[18]``, 3.64% and 3.89%).

The timing audit finished this time. With eight times the base time-out it
took 81 and 84 minutes on the two modes (10:10 to 11:34), against the 60
minutes that stopped it in run 16. Most of that goes into tracing paths from
each of the 2,848 data ports, before and after the exceptions are applied. It
passes every item: no unconstrained input, output, clock pin or endpoint,
both exceptions have a reason and match paths, and the port registers' skew
is 10.5 ps against 43.5 ps in func mode at the slow corner. The gate-level
check passes now that its stale pending row is gone.

With the arbiter case in the bench the mutant check catches 29 of 30 and 18
of 20. The survivors are 22 (``won_valid`` of bank 16 reset to 1), 91 (the
owed-update search) and 100 (AXI write data on non-accepting edges). The
owed-update case came after this run and catches 91 (``doc/verification.rst``,
Results).

The own checks give the figures of run 16: 61.9% placed, SLVT 12.77% of
177,743 cells, clock slew 59.8 ps at the slow corner, register insertion
421.3 ps with 44.6 ps of skew, M6 and M7 grid shares of 10.7% and 16.7%, all
32 scan chains shift, and the four-state checks pass on the RTL, on the final
netlist and in all 12 bench runs. ``signoff_0886a15.txt`` holds excerpts of
the log, and ``signoff.csv`` the recorded figures.

Release run
-----------

``make release`` (``signoff run signoff/valencia_pfa.toml --release -j 4``)
ran on the same clone after run 17, from 11:54 to 14:08, and is run 18. An
earlier start at 10:10, beside run 17, was stopped by our memory watchdog at
10:18 when less than 5 GB was left. ``release_0886a15.txt`` holds its
verdict lines::

    FAIL  slack        34 of 36 items passed, 2333 s
    FAIL  ir           0 of 2 items passed, 2989 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF FAIL valencia_pfa (not signed off): 28 passed; failed: ir, slack; not applicable: frozen, antenna, levels, faults

The release bars allow no open item, so the two pending rows count as
failures, with the same figures as run 17. Every other check passes,
including the record check, which compares this run's figures with those
that run 17 wrote to ``signoff.csv``.
