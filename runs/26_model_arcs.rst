Timing model arcs through full adders
=====================================

On release 1.1's layout the hand-off models were optimistic against the flat
block at three ports (run 24 record). We traced the cause at each of them, on
the same layout (run 23's DEF) and its extracted wires, with the flat
comparison's own session (``scripts/compare_model.tcl``, flat view).

The flat worst path of ``pl_rd_rsp_ready[2]`` (rising, setup, slow corner)
runs through two full adders of the read port's credit count::

    pl_rd_rsp_ready[2] (in)                                  727.3
    input1401/Y (BUFx6f_ASAP7_75t_SL)                        745.7
    _158449_/Y (NAND2x1_ASAP7_75t_SL)                        779.9
    _174496_/CON (FAx1_ASAP7_75t_L)                          818.1
    _174497_/Y (INVx1_ASAP7_75t_SL)                          833.4
    _174499_/CON (FAx1_ASAP7_75t_L)                          875.3
    _174499_/SN (FAx1_ASAP7_75t_L)                           897.4
    ...
    g_read_port[2].u_port.credit$_DFF_P_/D                   1082.8   slack 93.3 ps

The kit's Liberty gives ``FAx1`` the usual arcs from A, B and CI to both
outputs, and in addition arcs from CON to SN (``related_pin : "CON"`` on
pin SN, negative unate, one for each state of the inputs), since the cell
forms its sum from its inverted carry. Among the kit's cells only ``FAx1``
and ``HAxp5`` have an arc that starts at an output; ``HAxp5`` is barred from
synthesis already. The model for ``pl_rd_rsp_ready[2]`` gives a rising setup
of 6.16 ps to 27.33 ps over its table, which puts the port's slack at
109.6 ps, against 93.3 ps flat.

With ``set_disable_timing -from CON -to SN`` on the full adder of each flat
worst path, the flat block's slack (ps) then equals the model's, apart from
0.1 and 0.6 ps of pessimism in the model's hold at ``pl_wr_valid[3]``:

===================  =======  ========  ===========  ==========  ======
Port, check, edge    Corner   Flat      Arc off      Model       Cells
===================  =======  ========  ===========  ==========  ======
pl_rd_rsp_ready[2]   slow     93.3      109.6        109.6       1
setup rising         typical  209.9     220.4        220.4       1
\                    fast     273.5     281.4        281.4       1
pl_rd_rsp_ready[1]   slow     91.5      95.4         95.4        1
setup rising
pl_wr_valid[3]       typical  94.9      97.8         97.7        2
hold rising          fast     67.2      70.0         69.4        2
===================  =======  ========  ===========  ==========  ======

So the router's model writer leaves out paths that pass an arc from one
output of a cell to another. Its options (scene, corner, library and cell
name) have none that keeps them. Timed again with
that arc disabled in all 504 full adders, 20 port edges of the flat block
moved (by 0.2 to 16.3 ps), every one of them on ``pl_rd_rsp_ready``,
``pl_rd_req_valid`` or ``pl_wr_valid``, the pins that enter the ports'
counts.

The fix
-------

The read port's outstanding count, credit and response queue count, and
both ports' request queue count, now find their next value for each value of
the late pin from registers, and the pin selects (commit ``30b9c4e``, design
review row 23). ``make port-equiv`` proves both units equal to release 1.1's
in every state, and fails on two hand-made faults; the bench passes 12 of 12.
That alone was not enough: synthesis still used a full adder as a
three-input XOR for bit 0 of the request queue count behind 14 of the 16
request valid pins. The full adder is now barred from synthesis and from the
flow's repairs, so no arc between two outputs is left in the netlist.
Synthesis then gives 138,737 cells, 715 more than with the adder, and the
release layout with it meets setup by 11.9 ps at sign-off (run 28).

On the release 1.2 layout (layout C of run 27, commit ``3721939``, whose DEF
equals that of sign-off run 28), ``make handoff`` and ``make handoff-figures``
pass, and the models agree with the flat block at every port and edge:

=======  ===========  ================================================
Corner   Ports timed  Model minus flat slack, by port and edge
=======  ===========  ================================================
slow     2,946        +0.5 ps (``scan_out[1]``) to -1.3 ps
typical  2,946        +0.1 ps to -0.7 ps
fast     2,946        +0.1 ps to -0.7 ps
=======  ===========  ================================================

The figures by port group are in the integration notes.
