Whole sign-off of release 1.2
=============================

``make signoff THREADS=8 SIGNOFF_JOBS=4`` ran on a clean clone of commit
``3721939`` beside the locked limits, from 06:53 to 09:14 on 26 Dec, with
the DRC draws of run 29 beside it. The flow rebuilt layout C of run 27 with
the same DEF (``45ce0cbac719405eaca71d6e179d3610``), and
``signoff/pending`` was empty::

    SIGNOFF PASS valencia_pfa: 29 passed; not applicable: frozen, antenna, levels, faults, record
    figures: ... power_mw=263.11 period_ns=0.869 setup_slack_ns=0.01194 hold_slack_ns=0.011902 ...

``make signoff`` exited 0, and every own check of the final layout passed:
the kit copy, the floorplan (61.9% of the core), SLVT (21.32% of 179,525
cells), the clock tree (53.5 ps worst slew at the slow corner), the GDS
layers, the grid's tracks (12.3% of M6, 16.7% of M7), scan shift through all
32 chains, and the four-state checks on the RTL, the final netlist and all 12
bench runs. ``runs/signoff_3721939.txt`` holds excerpts of the log, and
``runs/signoff.csv`` the figures that ``--record`` wrote.

=================================  ==========================  ==========================
Figure                             run 23 (release 1.1)        run 28 (release 1.2)
=================================  ==========================  ==========================
verdict                            SIGNOFF PASS, 29 pass       SIGNOFF PASS, 29 pass
setup, func, slow corner           +7.2 ps (``l1_req_ready``   +11.9 ps (``hit_wave[3]``
                                   to ``link_reads[4]``)       to ``queue_generation[2]``)
outputs, func, slow corner         all met                     +135.5 ps or more
setup, func, typical and fast      +92.0, +127.8 ps            +100.0, +142.5 ps
setup, shift, every corner         +4,307 ps or more           +4,220 ps or more
hold, fast corner                  +11.9 ps                    +11.9 ps
static drop, VDD and VSS           2.33%, 2.70%                2.32%, 2.72%
clock slew, slow corner            57.0 ps                     53.5 ps
port skew, core_clk, slow corner   n/a                         19.9 ps (limit 43.5)
SLVT share                         22.11%                      21.32%
cells, synthesized (sign-off)      137,968                     138,697
power at the workload              262.2 mW                    263.1 mW
cell area                          24,782 um2                  24,788 um2
DRC, sign-off's draw               184 of 918 windows, pass    184 of 918 windows, pass
mutants, all and control           29 of 30, 19 of 20          29 of 30, 19 of 20
=================================  ==========================  ==========================

The worst end moved from the north link to the hit writer's generation
select behind ``hit_wave``, which was +17.1 ps in release 1.1, because the
registers behind ``l1_req_ready`` now stand beside that pin (run 27). The
two mutants that survive are the same as in release 1.1, numbered 22 and
101 in this draw, since the port change added places to it.

The hand-off views, ``make handoff-check``, ``make handoff-figures`` and
``make handoff-check-selftest`` ran on the same layout (the build of run 27's
layout C, whose DEF equals this run's), and all pass; the integration notes
give their figures. The release run (``make release``) has not run on this
build yet.
