Setup repair on the routed layout
=================================

The repair step after routing (``flow/route_eco.tcl``) mended clock slew and
hold on the extracted wires, but it never touched setup, so the layout of run
08 closed with -53.4 ps in our own check and -42.8 ps at sign-off. We now run
a setup repair in the same step, on the extracted wires and before the hold
repair, and route only the nets that it changed. Placement, the clock tree
and the first routing are not run again. ``make route-eco`` reruns this step
from ``5_2_route.odb`` and then fill, the final report, the GDS and the
views.

The repair
----------

The step reads the routed SPEF at both corners, grows the few slow clock
drivers as before, and then runs ``repair_timing -setup`` with a target of
5 ps (``ROUTE_SETUP_MARGIN``). It may size cells, swap pins and change a
cell's threshold voltage, but it adds and removes no buffers and makes no
copies of gates, so most routed wires can stay. SLVT is barred from global
routing on, and is let back for this repair alone. ``limit_slvt.tcl`` then
holds the share to 24%, and the hold repair runs as before at a 10 ps
margin.

A net is routed again when the set of pins it joins changed, or when one of
its cells moved or changed its footprint. The Vt flavours of an ASAP7 cell
share one layout (their LEF views differ only in the Vt layers), so a cell
that only changed its threshold voltage keeps its wires. Unchanged cells are
locked while the rows are legalized, as before.

Results
-------

Both columns come from the same routed database (``5_2_route.odb`` of
``make final`` on commit ``c0d32ea``). The first is that build as it
stands, the second the same database after ``make route-eco THREADS=4`` with
this step. Own checks are ``make check-flow``, ``make check-clock-tree`` and
``make check-slvt``, all in functional mode unless noted.

==============================  ===================  ===================
Figure                          run 08 layout        setup repair
==============================  ===================  ===================
setup, own check, slow          -53.4 ps             -28.6 ps
endpoints that miss, slow       815                  700
TNS, slow                       -13.71 ns            -7.22 ns
hold, own check, slow           +29.6 ps             +29.6 ps
setup, own check, fast          +119.6 ps            +124.5 ps
hold, own check, fast           +12.0 ps             +12.0 ps
shift mode, setup and hold      met                  met
setup, sign-off (func, slow)    -42.8 ps, 438 ends   -18.8 ps, 263 ends
hold, sign-off (func, slow)     +28.9 ps             +28.9 ps
setup and hold, sign-off (TT)   +74.1 ps, n/a        +79.7 ps, +18.1 ps
hold, sign-off (func, fast)     +11.7 ps             not run
router violations               0                    0
worst clock slew, slow          52.8 ps              52.8 ps
SLVT share                      13.7% of 172,264     13.81% of 172,262
cells changed by setup repair   n/a                  367
cell area                       54,302 um2           54,303 um2
post-route step                 50 s                 66 s
==============================  ===================  ===================

Setup repair changed 367 cells (113 larger, 64 smaller, 190 on another
threshold voltage)::

   [INFO RSZ-0094] Found 909 endpoints with setup violations.
   [INFO RSZ-0051] Resized 367 instances: 113 up, 0 up match, 64 down, 190 VT
   route_eco: setup repaired: worst setup slack -25.6 ps, worst hold slack 0.9 ps, 0 clock nets over 55 ps
   route_eco: 877 cells resized, 202 on another Vt only, 1241 cells added
   route_eco: 4035 nets to route again
   route_eco: repaired: worst setup slack -24.3 ps, worst hold slack 12.0 ps, 0 clock nets over 55 ps

The 877 and 1241 include the hold repair, which sized 730 cells and added
1,241 buffers, as it did on the run 08 layout. Detailed routing of the 4,035
nets ended with 0 violations after six passes. The TNS and endpoint counts
come from ``report_tns`` and a count of the failing endpoints on the check's
own SPEF, not from ``make check-flow``.

What the repair cannot reach
----------------------------

