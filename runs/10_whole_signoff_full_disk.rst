Whole sign-off of the landed layout, stopped by a full disk
===========================================================

``make signoff THREADS=4 SIGNOFF_JOBS=2`` ran on a clean clone of commit
``48b3269`` (the RTL of ``67ddeef`` and the flow of ``aef704e``), from 03:20.
The flow rebuilt the layout in nine minutes, and sign-off started at 03:29.
Two hours in, layout runs beside it filled the disk, and every check that
was writing at that moment ended in an error::

    PASS  routing      6 of 6 items passed, 6842 s
    ERROR sdc          0 of 1 items passed, 7020 s
            error run: openroad exited with 1: no output
    ERROR gatesim      0 of 1 items passed, 7077 s
            error run: signoff itself failed (OSError(28, 'No space left on device'))

The mutant check raised the same error while proving survivors, and the
command stopped with it, so the slack, IR drop, DRC and mutant checks of this
layout have no verdict. Before that, 19 checks passed: lock, rebuilt, design,
size, structure, placement, grid, equiv, crossings, rtl, lvs, power, macros,
electrical (13 of 13), parasitics, corners, bench (15 of 15), coverage and
routing. The own checks that ``make signoff`` runs afterwards passed: kit,
floorplan (61.1% placed), SLVT share (13.71% of 172,264 cells), clock tree
(slew 52.8 ps, register skew 27.8 ps at the slow corner), GDS layers, grid
tracks, scan shift (32 chains of 728 or 729 flops) and the four-state check.

The run shows how long each check takes at two jobs on this design: the
timing views and the rtl check take half an hour, LVS and power 40 to 50
minutes, the macros and electrical checks over an hour, and routing almost
two. Its own folder grew to 12 GB.
