Timing correlation of the repair, the flow check and sign-off
=============================================================

On release 1.1's layout, the repair after routing read +11.6 ps of worst
setup slack (func, slow corner), the flow check +8.5 ps and sign-off +7.2 ps.
We timed the same endpoints in all three, found where each difference comes
from, and moved the two sessions of ours to sign-off's order of reading.
``make timing-correlation`` makes the table again for the next layout.

How the table is made
---------------------

The endpoints are sign-off's 20 worst setup endpoints of func at the slow
corner, and the worst endpoint of each port group: west ``pl_*``, north
``l1_*``, south ``req_*`` and ``hit_*``, east ``s_axi_*``. An input group's
row is the worst endpoint whose path starts at one of its ports, and an
output group's row is its worst port. Sign-off's column comes from the
timing facts of its own run (``timing/func/SS/sta.tsv``), here run 23's.
The repair's column comes from ``scripts/timing_correlation.tcl``, which
loads the layout as the flow loads it for the repair (both corners, the
saved stage constraints, the estimate wires) and then sources the repair's
own timing set-up, ``flow/routed_timing.tcl``. The flow check's column comes
from ``scripts/check_flow.tcl`` itself, at the slow corner.

Every figure below is on release 1.1's final layout (run 22's build,
``6_final.odb``) in worktree ``corr`` at commit ``f093431``, against run
23's sign-off facts. On the unchanged flow the repair's session read
+11.7 ps, against +11.6 ps in the flow's own log, and the flow check +8.5 ps.

Where the differences come from
-------------------------------

We changed one thing at a time in a copy of each session, and compared the
endpoints with sign-off.

