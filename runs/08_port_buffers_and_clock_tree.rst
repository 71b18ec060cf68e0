Port buffers and a shallower clock tree
=======================================

Sign-off of the previous layout found eight ports that met logic with no
buffer between (``core_rst_n``, ``l1_req_ready``, ``l1_rsp_valid``,
``pl_wr_valid[6]``, ``s_axi_awvalid`` and three more), 28 of 1,238 outputs
late at the slow corner (worst -50.2 ps at ``pl_rd_rsp_data[479]``), and a
clock tree about 22 cells deep. All runs below start from the same netlist
and placement and differ from the clock tree on.

Port buffers
------------

Placement buffers every port, but the buffers do not survive. We listed the
port nets of each saved stage against one rule (an input drives exactly one
buffer, an output hangs alone on one buffer). At ``3_3_place_gp`` 488 ports
already broke it: timing-driven placement had turned 260 input and 163 output
buffers into inverter pairs, and scan stitching had joined all 32 ``scan_in``
ports to flops and all 32 ``scan_out`` ports to nets that also feed logic.
The repair after the tree then rebuilt logic behind a few more inputs
(``s_axi_araddr[0]`` fed an ``OR5x1`` and a rebuilt ``OR2x6``), so 458 were
left on the final layout.

``flow/port_buffers.tcl`` puts a ``BUFx4f`` beside the pin of every port that
breaks the rule (``insert_buffer`` with ``-buffer_name`` and ``-net_name``)
and marks the port nets ``dont_touch``. ``cts_post.tcl`` runs it before the
setup and hold repair, so that the repair times the paths with their buffers
and can still size them, and ``route_eco.tcl`` runs it again after the hold
repair. On the final layout it found 457 ports at the tree and none after
routing::

   port_buffers: tree: 457 ports buffered again
   port_buffers: 2947 port nets kept from repair
   port_buffers: routed: 0 ports buffered again

``check_flow.tcl`` now fails a layout with any such port, and its selftest
moves one load of an input's buffer onto the port net. ``write_netlist.tcl``
clears the mark before it takes the scan outputs off the equivalence copy,
since odb refuses that on a ``dont_touch`` net (ODB-0374).

Clock tree
----------

The tree buffers stood at most 45 um apart. From ``core_clk`` on the east
edge the trunk took five buffers to the middle of the arena and the gated
subtrees of the ports took up to seven more to their far registers, and every
other branch was padded to match, with stacks of three to eight buffers on
one spot. At 80 um the tree was 9 to 15 deep and setup improved at every
stage, but one routed trunk net reached 59.8 ps at the slow corner, set by
its wire, and fast hold fell to -2.0 ps. At 70 um the tree is 11 to 18 deep,
the registers' mean insertion at the slow corner fell from 501 to 405 ps and
their skew from 37 to 28 ps, and the worst routed slew is 52.8 ps.

Output setup
------------

``pl_rd_rsp_data[479]`` comes from ``g_read_port[7].u_port.response_data[31]``
at (252, 256) um, while its pin is at (0, 29) um on the west edge: five
inverters, the port buffer and 300 ps of wire. The register was also clocked
37 ps after the mean, on the gated subtree of port 7, whose gate sits in the middle of the
die. On the layout with the 45 um tree that path read::

   505.0  clock network delay (propagated)
   893.0  data arrival time
   435.7  clock network delay (propagated)   (reference register)
    14.8  clock reconvergence pessimism
    50.5  slack (MET)

The derates take about 5% of each of the two 500 ps latencies, less the
common part, so every 100 ps taken off the tree gives a port path about 10 ps. The register is still far from its pin. With the 70 um tree one output
of 1,238 misses in our own timing at the slow corner (``l1_req_addr[24]``,
-5.3 ps), and ``pl_rd_rsp_data[479]`` is no longer among the ten worst.

Results
-------

Own checks at the slow corner in functional mode, hold at the fast corner.
Tree and global-route figures use estimated wires, final ones extracted
wires.

==========================  ==============  ==============  ==============  ==============
Figure                      start, 45 um    port buffers    80 um           70 um, final
==========================  ==============  ==============  ==============  ==============
tree depth (CTS-0102)       17 to 27        17 to 27        9 to 15         11 to 18
clock buffers               1,967           1,967           1,447           1,563
setup after the tree        n/a             -102.3 ps       -70.7 ps        -80.4 ps
setup at global route       n/a             -102.3 ps       -78.2 ps        -77.8 ps
setup, final                -64.3 ps        -74.5 ps        -57.5 ps        -53.4 ps
hold, final (fast)          +12.2 ps        +12.0 ps        -2.0 ps         +12.0 ps
register insertion, mean    500.3 ps        501.3 ps        387.1 ps        404.5 ps
register skew               33.8 ps         36.5 ps         42.4 ps         27.8 ps
worst clock slew            48.0 ps         53.0 ps         59.8 ps         52.8 ps
ports off the rule          458             0               0               0
SLVT share                  15.6%           n/a             n/a             13.7%
cell area                   n/a             54,419 um2      54,107 um2      54,302 um2
==========================  ==============  ==============  ==============  ==============

The port buffers alone cost 10 ps of setup on the final layout, where the
worst path now runs from a port to the enable of
``g_read_port[6].u_port.u_clock_gate.u_icg``. The 70 um tree more than wins
it back.

Commands: ``make final THREADS=8`` for each run (the tree on), then
``scripts/check_clock_tree.tcl`` and ``scripts/check_flow.tcl`` with
``MODE=func`` and ``CORNER=slow`` or ``fast`` on copies of ``4_cts.odb``,
``5_1_grt.odb`` and ``6_final.odb``, with the settings that
``make check-clock-tree`` and ``make check-flow`` give them. The start column
is the committed run's ``build/flow/checks``.

Sign-off
--------

``signoff run signoff/valencia_pfa.toml --only electrical,slack -j 1 --out
build/signoff/final`` on the 70 um layout. In functional mode at the slow
corner every one of the 2,948 port records meets a buffer and nothing else,
and no output misses. The typical and fast corners pass setup and hold in
this mode:

======================================  ====================  ====================
Item (func, slow corner)                earlier layout        70 um layout
======================================  ====================  ====================
output setup, worst                     -50.2 ps              +25.5 ps
outputs that miss                       28 of 1,238           0 of 1,238
``pl_rd_rsp_data[479]``                 -50.2 ps              +116.3 ps
setup, worst (RTL paths)                n/a                   -42.8 ps
hold, worst                             n/a                   +28.9 ps
hold, worst at the fast corner          n/a                   +11.7 ps
======================================  ====================  ====================

The earlier layout was built from an older RTL, so its column and ours do not
share a netlist.

The run took 63 minutes. Electrical passed (13 of 13 items). Slack passed 35
of 37: setup in functional mode at the slow corner misses by 42.8 ps on 438
RTL paths (``pl_rd_req_wave[43]`` to
``g_read_port[7].u_port.entry_generation[2]``), which the pending list already
names, and the pending hold row now matches nothing, since hold passes in
every mode and corner. The shift mode passes setup and hold at all three
corners.

Not checked
-----------

``make ci`` was not run on these changes. The flow's stages from the tree on
took under six minutes, as before.
