Release run of release 1.1, and the hand-off models by edge
===========================================================

Release run
-----------

``make release SIGNOFF_JOBS=4`` (``signoff run signoff/valencia_pfa.toml -j 4
--release``) ran on the build that run 23 left, in the clean clone of commit
``9e5e3b8`` beside the locked limits, from 01:32 to 03:38 on 26 Dec, with
``signoff/pending`` empty::

    SIGNOFF PASS valencia_pfa: 30 passed; not applicable: frozen, antenna, levels, faults
    figures: ... power_mw=262.17 period_ns=0.869 setup_slack_ns=0.007236 hold_slack_ns=0.011935 ...

Its figures equal run 23's: setup +7.2 ps and hold +11.9 ps, static drop
and the other checks as there, mutants 29 of 30 and 19 of 20 with survivors
22 and 100, DRC on the same 184 of 918 windows. Where run 23's ``record`` check only
wrote its figures to ``runs/signoff.csv``, here it compares this run's main
figures with that file and finds all 17 within 2%, so 30 checks pass. ``runs/release_9e5e3b8.txt`` holds
excerpts of the log. The run took 2 hours 6 minutes; the timing audit
(exceptions, clocks, constraints, SDC) was most of it, as in run 18.

Hand-off models by edge
-----------------------

The model check (``make handoff-compare``) compared each port's worse edge
only. On the release 1.1 layout it failed at one port, ``pl_rd_rsp_ready[2]``,
by 2.3 and 2.8 ps at typical and fast. The flat path of that port at the fast
corner showed a rising input at 273.5 ps of slack, while the model's worst arc
was its falling one, exact at 276.3 ps: the model's rising arc was 8 ps short
and hidden behind the falling one. The parent times each edge against its
own arc, so the check now compares the two edges apart (commit ``0b53647``).

Run on the same layout (run 23's DEF, rebuilt in another worktree), by edge:

=======  ==================  ===================================================
Corner   Model minus flat    More than 2 ps optimistic
=======  ==================  ===================================================
slow     +16.3 to -1.5 ps    ``pl_rd_rsp_ready[2]`` setup rising 16.3 ps (flat
                             93.3 ps); ``pl_rd_rsp_ready[1]`` setup rising
                             3.9 ps (flat 91.5 ps)
typical  +10.5 to -1.1 ps    ``pl_rd_rsp_ready[2]`` setup rising 10.5 ps;
                             ``pl_wr_valid[3]`` hold rising 2.8 ps (flat 94.9 ps)
fast     +7.9 to -0.9 ps     ``pl_rd_rsp_ready[2]`` setup rising 7.9 ps;
                             ``pl_wr_valid[3]`` hold rising 2.2 ps (flat 67.2 ps)
=======  ==================  ===================================================

The flat worst paths of the three ports, read at the corner of each miss,
each pass from a full adder's carry output to its sum output (``FAx1``, CON to
SN); the other edge of the same ports, whose path reaches SN from an input
pin, agrees. The router's model writer appears to leave such paths out. The
writer was not traced further, and the models were not corrected by hand:
the integration notes give the parent the margin for each port. The
self-test's optimistic model is now optimistic on the rising setup edge, and
still fails the check; a slack table of the earlier form fails as unparsed.
