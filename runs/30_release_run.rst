Release run of release 1.2
==========================

``make release SIGNOFF_JOBS=4`` (``signoff run signoff/valencia_pfa.toml -j 4
--release``) ran on the build that run 28 left, in the clean clone of commit
``3721939`` beside the locked limits, from 10:11 to 12:19 on 26 Dec, with
``signoff/pending`` empty. Its ``runs/signoff.csv`` held run 28's figures,
which run 28's ``--record`` wrote (commit ``61f3680`` commits the same
file)::

    SIGNOFF PASS valencia_pfa: 30 passed; not applicable: frozen, antenna, levels, faults
    figures: ... power_mw=263.11 period_ns=0.869 setup_slack_ns=0.01194 hold_slack_ns=0.011902 ...

Its figures equal run 28's: setup at the slow corner +11.9 ps
(``hit_wave[3]`` to ``u_hit_writer.queue_generation[2]``), outputs +135.5 ps
or more, hold +11.9 ps, static drop 2.32% on VDD and 2.72% on VSS, mutants
29 of 30 and 19 of 20 with survivors 22 and 101, and the DRC deck on the
same 184 of the die's 918 windows with no judged marker. The ``record``
check compares the run's 17 main figures with ``runs/signoff.csv`` and
finds all within 2%, so 30 checks pass where run 28 had 29.
``runs/release_3721939.txt`` holds excerpts of the log. The run took 2 hours
7 minutes; the timing audit (exceptions, clocks, constraints, SDC) ended
last, at 7,641 s, as in runs 18 and 24.

The drop check's current report of this run gives the same feed-point
currents as run 28's (``make feed-currents``): 375.9 mA a rail, up to
8.79 mA at a VDD point and 7.66 mA at a VSS point.

East inputs
-----------

The east group's worst input slack at sign-off's slow corner fell from
+202.2 ps in release 1.1 (run 23) to +133.8 ps in release 1.2 (run 28).
``make port-paths PORTS='s_axi_araddr*'`` printed the worst path from the
read address on each layout, with sign-off's SS parasitics of runs 23 and 28
(``PORT_PATHS_ODB`` and ``PORT_PATHS_SPEF`` set to each build's final
database and ``SS.spef``):

=======  ================================  ==============  ====================
Release  Path                              Data part       Register at
=======  ================================  ==============  ====================
1.1      ``s_axi_araddr[11]`` to           597.8 ps        (69.2, 99.1) um
         ``u_axi_regs.rdata[1]``
1.2      ``s_axi_araddr[10]`` to           677.2 ps        (258.3, 208.4) um
         ``u_axi_regs.rdata[3]``
=======  ================================  ==============  ====================

The AXI slave's read data registers launch ``s_axi_rdata`` and end the
read-select path. Release 1.2 fixes them beside their east pins (x = 260.8
um), away from the read select, whose last wide gate on the 1.2 path stands
at (96.7, 105.6) um, so the select's result now crosses the die to them. The data part of the path grew by 79.4 ps, and the ``s_axi_rdata``
outputs gained 211 ps (+261.2 to +472.5 ps). The slacks that this session
prints (+171.2 and +75.1 ps) lie below sign-off's, since the router's timer
removes no clock reconvergence pessimism through the AXI clock gate (run
25); only the data parts and places are compared here.
