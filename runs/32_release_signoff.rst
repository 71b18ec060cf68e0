Whole sign-off of release 1.3, to its verdict
=============================================

Run 31, the first whole sign-off of release 1.3 (design commit
``056ada7``), had not ended when that release landed. Run 32 is the same
sign-off from the start, on a clean clone and with nothing else running
beside it, so that every check reaches its verdict.

Run
---

``make signoff THREADS=8 SIGNOFF_JOBS=4`` on a clean clone of commit
``b50db30`` beside the locked limits, with a new, empty build folder,
started at 06:12 on 27 Dec. The commits after ``056ada7`` change only
records, the README and the integration notes, so the design, constraints
and flow are those of release 1.3. The flow rebuilt the layout from the RTL
in 20 minutes and gave the same DEF as run 31 and the main checkout
(``c2d8af0162481cade0b422c54ed5e8a1``), with the same repair messages (setup
+7.6 ps, hold +3.3 ps in the repair's own timing; two hold buffers before
``scan_out[16]`` and ``scan_out[17]`` made BUFx2 by the second round).
Sign-off ran from 06:32 to about 10:24 (13,886 s to its last check), then
the own checks of the final layout and the bench at 8, 20 and 40 banks
until 10:46.

Verdict::

    SIGNOFF OPEN valencia_pfa (not signed off): 28 passed; open: goals;
    not applicable: frozen, antenna, levels, faults, record

The one open item is the read latency goal, which signoff/pending lists::

    fail bench_read_latency_cycles: 11 (at most 6) [open: ...]

Every other check passed, among them the five that run 31 had not reached:
routing (6 of 6 items, no router violation), exceptions (3 of 3), clocks
(13 of 13), constrained (19 of 19) and sdc (20 of 20). The timing audit
behind the last four ran from about 07:31 to 10:13; its two censuses of the
2,947 ports of each mode took about 80 and 50 minutes. ``runs/signoff_b50db30.txt``
holds excerpts of the log, and ``runs/signoff.csv`` the figures that
``--record`` wrote.

Figures
-------

=================================  ==========================  ==========================
Figure                             run 28 (release 1.2)        run 32 (release 1.3)
=================================  ==========================  ==========================
verdict                            SIGNOFF PASS, 29 pass       SIGNOFF OPEN, 28 pass, goals open
setup, func, slow corner           +11.9 ps                    +4.1 ps
setup, func, typical and fast      +100.0, +142.5 ps           +97.4, +141.3 ps
setup, shift, every corner         +4,220 ps or more           +4,269.5 ps or more
hold, fast corner                  +11.9 ps                    +1.0 ps
hold, slow and typical corners     not recorded                +26.1, +10.6 ps
static drop, worst rail            2.72%                       2.72% (19.0 mV)
power, sign-off's workload         263.1 mW                    262.8 mW (198.5 in the macros, 5.8 leakage)
cell area                          24,788 um2                  24,997 um2 (180,316 placed cells)
wire length                        2,657,440 um                2,661,578 um
cells in sign-off's count          138,697                     138,201 (24,482 registers)
coverage, lines and branches       pass                        100.0%, 99.5%
mutants, all and control           29 of 30, 19 of 20          29 of 30, 19 of 20
timed endpoints, exceptions        107,932, 2                  107,932, 2 (0 excepted endpoints)
read latency figure                6                           11
=================================  ==========================  ==========================

The timing, drop, DRC and mutant figures equal run 31's, since the DEF is
the same. The read latency figure is 11 because the workload run measures
reads right behind a frame request of their wave; reads on an idle wave
take 6.

Own checks
----------

From about 10:24 to 10:46 ``make signoff`` ran its own checks on the final
layout. All pass but the bank bench, as signoff/pending lists: the kit copy,
the floorplan (61.9% of the core), SLVT (22.70% of 180,316 cells), the
clock tree (52.7 ps worst slew at the slow corner, 60 allowed), the GDS
layers (M1 to M7 only), the grid's tracks (12.3% of M6, 16.7% of M7), scan
shift through all 32 chains of 765 or 766 flops, and the four-state checks
on the RTL, the final netlist and all 12 bench runs. The bench passes 3 of
3 runs at 8 and 40 banks and 2 of 3 at 20, where the banks run stops at the
earlier directed region case::

    [cycle 1192] CHECK FAILED (banks): directed region: wave 0 kept its region when wave 36 pushed

That case queues wave 0's reads right behind the push that needs a region,
so by the specification's idle-age rule wave 1 loses its region, where the
case expects wave 0; it is kept as it is. ``make signoff`` therefore exited
with status 2 after 4 h 33 min.

The release run (``make release``) was not made: its bars allow nothing
open, and the read latency is pending.
