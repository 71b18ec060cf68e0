Power grid of the south band
============================

Release 1.0 misses the static drop limit at the link-table macros: 3.64% on
VDD and 3.89% on VSS against 3%. This run finds where that drop arises and
reinforces the grid there alone, in ``flow/pdn.tcl``. The arena's M6, the
M7 straps and the feed array stay as they were.

Every layout here comes from ``make final THREADS=4`` in one worktree on
commit ``d9665dc``, synthesis included (138,008 cells). The before column
is that commit unchanged, the after column the same commit with the new
``flow/pdn.tcl``. Each layout was copied aside with its power sources
(unchanged, 99 VDD and 108 VSS points), so that the next flow run could not
change it under the check, and judged with ``signoff run
signoff/valencia_pfa.toml --only ir -j 2``, in ``ir-0`` (before, 1,429 s),
``ir-1`` (first try, 1,418 s) and ``ir-2`` (after, 1,486 s).

Cause
-----

The before run repeats runs 16 and 17 to the digit::

    fail drop/VDD: 3.6447 % (at most 3), 25.5 mV at u_link_table.g_link[3].u_sram.u_ram (156.65, 17.856)
    fail drop/VSS: 3.894 % (at most 3), 27.3 mV at u_link_table.g_link[1].u_sram.u_ram (103.21, 17.472)

The check writes the current of each grid resistor but no node voltages,
so ``scripts/ir_breakdown.py`` rebuilds them from those currents and the
DEF's straps and vias, and splits the drop at a macro pin by layer. Its
method and the figures before and after are in the Valencia-PFA
specification (Drop at the link-table macros). They came from::

    python3 scripts/ir_breakdown.py DEF signoff/valencia_pfa.sources.toml build/signoff/ir-0/ir VDD 156.65:17.472
    python3 scripts/ir_breakdown.py DEF signoff/valencia_pfa.sources.toml build/signoff/ir-0/ir VSS 103.21:17.472

with the DEF of each layout, and likewise on ``ir-2``. They put 24.3 mV at
g_link[3] (the check: 25.5) and 26.4 mV at g_link[1] (27.3). The macros'
own path (V5, M5, V4 and the M4 pins) took 4 to 8 mV of that. For VDD most
of the rest (17.2 mV) lay in the 0.544 um M6 strap that carries the current
12 um west from the feed point at (169.08, 19.08), since M6 is the mesh's
only horizontal layer. For VSS it lay in the 0.544 um M7 strap that carries
it 13 um north from the point at (94.08, 4.08) (12.3 mV), then in M6 and
the feed via.

Fix
---

* A second set of M6 straps in the south band, halfway between the first,
  from y = 6.58 to 61.58 um, so that M6 has one strap of each net every 5 um
  there. It ends 2.3 um below the arena's lowest banks (y = 63.98 um).
* The link-table macros (``fakeram7_128x64``) get a grid of their own with
  M5 every 2.16 um for each net instead of 4.32 um.
* V6 cuts at a 78 nm pitch in both directions, so a feed crossing has 49
  square cuts instead of 14. Crossings with a 0.288 um strap keep one
  column of bars.

The first try (``ir-1``) also left out the kit's wide-strap via rules, so
that V5 and V6 under 0.288 um straps had square cuts only (8 V5 cuts where
there had been 2 bars). It met the limit too, but the breakdown
matches the check only when a bar counts as about eight cuts, so those
arrays were likely weaker than the bars they replaced. The final grid keeps
the bars.

Results
-------