=====================================  ===========================================================
Change, one at a time                  Effect on the table
=====================================  ===========================================================
Sign-off's SS.spef in the flow check   register and SRAM endpoints within 0.3 ps of sign-off, apart
                                       from two paths from ``l1_req_ready`` at -2.2 and -3.7 ps
                                       (they were -8.0 to +12.5 ps with the router's extraction)
Slow corner alone in the repair        the repair's column equals the flow check's in every row
Wires read before the constraints      flow check: input paths +1.3 to +1.4 ps. Repair with both
                                       corners: input paths -5.1 ps, north and south outputs
                                       -16.2 ps, west output +9.6 ps
Sign-off's SEQ Liberty                 no change (its clock gate arcs have no ``when``)
Sign-off's cut resistances             no change
Sign-off's extraction options          no change
On-chip variation set explicitly       no change, it is the router's default
Free ``scan_en``, saved stage SDC      no change at these endpoints
=====================================  ===========================================================

The parasitics are the largest difference inside the block. The router's
extraction gives the hit writer's queue registers about 12 ps less delay
than sign-off's, and several port, arena and port-logic paths 4 to 8 ps more.
From ``hit_data[77]`` to ``u_hit_writer.queue_data[77]``, for example, the
data path took 11.3 ps less and the capture clock came 4.6 ps later. No
setting of the router's extraction that we tried moved it.

Loading both corners changes which register the port budgets count from.
The constraints take the register nearest the mean clock arrival as the
reference of every port delay, and with two corners loaded the nearest
register is chosen over both. In the repair's session that moved every path
from an input port by 3.2 ps against the flow check, and the outputs by
+12.3 ps (north and south) and -21.7 ps (west). Register to
register paths did not move.

Before this change both sessions read the constraints before the routed
wires, so that reference register was chosen on a clock tree without wires.
Sign-off reads its SPEF first. Both sessions now read the wires, then the
constraints, then the wires again (``flow/routed_timing.tcl``,
``scripts/check_flow.tcl``). The repair also reads the constraints again
after its own routing, as sign-off would on the final wires.

Every output port is timed about 40 ps worse by the router's timer than by
sign-off at the slow corner. The router takes the reference register's
early clock arrival for the output's required time, and sign-off its late
arrival. At ``l1_req_addr[19]`` with sign-off's SPEF in both, the router
put the capture edge at 1,223.5 ps and sign-off at 1,277.2 ps, with equal
data arrival. This is the timer's behaviour, not a setting, so the flow
over-repairs outputs by about that much. Hold at the outputs was not
compared.

The east inputs (``s_axi_*`` on ``axi_clk``) stay 30 ps worse in our
sessions than in sign-off with sign-off's SPEF read, and 58 to 60 ps worse
with the router's extraction. At ``s_axi_wdata[27]``, sign-off credits
31.9 ps of clock reconvergence pessimism between the reference register and
the capture register, whose clocks share the AXI clock gate and its tree,
and the router's timer credits none. This too is the timer's behaviour. Uncertainty, the
SRAM derates and the port drivers and loads come from the same constraints
in all three sessions, and the SRAM and input rows agree with sign-off
within 0.7 ps once sign-off's SPEF is read, apart from the two paths from
``l1_req_ready``, so none of them adds a difference that we could see.

Table before and after
----------------------

Setup slack in ps. The first two columns are the unchanged flow, the next
two the flow with the new order of reading.

=========  ===================================================  ======  ======  ======  ======  ========
Row        Endpoint                                             Repair  Check   Repair  Check   Sign-off
=========  ===================================================  ======  ======  ======  ======  ========
worst 1    ``u_spill_fill.link_reads[4]/D``                     +11.7   +8.5    +6.6    +9.8    +7.2
worst 2    ``u_spill_fill.response_ready/D``                    +15.6   +12.4   +10.5   +13.7   +12.9
worst 3    ``u_spill_fill.link_reads[3]/D``                     +18.7   +15.5   +13.6   +16.8   +15.1
worst 4    ``u_hit_writer.queue_generation[2]/D``               +15.8   +12.5   +10.7   +13.9   +17.1
worst 5    ``u_hit_writer.queue_generation[5]/D``               +15.7   +12.5   +10.6   +13.8   +17.2
worst 6    ``u_hit_writer.queue_generation[1]/D``               +15.9   +12.6   +10.8   +14.0   +17.3
worst 7    ``u_spill_fill.link_reads[2]/D``                     +18.4   +15.2   +13.3   +16.5   +18.2
worst 8    ``g_read_port[3].u_port.outstanding[2]/D``           +17.5   +14.3   +12.4   +15.6   +18.3
worst 9    ``u_spill_fill.spill_accepts_left[0]/D``             +24.0   +20.8   +18.9   +22.1   +19.8
worst 10   ``u_spill_fill.g_stage[3].u_sram.u_ram/wd_in[107]``  +23.1   +19.9   +18.0   +21.2   +20.0
worst 11   ``u_spill_fill.g_stage[2].u_sram.u_ram/wd_in[59]``   +19.1   +15.9   +14.0   +17.2   +20.2
worst 12   ``u_hit_writer.queue_data[205]/D``                   +36.0   +32.8   +30.9   +34.1   +20.5
worst 13   ``u_spill_fill.response_low[54]/D``                  +17.3   +14.0   +12.2   +15.4   +21.1
worst 14   ``u_frame_copy.write_first[7]/D``                    +22.1   +18.8   +17.0   +20.2   +21.2
worst 15   ``u_spill_fill.spill_accepts_left[2]/D``             +21.4   +18.2   +16.3   +19.5   +21.3
worst 16   ``u_arena.g_bank[11].u_bank.bank_data[30]/D``        +15.3   +15.3   +15.3   +15.3   +21.6
worst 17   ``u_hit_writer.queue_data[77]/D``                    +37.7   +34.4   +32.6   +35.8   +21.9
worst 18   ``g_read_port[7].u_port.offer_row[3]/D``             +15.0   +15.0   +15.0   +15.0   +23.0
worst 19   ``g_write_port[3].u_port.offer_error/D``             +16.9   +16.9   +16.9   +16.9   +23.1
worst 20   ``g_read_port[7].u_port.offer_row[2]/D``             +15.3   +15.3   +15.3   +15.3   +23.1
west in    ``g_read_port[3].u_port.outstanding[2]/D``           +17.5   +14.3   +12.4   +15.6   +18.3
west out   ``pl_rd_rsp_data[450]``                              +30.7   +52.5   +40.3   +59.6   +65.1
north in   ``u_spill_fill.link_reads[4]/D``                     +11.7   +8.5    +6.6    +9.8    +7.2
north out  ``l1_req_addr[19]``                                  +24.4   +12.0   +8.2    +11.3   +36.2
south in   ``u_hit_writer.queue_generation[2]/D``               +15.8   +12.5   +10.7   +13.9   +17.1
south out  ``req_ready``                                        +204.0  +191.7  +187.9  +191.0  +235.0
east in    ``u_axi_regs.write_data[27]/D``                      +144.0  +144.0  +142.1  +142.3  +202.2
east out   ``s_axi_rdata[26]``                                  +241.4  +241.4  +242.8  +242.6  +261.2
=========  ===================================================  ======  ======  ======  ======  ========

=====================================  ====================  ====================
Difference against sign-off            before                after
=====================================  ====================  ====================
repair, over the 28 rows               -58.2 to +15.8 ps,    -60.2 to +10.7 ps,
                                       mean -5.0             mean -9.3
flow check, over the 28 rows           -58.2 to +12.5 ps,    -59.9 to +13.9 ps,
                                       mean -7.3             mean -6.2
repair, sign-off's 300 worst ends      n/a                   -28.0 to +10.7 ps,
                                                             mean -7.8
flow check, sign-off's 300 worst ends  n/a                   -24.9 to +13.9 ps,
                                                             mean -5.9
=====================================  ====================  ====================

Aim of the repair
-----------------

With the new order the repair's timing is optimistic against sign-off at
only a few endpoints. Over sign-off's 300 worst setup endpoints, three read
more than 5 ps better in the repair than in sign-off, and the worst of them
10.7 ps (``u_hit_writer.queue_data[77]``), which comes from the extraction.
The aim (``ROUTE_SETUP_MARGIN``) is now 12 ps, so that an endpoint that the
repair leaves at its aim still meets sign-off with that difference.

Not done
--------

The repair stage alone ran again with the new order and aim, on release
1.1's routed layout (``5_2_route.odb``) in this worktree's build folder::

    route_eco: routed: worst setup slack -7.0 ps, worst hold slack 2.9 ps, 11 clock nets over 55 ps
    route_eco: setup repaired: worst setup slack 8.2 ps, worst hold slack 2.9 ps, 0 clock nets over 55 ps
    route_eco: 742 cells resized, 21 on another Vt only, 957 cells added
    route_eco: repaired: worst setup slack 6.6 ps, worst hold slack 12.3 ps, 1 clock nets over 55 ps

The flow check read +9.1 ps on that stage. The sizing could not bring the
ends from ``l1_req_ready`` up to the aim, as with the aim of 15 ps before.
The later stages and sign-off were not run on it, so the effect of the
change on sign-off's slack is not measured. The aim rests on one
layout, and the extraction difference belongs to each net, so the next
layout can show other endpoints. ``make timing-correlation`` on it will
show them. The repair still times setup with both corners loaded, because
it repairs hold in the same session. The pessimism at the outputs and the
east inputs stays in the flow, which repairs those paths further than
sign-off needs.

On the release 1.2 layout
-------------------------

``make timing-correlation`` ran again on layout C of run 27 (commit
``3721939``, the release 1.2 layout), against sign-off's slack check of
the same layout. The repair's session now reads every end 1.4 to 1.5 ps
below the flow check, where the two were 3.2 ps apart before, and the
spread against sign-off stays inside the aim::

    worst 1     u_hit_writer.queue_generation[2]$_DFFE_PP_/D         +8.2      +9.7      +11.9     -3.7      -2.2
    worst 4     g_read_port[7].u_port.response_data[31]$_DFFE_PP_/D  +22.5     +24.0     +16.8     +5.7      +7.2
    north out   l1_req_data[36]                                      +90.8     +92.7     +135.5    -44.7     -42.8
    repair - sign-off: -59.8 to +5.7 ps, mean -8.6 ps
    flow check - sign-off: -59.6 to +7.2 ps, mean -6.3 ps

The most optimistic end of the repair is 5.7 ps above sign-off, within the
aim of 12 ps; the read port's response registers, whose enable comes from
``pl_rd_rsp_ready``, are the ends where the router's extraction reads less
delay than sign-off's on this layout.
