Whole sign-off of release 1.1
=============================

``make signoff THREADS=8 SIGNOFF_JOBS=4`` ran on a clean clone of commit
``9e5e3b8`` beside the locked limits, from 22:40 on 25 Dec to 01:00 on
26 Dec, with ``make ci`` beside it for its first 26 minutes. The flow rebuilt
the layout of run 22 with the same DEF, and ``signoff/pending`` was empty::

    SIGNOFF PASS valencia_pfa: 29 passed; not applicable: frozen, antenna, levels, faults, record
    figures: ... power_mw=262.17 period_ns=0.869 setup_slack_ns=0.007236 hold_slack_ns=0.011935 ...

``make signoff`` exited 0, and every own check of the final layout passed:
the kit copy, the floorplan (61.9% of the core), SLVT (22.11% of 178,713
cells), the clock tree (57.0 ps worst slew at the slow corner), the GDS
layers, the grid's tracks (12.3% of M6, 16.7% of M7), scan shift through all
32 chains, and the four-state checks on the RTL, the final netlist and all 12
bench runs. ``runs/signoff_9e5e3b8.txt`` holds excerpts of the log, and
``runs/signoff.csv`` the figures that ``--record`` wrote.

=================================  ======================  ==========================
Figure                             run 17 (release 1.0)    run 23 (release 1.1)
=================================  ======================  ==========================
verdict                            SIGNOFF OPEN, 27 pass   SIGNOFF PASS, 29 pass
setup, func, slow corner           -30.2 ps, 325 ends      +7.2 ps (``l1_req_ready``
                                                           to ``link_reads[4]``)
setup, func, typical and fast      +71.5, +117.4 ps        +92.0, +127.8 ps
hold, fast corner                  +10.0 ps                +11.9 ps
outputs, slow corner               -8.3 ps at one          all met
static drop, VDD and VSS           3.64%, 3.89%            2.33%, 2.70%
clock slew, slow corner            59.8 ps                 57.0 ps
SLVT share                         12.77%                  22.11%
power at the workload              260.8 mW                262.2 mW
cell area                          24,502 um2              24,782 um2
mutants, all and control           29 of 30, 18 of 20      29 of 30, 19 of 20
=================================  ======================  ==========================

The release run (``make release``) was not started, because it takes about
two and a half hours after this run and the session that built the layout
had no room left for it.