::

    pass drop/VDD: 2.331 % (at most 3), 16.3 mV at u_arena.g_bank[15].u_bank.u_sram.u_ram (151.65, 251.16)
    pass drop/VSS: 2.6999 % (at most 3), 18.9 mV at u_link_table.g_link[1].u_sram.u_ram (103.21, 17.472)
    fail pending/drop/*: nothing fails under the pending row valencia_pfa:ir:drop/*: remove the row

The pending row is removed. The worst VDD point is now an arena bank, whose
grid did not change, and g_link[3] reads 14.8 mV.

=========================================  ===================  ===================  ===================
Figure                                     before               first try            after
=========================================  ===================  ===================  ===================
drop, VDD worst                            25.5 mV, 3.64%,      16.6 mV, 2.37%,      16.3 mV, 2.33%,
                                           g_link[3]            g_bank[15]           g_bank[15]
drop, VSS worst                            27.3 mV, 3.89%,      19.2 mV, 2.74%,      18.9 mV, 2.70%,
                                           g_link[1]            g_link[1]            g_link[1]
drop, VDD at g_link[3]                     25.5 mV              15.0 mV              14.8 mV
drop, mean VDD and VSS                     5.56 and 5.21 mV     4.55 and 4.24 mV     4.58 and 4.28 mV
grid share of M6 and M7 tracks             10.7% and 16.7%      12.3% and 16.7%      12.3% and 16.7%
setup at global route, func, slow          -127.8 ps            -92.4 ps             -93.7 ps
setup, flow's final report                 -38.2 ps             -11.6 ps             -6.0 ps
own check on the final layout, func slow   not run              -4.1 ps              -9.3 ps
hold, func, fast                           not run              +12.2 ps             +9.6 ps
router violations                          0                    0                    0
sign-off DRC, 184 of 918 windows           not run              not finished         pass, 111,739 stock
                                                                                     markers in 13 rules
=========================================  ===================  ===================  ===================

The drop figures are the check's own, the means from its log. The track
shares come from ``make check-grid-tracks`` and setup at global route from
``scripts/check_flow.tcl`` (func, slow) on ``5_1_grt.odb`` of each run, run
as ``make check-flow`` runs it. The own check and hold rows come from
``make check-flow`` on the final layouts, and the router violations from
the flow's router report. The final layout of the before column was
overwritten before our check ran on it, so only the flow's own report is
given there. The DRC is ``signoff run signoff/valencia_pfa.toml --only drc
-j 2`` (2,620 s). Its stock markers include 4,887 of ``V6.M7.AUX.2`` and
48,815 of ``V5.M6.AUX.2``, rules that stock blocks break too. The after
layout passes our check in both modes at both corners (shift mode:
+4,255.2 ps setup and +12.3 ps hold or more).

Setup
-----

Setup at global route is 34 to 35 ps better with either new grid than with
the old one, and the final layouts are 27 to 32 ps better in the flow's
report. We do not count that as a gain from the grid, because each grid
places the cells anew (run 13 saw the same spread). The figures do show no
setup loss from the south band's M6. The set stays below the arena, so the
signals that cross it keep their M6 tracks. In the south band the new straps
take about 7 of every 78 M6 tracks.

Sign-off's slack check on the after layout (``--only slack -j 2``,
1,560 s) reads::

    fail setup/func/SS: -0.000914 ns (at least 0), pl_rd_rsp_ready[7] to g_read_port[7].u_port.response_data[20]$_DFFE_PP_/D; 5 of 52728 endpoints miss, by 0.002591 ns in all
    fail pending/output_setup/*: nothing fails under the pending row valencia_pfa:slack:output_setup/*: remove the row

with hold at +12.0 ps. That is better than release 1.0 (-30.2 ps on 325
endpoints), for the same reason as above, so the pending rows for slack are
left as they are.

Not checked
-----------

* DRC ran on the deck's default fifth of the die, not on every window, and
  on the after layout alone. The first try's DRC run was stopped to free
  its threads.
* The whole sign-off was not run on this layout. Only the drop, DRC and
  slack checks were.
* The power sources were not changed, and ``make power-sources`` left the
  committed file as it was.
* The layer split is our reconstruction from the check's currents and
  agrees with the check's macro figures within about 1 mV. The split
  follows one branch, so its parts are a guide and not a budget.
* VSS has 2.1 mV of margin at g_link[1]. M6 in the south band at 0.544 um,
  or a third set of straps, are the next steps if the load grows.
