Valencia-PFA integration notes
==============================

Valencia-PFA is delivered as one hard block per shader core, routed on
ASAP7's seven-metal stack (M1 to M7) and closed at a ``core_clk`` period of
0.869 ns. The GPU holds 48 shader cores with one block each. The block has
no shape, via or pin above M7, and its abstract blocks M1 to M7 over the
whole outline, so the parent routes around it. The ports and registers are described in the Valencia-PFA
interface, and the design behind them in the Valencia-PFA specification.

Hand-off views
--------------

``make handoff`` builds every view from the last routed database and writes
them to ``build/handoff/``. None of them is kept in the repository.

==========================  ===============================  ==========================================
View                        File                             Contents
==========================  ===============================  ==========================================
layout                      ``valencia_pfa.gds``             merged with the cells and macros, M1 to M7
abstract                    ``valencia_pfa.lef``             outline, pins, obstructions on M1 to M7
timing model, slow          ``valencia_pfa_slow.lib``        SS, 0.63 V, 100 C, functional mode
timing model, fast          ``valencia_pfa_fast.lib``        FF corner, for hold
netlist                     ``valencia_pfa.v``               routed, with scan chains stitched
parasitics                  ``valencia_pfa_slow.spef``,      extracted from the routed block
                            ``valencia_pfa_fast.spef``
constraints                 ``valencia_pfa_func.sdc``,       the block's own constraints by mode
                            ``valencia_pfa_shift.sdc``
==========================  ===============================  ==========================================

The timing models are made from the routed block with its own parasitics at
each corner. They rest on the SRAMs' typical-only views, with the SRAMs
derated by 10%, so their figures are estimates.

Pins
----

Each interface has one edge, and the pins of an edge are spread evenly along
it in the order below. Bit 0 of a bus comes first, and multi-port buses are
packed as in the interface (port ``p`` in bits ``p*W +: W``).

=====  =====  ============================  ==================================================
Edge   Layer  Span                          Order
=====  =====  ============================  ==================================================
West   M4     whole edge, 2 um margins      from the north end, port 0 to port 7, each port as
                                            ``pl_rd_req_valid``, ``_ready``, ``_wave``,
                                            ``_offset``, ``_tag``, ``pl_rd_rsp_valid``,
                                            ``_ready``, ``_error``, ``_tag``, ``_data``, then
                                            ``pl_wr_valid``, ``_ready``, ``_wave``,
                                            ``_offset``, ``_tag``, ``_data``
North  M5     whole edge, 2 um margins      from the west end, ``l1_req_valid``, ``_ready``,
                                            ``_write``, ``l1_rsp_valid``, ``_ready``,
                                            ``_error``, ``l1_req_addr``, then each bit of
                                            ``l1_req_data`` beside the same bit of
                                            ``l1_rsp_data``
South  M5     west end to 42 um from the    from the west end, ``req_valid``, ``req_ready``,
              east corner                   ``req_data``, ``core_rst_n``, ``hit_valid``,
                                            ``hit_ready``, ``hit_wave``, ``hit_lane``,
                                            ``hit_data``
East   M4     42 um above the south-east    from the north end, the AXI4-Lite channels in the
              corner to the north end       order AW, W, B, AR, R, then ``axi_clk_en``,
                                            ``axi_rst_n``, ``core_clk``, ``scan_en``, then
                                            each ``scan_in`` bit beside its ``scan_out`` bit
=====  =====  ============================  ==================================================

The 40 x 40 um corner at the south-east is kept free for the core's process
monitor and thermal sensor. The block has no cell, macro or wire on M1 to M4
there, and no pin within 40 um of that corner.

The port budgets below are the delays outside the block, measured from the
clock at the block's registers. The parent's logic and wires outside the block must fit in them.

=============================================  ===============  ========================
Ports                                          Delay outside    Reason
=============================================  ===============  ========================
``pl_*`` (West)                                350 ps           the register file abuts
``l1_*`` (North)                               470 ps           the L1 across a channel
``req_*``, ``hit_*``, ``core_rst_n`` (South)   390 ps
``s_axi_*``, ``axi_rst_n`` (East)              869 ps           50% of ``axi_clk``
``axi_clk_en``, ``scan_*`` (East)              434 ps           50% of ``core_clk``
=============================================  ===============  ========================

Clocks
------

