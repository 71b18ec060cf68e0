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
