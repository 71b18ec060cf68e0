Repair settings
===============

Release 1.0 missed setup by 30.2 ps at sign-off's slow corner, and a rebuild
of it showed where the time went: -60.3 ps after the tree and its repair,
-103.6 ps after the repair on global routes, -109.9 ps routed, -43.0 ps after
the repair after routing in our own timing, and -30.2 ps at sign-off. The
repairs stopped at the router's own trade of area against period, with about
24,000 um2 of rows free, and the log of each stage named why. The repair went
by the worst end alone, which was a port path that it could not mend, and
SLVT was barred from global routing on while it stood at 12.8% of the cells
against the specification's 25%.

Changes
-------

* SLVT is open to the repair on global routes. ``limit_slvt.tcl`` behind the
  repair still takes the cells with the most slack back to LVT above 24%,
  and the hold repair after routing still uses no SLVT.
* The router's repair closes every end within reach instead of stopping
  when the worst end stops improving. The setting is kept in the database
  from the floorplan on (``tools/repair_settings.tcl``).
* A higher price of speed (20% of area for 1% of the period, from the
  floorplan on) was tried together with the second change and left out. The
  repair after the tree then took SLVT for 30% of the cells, the SLVT limit
  took a fifth of them back, and the routed layout ended worse.

Results
-------

Each column is ``make final`` from the synthesis of release 1.0's RTL. Own
timing is the repair step's own report (``route_eco:``), func at the slow
corner. Sign-off is ``signoff run signoff/valencia_pfa.toml --only
slack,electrical`` on the final layout.

==============================  ===========  ===========  ============  ===========
Figure                          release 1.0  SLVT open    both, and     SLVT open,
                                (rebuild)                 price 20%     reach
==============================  ===========  ===========  ============  ===========
threads                         8            8            4             8
after the tree and repair       -60.3 ps     -60.3 ps     -83.7 ps      -16.4 ps
SLVT share after the tree       n/a          16.4%        24.0% (30.0%  16.4%
                                                          before limit)
global route, estimate          -103.6 ps    +2.5 ps      -95.2 ps      +2.5 ps
routed, extracted               -109.9 ps    -16.7 ps     -35.0 ps      -30.8 ps
after the repair after routing  -43.0 ps     -13.7 ps     -22.9 ps      +4.8 ps
SLVT share, final               12.9%        18.6%        24.0%         20.0%
setup, sign-off, func SS        -30.2 ps     -1.7 ps      not run       +5.4 ps
                                (run 17)     (1 end)
hold, sign-off                  +10.0 ps     +11.9 ps     not run       +11.8 ps
setup, sign-off, TT and FF      +71.5,       not read     not run       +99.8,
                                +117.4 ps                               +139.1 ps
design area                     55,036 um2   n/a          n/a           55,097 um2
==============================  ===========  ===========  ============  ===========

The router's results depend on the thread count, so the third column
compares only roughly. With both changes the worst ends at sign-off are west
write data into the write ports (``pl_wr_data[502]`` to
``g_write_port[7].u_port.fresh_data[54]``, +5.4 ps) and the fill data select
into the banks (``u_spill_fill.arena_data_valid`` to
``u_arena.g_bank[1].u_bank.bank_data[42]``, +6.9 ps). ``l1_req_ready``, the
request unit's scan and the hit writer's generation select are no longer
among the ten worst ends, and every output budget is met. The slack check
ends in FAIL only because the two pending rows for setup have nothing under
them. Equivalence of the final netlist passes. The drop check on this
layout gives 3.65% and 3.90%, as release 1.0, so the cells that the repair
added do not move the drop.
