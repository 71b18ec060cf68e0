Whole sign-off of release 1.3
=============================

Release 1.3 carries three RTL changes in the request unit and one new step in
the repair after routing. Below 32 banks a dropped request no longer shuts
the ports out of asking for its wave's region, and the region is taken back
from the wave with the largest idle age. At every bank count background
spill takes nothing where the resident count is not above
``WATERMARK.LOW``. Only the last change is in the 32-bank netlist, which
has 138,241 cells in synthesis's own count.

First layout
------------

``make final THREADS=8`` on commit ``1c68b55`` (27 Dec, 00:19 to 00:38)
routed with no router violation, and the repair after routing ended at
+7.6 ps of setup and +3.3 ps of hold in its own timing.
``signoff run --only timing`` on it passed slack, corners and parasitics
(setup +4.1 ps at the slow corner, hold +1.0 ps at the fast corner) and
failed one electrical item in both modes::

    FAIL  electrical   11 of 13 items passed, 1834 s
            fail slew/func/SS: 1 pins over; worst load_slew47298/Y 0.3245 ns (at most 0.32)

The pin drives ``scan_out[17]`` from the AXI read data register behind it.
Before the repair after routing it was a BUFx2 at 88 ps on a 6.3 fF net. The
repair's hold step made it a HB1xp67, whose drive is as weak as the smallest
hold buffer's, and the net was routed again with 9.4 fF of wire. The router's
extraction then read 308.0 ps, and sign-off 324.5 ps. The path had 111 ps of
hold at the fast corner, so the delay was not needed.

Fix
---

Commit ``3a81e1f`` adds a second round to ``flow/route_eco.tcl``. After the
first round is routed and timed, every data driver over 290 ps gets a
stronger cell: a hold buffer becomes a BUFx2 where its paths keep 10 ps of
hold, and a buffer grows one size. Those nets are then routed again. The
aim of 290 ps leaves room for sign-off reading this net 5.4% slower than the
router. ``make route-eco`` from the saved routed layout gave::

    route_eco: 2 data drivers over 290 ps
    route_eco: load_slew47297 (HB1xp67_ASAP7_75t_R) drives 308.2 ps, now BUFx2_ASAP7_75t_R with 44.4 ps of hold
    route_eco: load_slew47298 (HB1xp67_ASAP7_75t_R) drives 308.0 ps, now BUFx2_ASAP7_75t_R with 53.2 ps of hold
    route_eco: 4 nets to route again
    route_eco: slew repaired: worst setup slack 7.6 ps, worst hold slack 3.3 ps, 0 clock nets over 55 ps
    route_eco: 0 data drivers over 290 ps

A clean clone of ``3a81e1f`` built the same layout with ``make final
THREADS=8`` in 20 minutes (DEF ``c2d8af0162481cade0b422c54ed5e8a1`` in both).

Whole run
---------

The clone was brought to commit ``056ada7``, which adds the bench cases, the
pending rows, the interface's latency sentence and the bank bench among the
own checks, and changes nothing that the layout reads. ``make signoff
THREADS=8 SIGNOFF_JOBS=4`` started there at 02:32 on 27 Dec, beside the
locked limits, with ``make ci`` on a clean clone of ``056ada7`` beside it
from 02:36 to 03:13. The flow found its layout up to date. When the release
had to land, at about 05:40, 23 checks had passed and none had failed
(``runs/signoff_056ada7.txt``); routing, exceptions, clocks, constrained,
sdc, goals and record had not ended, so the run gave no verdict and wrote no
report or record. The timing audit had spent 95 minutes on its first census
of the ports, and its second had reached about 1,100 of the 2,947 ports in
each mode after another 33 minutes, where run 28's whole audit took about
90 minutes on the machine before. The goal that fails is known from ``signoff run --only
bench,goals`` on the same commit's bench::

    fail bench_read_latency_cycles: 11 (at most 6) [open: 11 cycles against 6 (workload run, seed 1): ...]

The own checks of ``make signoff`` ran on the same DEF in the main checkout
from 04:19 to 04:42, since run 31 had not reached them: the kit copy, the
floorplan (61.9% of the core), SLVT (22.70% of 180,316 cells), the clock tree
(52.7 ps worst slew at the slow corner), the GDS layers, the grid's tracks
(12.3% of M6, 16.7% of M7), scan shift through all 32 chains, and the
four-state checks on the RTL, the final netlist and all 12 bench runs pass.
The bench at 8, 20 and 40 banks passes 3, 2 and 3 of its 3 runs: at 20 banks
the earlier directed region case fails, as signoff/pending lists.

=================================  ==========================  ==========================
Figure                             run 28 (release 1.2)        run 31 (release 1.3)
=================================  ==========================  ==========================
verdict                            SIGNOFF PASS, 29 pass       none, 23 pass, 7 unfinished
setup, func, slow corner           +11.9 ps (``hit_wave[3]``   +4.1 ps
                                   to ``queue_generation[2]``) (``pl_rd_rsp_ready[7]``
                                                               to ``response_data[5]``)
setup, func, typical and fast      +100.0, +142.5 ps           +97.4, +141.3 ps
setup, shift, every corner         +4,220 ps or more           +4,270 ps or more
hold, fast corner                  +11.9 ps                    +1.0 ps
worst data slew, slow corner       not recorded                274.1 ps
inputs west, north, south, east    +16.5, +18.0, +11.9,        +4.1, +11.9, +15.0,
                                   +133.8 ps (run 27)          +320.2 ps
outputs, worst group               +135.5 ps (north)           +136.0 ps (north)
static drop, VDD and VSS           2.32%, 2.72%                2.31%, 2.72%
clock slew, slow corner            53.5 ps                     52.7 ps
SLVT share                         21.32%                      22.70%
DRC, sign-off's draw               184 of 918 windows, pass    184 of 918 windows, pass
mutants, all and control           29 of 30, 19 of 20          29 of 30, 19 of 20
read latency figure                6                           11
=================================  ==========================  ==========================

The setup and hold ends moved with the new layout, as in run 27 where two
layouts of one flow differed by about 12 ps at the port ends. The worst
setup end is now a west input and the worst hold end a bank-to-bank path; both
pass. The read latency figure rose because the workload run now measures
reads right behind a frame request of their wave (11, 10, 9, 8, 7 and 6 cycles
for reads 1 to 6 cycles after the request), not because a read became
slower. Not checked in this run: sign-off's routing check, the timing audit,
power and cell-area figures, and the record.

The hand-off views were written again on the same DEF in the main checkout,
and ``make handoff-figures`` and ``make handoff-check-selftest`` pass: 2,948
ports agree in every view, and the models lie within +0.5 to -0.8 ps of the
flat block at the slow corner. The release run (``make release``) was not
made, since its bars allow nothing open and the read latency is pending.
