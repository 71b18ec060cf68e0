Power grid for the 3% drop limit
================================

Sign-off's drop check on the landed layout of commit ``aef704e`` (the copy
of its flow folders, grid unchanged since run 09) fails on both rails::

    fail drop/VDD: 6.025 % (at most 3), 42.2 mV at u_link_table.g_link[3].u_sram.u_ram (156.421, 17.856)
    fail drop/VSS: 8.793 % (at most 3), 61.6 mV at u_link_table.g_link[1].u_sram.u_ram (102.981, 17.472)
    note: static, with ideal supplies: VDD at the 99 points of power.sources; VSS at the 88 points of power.sources

Cause
-----

The check feeds 252 mW (the workload's 184 mW and the SRAM allowance of
68 mW), 359 mA on each rail, and 79% of it goes into the 40 macros. The VSS
array started 30 um in from the core's corner, so the south band, whose four
link-table macros draw 8.2 mA each on 361 um2, had no VSS point below
y = 31 um. The mean drop was 13.0 mV on VDD and 15.5 mV on VSS, so the grid
was short everywhere and not only in the south. The check's current report
shows where the current crowds: the M7 strap beside a feed point carried up
to 7.6 mA on 0.288 um, the V6 via under it 6.6 mA and a single V5 via over
an arena bank 3.1 mA. One net's M6 had a strap only every 10.8 um, a sheet
resistance of 14 ohm per square.

Fix
---

``flow/pdn.tcl`` puts one M6 and one M7 strap of each net every 6 um, and
the straps through the feed points are 0.544 um wide. ``flow/power_sources.tcl``
moves the VSS array to 3 um from the core's corner and the VDD array to 18 um,
so every point lies on the crossing of two wide straps of its own net and
each band has a row of each rail. M5, the via stacks to the rails and the
SRAM grid are unchanged. The budget behind these sizes is in the
specification (Static IR drop), and the array in the integration notes
(Feed-point array).

Results
-------

``make final THREADS=3`` from the floorplan's grid stage (1,187 s), ``make
power-sources``, then ``signoff run signoff/valencia_pfa.toml --only ir
--out build/signoff/ir-1 -j 2`` (1,946 s)::

    pass drop/VDD: 2.8 % (at most 3), 19.6 mV at clkbuf_15_5__f_core_clk (141.21, 5.13)
    pass drop/VSS: 2.8179 % (at most 3), 19.7 mV at u_link_table.g_link[1].u_sram.u_ram (102.981, 17.472)
    fail pending/drop/*: nothing fails under the pending row valencia_pfa:ir:drop/*: remove the row

The pending row is removed. The worst points are still in the south band,
where the three VDD points over the link-table macros carry 8.0 to 8.6 mA,
about 2.4 times the array's mean.

=================================  ==========================  ==========================
Figure                             before (``aef704e`` copy)   after (this worktree)
=================================  ==========================  ==========================
drop, VDD worst                    42.2 mV, 6.03%              19.6 mV, 2.80%
drop, VSS worst                    61.6 mV, 8.79%              19.7 mV, 2.82%
drop, mean VDD and VSS             13.0 and 15.5 mV            4.6 and 4.3 mV
feed points, VDD and VSS           99 and 88                   99 and 108
current of the busiest point       7.7 mA VDD, 8.8 mA VSS      8.6 mA VDD, 7.2 mA VSS
largest V6 and V5 current (VSS)    6.6 and 3.1 mA              4.3 and 0.9 mA
power in the drop check            252 mW                      255 mW
grid share of M6 and M7 tracks     8.3% and 16.8%              16.5% and 16.7%
router violations                  0                           0
sign-off DRC, 184 of 918 windows   pass, 101,160 stock         pass, 130,977 stock
                                   markers in 12 rules         markers in 13 rules
setup, func, slow                  -53.4 ps                    -161.6 ps
setup, func, fast                  +119.6 ps                   +72.0 ps
hold, func, fast                   +12.0 ps                    +12.2 ps
=================================  ==========================  ==========================

The drop figures are the check's own, the mean from its log, the point and
via currents from its current report. The track shares come from ``make
check-grid-tracks`` and the timing from ``make check-flow`` (the before
column from run 08 and CI on commit ``17b5c1e``, at ``THREADS=8``). The
shift mode passes setup and hold at both corners. DRC is ``signoff run
signoff/valencia_pfa.toml --only drc -j 3 --out build/signoff/drc-1``
(2,306 s), whose before column is run 09's. Stock markers are those of
rules that stock blocks break too, which the check does not judge. The
square V6 cuts under the feed points are narrower than the 0.544 um M7
strap, and the deck marks them under ``V6.M7.AUX.2`` (1,578 markers), one of
the stock rules.

Setup
-----

Setup at the slow corner is 108 ps worse. The worst path now ends at
``u_spill_fill.record_value[26]``, and the flow's own report after the last
repair reads -165.5 ps. The thread count does not explain the placement.
The old grid, placed again at one thread in this worktree, gives every cell
the place that it has in the ``THREADS=8`` layout, while the new grid moves
cells by 4.8 um on average and gives 1.6% more wire length in global
placement. The router's M6 holds twice as many straps, and placement follows
its congestion estimate. Whether the loss comes from that or from the spread
that any new placement shows is not settled, because the old grid was not
routed again at three threads. The pending row for slack still names
42.8 ps, which this layout does not reach.

Not checked
-----------

* The drop check passes by 1.3 mV. The next step is the V6 cut pitch under
  the feed points (Valencia-PFA specification, Static IR drop), which was
  not tried.
* DRC ran on the deck's default fifth of the die, not on every window.
* Sign-off's slack check was not run on this layout. Only our own timing
  check was.
* The current report gives each via's current. Current density is not
  judged, as the kit gives no limit.

Follow-up
---------

The build folder copied for this run held an older layout than that of
``aef704e``: its outline was 260.604 x 338.310 um, made from the netlist
before the RTL freeze. The before column and both layouts above are of that
netlist. On the frozen outline with the port changes of run 12, the grid of
this run gave -108.4 ps and a total of -59.2 ns in our own check at the slow
corner, against -34.5 ps and -2.2 ns with the old grid (run 12). The worst
paths there run from the spill/fill engine across the arena to the banks,
through chains of small inverters, because signals that cross the macros
have only M6. The final grid keeps the M7 straps, the wide straps through the
feed points and the feed array of this run, and puts one M6 strap of each
net every 10 um instead of 6 (``flow/pdn.tcl``), so that every feed point
still lies on a crossing of its own net. Its drop is judged in run 16.