The worst paths left run from ``pl_rd_req_wave`` into
``entry_generation`` of ``g_read_port[7]``. After the repair every cell on
them is SLVT, and the wide cells (``OR2x6``, ``INVx11``) already drive the
fanout of 15 and 12 that the generation select needs::

     350.0  760.7 v input external delay
      45.1  861.2 v _138714_/Y (OR2x6_ASAP7_75t_SL)
      40.9  902.1 v _138716_/Y (OR2x2_ASAP7_75t_SL)
      47.4  949.5 v _139145_/Y (OA332x1_ASAP7_75t_SL)
      32.6 1096.0 ^ _161677_/CON (FAx1_ASAP7_75t_SL)
      53.6 1161.2 ^ _175829_/Y (XOR2x2_ASAP7_75t_SL)
            1190.2   data arrival time
            1217.9 ^ g_read_port[7].u_port.entry_generation[8]$_DFFE_PP_/CLK
             -28.6   slack (VIOLATED)

The input delay counts from the clock of a reference register at the
registers' mean arrival, timed late at 410.7 ps, while the capture register
is timed early at 348.9 ps. These paths therefore lose 62 ps to the tree
before any logic. Without the 5% derates the two arrivals are about 391 and
367 ps, so about 38 ps of that is derate on two full latencies with no
common part credited, and about 24 ps is the capture leaf of
``g_read_port[7]`` (``clkbuf_leaf_2__026658_``, 29 registers) standing early
in a port whose registers average 404.6 ps. Sizing cannot win that back. It
takes either fewer levels between the request pins and the generation
select (the port RTL) or a later clock on that leaf, which is a change of
the tree and was not tried here. The repair itself reported that further
steps gained less than they cost in area.

The 157 endpoints from ``pl_rd_rsp_ready`` into ``response_data`` are of the
same kind (-25.8 ps at ``g_read_port[6].u_port.response_data[30]``). That
path runs through 17 cells, 15 of them SLVT inverters, buffers and ``OR2x6``
that the repairs before routing put on the fanouts of 20 and 22, and ends on
an ``OA332x1`` in LVT. The repair left that cell as it was, since it stops
once the worst path no longer gains, so a few picoseconds of TNS are still
there for a Vt swap.

We also tried the repair with buffering, buffer removal and gate copies
allowed. It chose no buffer and ended on the same -24.3 ps in the step.
Targets of 0 and 20 ps in place of 5 ended on -24.6 and -24.1 ps after
routing, which is the spread that routing the changed nets again gives, so
the target was left at 5 ps.

Sign-off
--------

``signoff run signoff/valencia_pfa.toml --only electrical,slack --out
build/signoff/slack-1 -j 1`` on the repaired layout did not finish. After 43
minutes both checks stopped on a full disk (``OSError(28, 'No space left on
device')``) and the command reported SIGNOFF FAIL with no verdict on either
check. The disk had 72 GB free a few minutes later, and what filled it was
not found. By then it had written its timing reports for both modes at the
slow and typical corners, and the figures in the table come from those. The
fast corner and the electrical items were not reached, and the run was not
repeated.

At the slow corner it read the same worst path as our check, 9.8 ps
better, and 263 functional endpoints below zero::

   Startpoint: pl_rd_req_wave[42] (input port clocked by core_clk)
   Endpoint: g_read_port[7].u_port.entry_generation[8]$_DFFE_PP_
                                           -0.0188   slack (VIOLATED)

The shift mode met setup by 4,310.8 ps and hold by 28.9 ps at the slow
corner.

Equivalence
-----------

The layout's netlist was synthesized from the RTL of commit ``a1a8e89``,
ahead of the sequence number fix in ``pfa_request.sv``. Against that RTL
``make equiv`` found the repaired netlist equivalent (exit 0, 57 s). Against
the RTL of this commit it ended inconclusive (exit 2) after 16 minutes, with
its suspects in ``u_request``, where the two RTL versions differ.

Not checked
-----------

Sign-off's fast corner, its electrical items and the whole command were not
run on the repaired layout. ``make ci``, the gate-level bench and the scan
shift run were not run on the repaired netlist, and the layout was not
rebuilt from the new RTL.