``core_clk`` is the only clock pin. The parent's clock tree drives it at a
period of 0.869 ns in functional mode and 10 ns in scan shift.

The AXI4-Lite port runs on ``axi_clk``, which the block makes with a clock
gate on ``core_clk``. The clock controller drives ``axi_clk_en`` high in the
``core_clk`` cycle before each rising edge of the AXI master's clock, and
low in the others. At 575 MHz ``axi_clk_en`` therefore alternates, and
``axi_clk`` rises on every second ``core_clk`` edge together with the
master's clock. ``axi_clk_en`` is sampled like any other input on the rising
edge of ``core_clk``, with half the period as its budget. An enable that is
high in the same cycle as the master's rising edge puts ``axi_clk`` one
``core_clk`` period late, so the master and the slave no longer share an
edge.

Resets
------

Both resets are synchronous, active low and re-timed through two register
stages inside the block. They can be asserted and released independently.

==============  ==============================================================================
Reset           Minimum length
==============  ==============================================================================
``core_rst_n``  4 ``core_clk`` cycles, and until the L1 has discarded every fill read that the
                block sent before the reset. ``core_clk`` must run throughout.
``axi_rst_n``   4 ``axi_clk`` edges (8 ``core_clk`` cycles at 575 MHz), with ``axi_clk_en``
                toggling throughout. The AXI master must be reset with it.
==============  ==============================================================================

During ``core_rst_n`` every ready of the block is low, ``l1_req_valid`` falls
even if the L1 has not taken the request, and the AXI slave holds its
address and write channels. ``axi_rst_n`` alone leaves the core, its
configuration and its counters running.

The L1
------

The spill/fill link assumes an L1 that:

* returns read data on ``l1_rsp_*`` in the order of the reads,
* returns, for each read, the data of the last write to that line that it
  accepted before the read,
* discards every read that it has accepted and not answered before
  ``core_rst_n`` is released, since the link carries no tag and the block
  would take a late answer as the answer to its next read,
* is not offered data while ``l1_rsp_ready`` is low, which is the case
  whenever the block has no read outstanding.

Software must give each wave an L1 area of at least 0x84000 bytes
(``SPILL_STRIDE``), and must not move the area while anything is spilled.

Power
-----

The parent feeds VDD and VSS at M7 feed points, one array for each rail on a
30 um pitch, the VSS array offset by 15 um in both directions from the VDD
array, and connects to the block's M7 straps there. Inside the block the grid
runs on M6 (horizontal) and M7 (vertical) and takes at most 20% of each
layer's tracks. The block's static IR drop is at most 3% of the supply per
rail from the feed points inward, measured at the typical corner. The
parent's own drop to the feed points is separate and adds to it.

The power figures behind that limit assume 1.5 mW per ``fakeram_256x64`` and
2.5 mW per ``fakeram7_128x64`` and ``fakeram7_64x256`` at the workload's
access rate, 68 mW for the 40 macros. They are estimates, as is the
block's estimate of about 7 mV of mesh drop.

Seven-metal set-up
------------------

The high-volume SKU drops M8 and M9. A set-up script builds a run-time copy
of the kit's ASAP7 platform in ``build/kit/asap7`` with M8, M9, V7, V8 and the
layers above them (V9, Pad) removed from the technology LEF, the routing
track definitions, the RC settings and the platform's grid files. It changes
nothing else. ``make kit`` runs it, and every flow step and the sign-off read
that copy. The parent builds its own copy the same way, so that both agree
on the layers. Own checks prove that the copies differ from the kit only by
removals and that the GDS holds no shape, via or pin above M7.

Scan
----

The block has 32 scan chains of about 700 flip-flops each, from
``scan_in[c]`` to ``scan_out[c]``. With ``scan_en`` high every register
shifts on ``core_clk``, at up to 100 MHz. Each chain inverts, because the
scan flip-flop has only an inverted output, so a pattern comes out inverted
when the chain has an odd length. The chain lengths are reported with each
routed run. The SRAMs are not scanned.

Estimates
---------

These figures rest on models that are not final and must be read as
estimates until a measured figure replaces them:

* SRAM timing, from typical-only Liberty views, in every timing figure that
  involves a macro,
* SRAM power (the per-macro figures above) and the static IR drop built on
  it,
* the outline, which is set at the first synthesis and frozen at RTL
  freeze, and every area given before then.
