Valencia-PFA integration notes
==============================

Valencia-PFA is delivered as one hard block per shader core, routed flat on
ASAP7's seven-metal stack (M1 to M7) and closed at a ``core_clk`` period of
0.869 ns. The GPU holds 48 shader cores with one block each. The block has no
shape, via or pin above M7. Its abstract blocks M1 to M7 over the whole
outline, except M1 to M4 over the south-east keep-out, so the parent routes
around it. What the ports and registers do is given in the Valencia-PFA
interface, and the design behind them in the Valencia-PFA specification.

Every figure in these notes comes from the make target named beside it, run
on the release 1.5 layout (commit 296e17d, the layout of sign-off run 34,
whose DEF a clean clone of that commit rebuilt exactly). The exceptions are
the port slacks, the feed-point currents and the IR drop, which come from
sign-off run 34 itself, as noted beside them. ``make handoff``, ``make handoff-check``,
``make handoff-figures`` and ``make handoff-check-selftest`` were last run on
that layout, and every check in them passes. ``make handoff`` followed by
``make handoff-figures`` reruns all of them on a new final layout.

Hand-off views
--------------

``make handoff`` builds every view from the final layout into
``build/handoff/``, and ``make handoff-check`` reads them back. None of them is
kept in the repository.

==========================  ==================================  ==============================================
View                        File                                Contents
==========================  ==================================  ==============================================
layout                      ``valencia_pfa.gds``                the final GDS, cells and macros merged, M1 to M7
abstract                    ``valencia_pfa.lef``                outline, signal pins, supply pins at the feed
                                                                points, obstructions
timing models               ``valencia_pfa_slow.lib``,          one Liberty cell for each corner
                            ``valencia_pfa_typical.lib``,
                            ``valencia_pfa_fast.lib``
pin order                   ``valencia_pfa_pins.txt``           every signal port by edge, in order, with its
                                                                layer, centre and distance from its planned slot
netlist                     ``valencia_pfa.v``                  routed, scan chains stitched, without fill,
                                                                tap and decap cells
netlist, physical           ``valencia_pfa_physical.v``         the same with every physical-only cell
parasitics                  ``valencia_pfa_slow.spef``,         extracted from the final layout at each corner
                            ``valencia_pfa_typical.spef``,
                            ``valencia_pfa_fast.spef``
constraints                 ``valencia_pfa_func.sdc``,          the block's constraints for each mode, with the
                            ``valencia_pfa_shift.sdc``          reference pins of this layout written out
seven-metal set-up          ``kit/seven_metal_setup.sh``        builds and checks the seven-metal platform copy
==========================  ==================================  ==============================================

The timing models, the parasitics and the abstract are written by the router
from the final database, one corner to a session (``flow/handoff.tcl``).
With several corners loaded in one session, the fast model took the slow
corner's clock-to-output. The models are written from the functional
constraints without their ``set_driving_cell`` lines, because the router
would otherwise count the driver of ``core_clk`` into every arc.

The abstract starts from the router's abstract, and ``flow/abstract_lef.py``
then redraws two parts of it. The obstructions cover M1 to M7 over the
whole block, leaving M1 to M4 open over the keep-out. The supply pins are
placed at the parent's M7 feed points (see Power below), as squares of the
M7 strap width (0.288 um), and each point is checked to lie on a strap of its
own net.

``make handoff-check`` compares the port names and counts of the abstract,
the three models, both netlists and the pin order, and checks that neither
the abstract nor the GDS holds a layer above M7 and that the GDS has no M1 to
M4 shape inside the keep-out. ``make handoff-check-selftest`` shows that it
fails on the abstract with ``scan_out[7]`` taken out, and that the pin order
and model comparisons below fail on a swapped pin pair and on a model made
5 ps optimistic at one port.

=========================================  ==========================================================
Check (``make handoff-check``)             Result
=========================================  ==========================================================
ports in each view                         2,948 in the abstract, the three models, both netlists and
                                           the pin order
supply pins                                VDD at 99 and VSS at 108 feed points, on M7
layers above M7                            none in the abstract or the GDS
keep-out, M1 to M4                         no obstruction and no GDS shape
=========================================  ==========================================================

Outline and pins
----------------

The die of the landed layout is 260.874 x 338.580 um (the ``SIZE`` of the
abstract, ``make handoff``), which is the frozen outline in the Valencia-PFA
specification.

Each interface has one edge. The pins of an edge are spread evenly along it
in the order below, with bit 0 of a bus first. Multi-port buses are packed as
in the interface, port ``p`` in bits ``p*W +: W``. The pin order file lists
the west and east edges from the north end and the north and south edges from
the west end. ``scripts/pin_order.py`` writes it from the final DEF during
``make handoff`` and fails if any pin leaves the plan of
``flow/floorplan.tcl``. On the landed layout every pin is in its planned order
and layer, at most 0.024 um from its planned slot.

=====  =====  =====  ===========================  ===============================================
Edge   Layer  Pins   Span                         Order
=====  =====  =====  ===========================  ===============================================
West   M4     1,496  2 um from each corner,       from the north end, port 0 to port 7, each port
                     0.224 um apart               as ``pl_rd_req_valid``, ``_ready``, ``_wave``,
                                                  ``_offset``, ``_tag``, ``pl_rd_rsp_valid``,
                                                  ``_ready``, ``_error``, ``_tag``, ``_data``,
                                                  then ``pl_wr_valid``, ``_ready``, ``_wave``,
                                                  ``_offset``, ``_tag``, ``_data``
North  M5     1,070  2 um from each corner,       from the west end, ``l1_req_valid``,
                     0.240 um apart               ``l1_req_ready``, ``l1_req_write``,
                                                  ``l1_rsp_valid``, ``l1_rsp_ready``,
                                                  ``l1_rsp_error``, ``l1_req_addr``, then each bit
                                                  of ``l1_req_data`` beside the same bit of
                                                  ``l1_rsp_data``
East   M4     174    42 um from the south-east    from the north end, the AXI4-Lite channels AW,
                     corner to 2 um from the      W, B, AR, R, then ``axi_clk_en``,
                     north-east one, 1.693 um     ``axi_rst_n``, ``core_clk``, ``scan_en``, then
                     apart                        each ``scan_in`` bit beside its ``scan_out`` bit
South  M5     208    2 um from the south-west     from the west end, ``req_valid``,
                     corner to 42 um from the     ``req_ready``, ``req_data``, ``core_rst_n``,
                     south-east one, 1.043 um     ``hit_valid``, ``hit_ready``, ``hit_wave``,
                     apart                        ``hit_lane``, ``hit_data``
=====  =====  =====  ===========================  ===============================================

For example, ``pl_rd_req_valid[0]`` is the northmost west pin (y =
336.492 um) and ``scan_out[31]`` the southmost east pin (y = 42.828 um).

Port budgets
~~~~~~~~~~~~

The budgets below are the delays outside the block, counted from the mean
clock arrival at the block's registers. The parent's logic and wires outside
the block must fit in them.

=============================================  ===============  ==============================
Ports                                          Delay outside    Reason
=============================================  ===============  ==============================
``pl_*`` (west)                                350 ps           the register file abuts
``l1_*`` (north)                               470 ps           the L1 across a channel
``req_*``, ``hit_*``, ``core_rst_n`` (south)   390 ps
``s_axi_*``, ``axi_rst_n`` (east)              869 ps           half a period of ``axi_clk``
``axi_clk_en``, ``scan_*`` (east)              434.5 ps         half a period of ``core_clk``
=============================================  ===============  ==============================

The launch register of an output is fixed beside its pin before placement,
which holds for 1,193 of the 1,206 functional outputs (``scan_out`` aside).
The other 13 registers have more than two other loads and are left to the
placer. On the release 1.5 layout every input and output meets its budget at
the slow corner, with the worst slack of each edge below (sign-off's timing
in func mode in run 34, by ``make boundary-report``).

=====================================  =============  ==============
Edge                                   Inputs         Outputs
=====================================  =============  ==============
West (``pl_*``)                        +7.2 ps        +185.7 ps
North (``l1_*``)                       +5.6 ps        +116.2 ps
South (``req_*``, ``hit_*``)           +12.9 ps       +245.0 ps
East (``s_axi_*``)                     +118.2 ps      +541.0 ps
=====================================  =============  ==============

Keep-out
~~~~~~~~

The 40 x 40 um corner at the south-east holds the core's process monitor and
thermal sensor. The block has no cell, macro or wire on M1 to M4 there, and
no pin within 40 um of that corner (``make handoff-check`` reads the GDS for
it). The block's M5 to M7 wires and straps do cross it, so the sensor must be
reached on M4 or below.

Clocks
------

``core_clk`` is the only clock pin. The parent's tree drives it at 0.869 ns
in functional mode and 10 ns in scan shift. Inside, the block's own tree
reaches 24,521 sinks through 49 clock gates.

The insertion delay and skew below come from ``make handoff-clock``, which runs
the project's clock tree check on the final layout in functional mode at each
corner. They are the late rising arrivals, with the block's 5% derates and a
BUFx2 driving ``core_clk``. The parent should balance its tree to the register
mean. The models carry the tree's latency as clock tree path arcs, looked up
at the input slew of ``core_clk``, and a timer that reads them takes the
latency for its own clock driver with none set by hand. At 0 ps slew these
arcs lie below the arrivals in the table, which include the BUFx2 driver.

=======  ==========================  ========  ========================  ============  ====================
Corner   Registers, first to last    Mean      Register skew             Macros        Model clock tree
                                                                                       path, at 0 ps slew
=======  ==========================  ========  ========================  ============  ====================
slow     437.0 to 488.7 ps           452.8 ps  51.7 ps                   322.5 to      290.6 to 458.3 ps
                                                                         441.1 ps
typical  329.0 to 375.6 ps           348.6 ps  46.6 ps                   249.2 to      225.7 to 352.7 ps
                                                                         339.7 ps
fast     269.3 to 314.0 ps           292.0 ps  44.8 ps                   209.7 to      190.6 to 295.4 ps
                                                                         283.9 ps
=======  ==========================  ========  ========================  ============  ====================

The macros are clocked ahead of the registers on purpose, to give the SRAM
reads time. At the slow corner their mean arrival is 344.5 ps, against
452.8 ps for the registers. The check passes at every corner. The worst clock
slew is 52.2 ps at the slow corner (``clkbuf_leaf_0__027850_/A``), against
the 60 ps limit, 43.7 ps at typical and 40.8 ps at fast.
The repair after routing clocks 41 registers later on purpose, behind one or
two buffers on their leaf, because their data comes late while their
outputs have time to spare. Of these, 21 are port registers, among them four
of the hit writer's generation queue (``u_hit_writer.queue_generation``)
behind ``hit_wave``. A port register takes such a buffer only while its clock
arrives at most 10 ps after the port registers' mean at the slow corner, so
that it stays within sign-off's port-skew limit of 43.45 ps. In the flow's
timing the farthest port register (``u_frame_copy.write_first[3]``) stands
35.6 ps after that mean at the slow corner, and sign-off run 34 passed the
rule at every corner. The timing models carry each register's own clock
arrival, so the models and the flat block agree at these ports too (``make
handoff-compare``).

The AXI4-Lite port runs on ``axi_clk``, which the block makes with a clock
gate on ``core_clk``. The clock controller drives ``axi_clk_en`` high in the
``core_clk`` cycle before each rising edge of the AXI master's clock, and low
in the others. At 575 MHz ``axi_clk_en`` therefore alternates, and
``axi_clk`` rises on every second ``core_clk`` edge together with the
master's clock. ``axi_clk_en`` is sampled on the rising edge of ``core_clk``
with half the period as its budget. An enable that is high in the same cycle
as the master's rising edge puts ``axi_clk`` one ``core_clk`` period late, so
the master and the slave no longer share an edge.

Timing models
-------------

Each model is one Liberty cell with setup and hold checks on every input,
clock-to-output arcs on every output, all against ``core_clk``, and the clock
tree path arcs of ``core_clk``. The parent must propagate its clock into the
model and apply its own 5% cell derate to the model instance, because the
clock-to-output arcs are written without the block's derates while the checks
on the inputs include them. The AXI ports are checked against ``core_clk``
too, so the parent times them with a clock of ``axi_clk``'s period and duty
cycle (1.738 ns, high for 0.4345 ns) defined on the ``core_clk`` pin, with
false paths to and from ``core_clk``. ``scan_en`` has no arc, because the
functional constraints hold it at 0.

``make handoff-compare`` times each port of the flat block, with its
extracted wires, and each port of the model in a wrapper, at the port budgets
above and at each corner, and compares the worst setup and hold slack port
by port and for each edge at the port, rising and falling apart, since the
parent times each edge against its own arc (``scripts/compare_model.tcl`` and
``scripts/compare_model.py``). The check fails where a model is more than
2 ps more optimistic than the flat block, a margin kept for the interpolation
of the model's tables, and lists every port where it is more than 10 ps more
pessimistic. The ``core_clk`` and ``scan_en`` ports have no slack of their
own and are left out. Figures from ``make handoff-compare`` on the release 1.5
layout, with the comparison by edge:

=======  ============  ========================  ======
Corner   Ports timed   Model minus flat slack    Result
=======  ============  ========================  ======
slow     2,946         +0.5 to -0.8 ps           pass
typical  2,946         +0.2 to -0.7 ps           pass
fast     2,946         +0.1 to -0.7 ps           pass
=======  ============  ========================  ======

A positive difference is optimism. The most optimistic edge is the rising
setup of ``scan_out[8]`` at the slow corner (0.5 ps), and no port is more than
10 ps pessimistic.

Release 1.1's models were up to 16.3 ps optimistic (``pl_rd_rsp_ready[2]``,
rising setup), with smaller misses at ``pl_rd_rsp_ready[1]`` and
``pl_wr_valid[3]``. The kit's Liberty gives the full adder ``FAx1`` an arc
from its output CON to its output SN, and the router's model writer leaves
out every path through an arc between two outputs. With that arc disabled on
the flat paths, the flat block equals the model to within 0.6 ps (run 26
record). Release 1.2 removes the cause. The read and write ports' counts and credit
take the late pins only as a select, a change that ``make port-equiv``
proves equal to release 1.1's units, and synthesis and the flow's repairs bar
``FAx1``. No arc between two outputs is then left in the netlist, because
``HAxp5``, the only other such cell in the kit, was barred already. The check
compares each edge apart because on release 1.1's layout an exact falling arc
hid the optimistic rising one when only each port's worse edge was compared.

Every input and output of the flat block meets its budget at the slow corner
(see Port budgets), and the models show no miss either.

The models also carry a minimum period for ``core_clk`` of 856.7 ps at the
slow corner, 670.5 ps at typical and 627.6 ps at fast (``make
handoff-check``), each below the 869 ps period. We have not traced which
paths set them, so the parent should not read them as the block's limit.

The arcs of 512 ports have a path into or out of an SRAM, all of them at the
north edge: ``l1_rsp_data`` (512 bits, written into the staging macros
straight from the pins). The SRAMs have typical-only
Liberty views, so these arcs are estimates at every corner. Each such pin
carries the comment ``estimate: arcs through the SRAM macros`` in all three
models, and the library header gives their count.

Resets
------

Both resets are synchronous, active low and re-timed through two register
stages inside the block. They can be asserted and released independently.

==============  ==============================================================================
Reset           Minimum length
==============  ==============================================================================
``core_rst_n``  4 ``core_clk`` cycles, and until the L1 has discarded every fill read that the
                block sent before the reset. ``core_clk`` must run throughout, and
                ``axi_clk_en`` must toggle at 575 MHz throughout, power-up included, as
                throughout ``axi_rst_n``.
``axi_rst_n``   4 ``axi_clk`` edges (8 ``core_clk`` cycles at 575 MHz), with ``axi_clk_en``
                toggling throughout. The AXI master must be reset with it.
==============  ==============================================================================

During ``core_rst_n`` every ready of the block is low, ``l1_req_valid`` falls
even if the L1 has not taken the request, and the AXI slave holds its address
and write channels. ``axi_rst_n`` alone leaves the core, its configuration
and its counters running.

The L1 must discard every read that it has accepted and not answered before
``core_rst_n`` is released. The link carries no tag, and the block keeps no
record of reads from before the reset, so it would take a late answer as the
answer to its next read. The parent's reset sequence must therefore hold
``core_rst_n`` low until the L1 has dropped those reads, and for at least four
cycles.

The L1
------

Besides discarding reads at reset, the spill/fill link assumes an L1 that:

* returns read data on ``l1_rsp_*`` in the order of the reads,
* returns, for each read, the data of the last write to that line that it
  accepted before the read,
* is not offered data while ``l1_rsp_ready`` is low, which is the case
  whenever the block has no read outstanding.

Software must give each wave an L1 area of at least 0x84000 bytes
(``SPILL_STRIDE``), and must not move the area while anything is spilled.

Power
-----

The parent feeds VDD and VSS at M7 feed points, one array for each rail on a
30 um pitch, and connects to the block's M7 straps there. Inside the block
the grid runs on M6 (horizontal) and M7 (vertical) and takes at most 20% of
each layer's tracks. The block's static IR drop is at most 3% of the supply
per rail from the feed points inward, measured at the typical corner. The
parent's own drop to the feed points is separate and adds to it.

Feed-point array
~~~~~~~~~~~~~~~~

Coordinates are in um from the lower-left corner of the block's outline,
with the core's corner at (1.08, 1.08):

=====  ========================  ===========  ======  =========================
Rail   Points                    Pitch        Count   Current per point
=====  ========================  ===========  ======  =========================
VSS    (4.08 + 30 i, 4.08 + 30   30 um in x   9 x 12  3.5 mA on average, up to
       j), i = 0 to 8, j = 0     and y                 7.7 mA
       to 11
VDD    (19.08 + 30 i, 19.08 +    30 um in x   9 x 11  3.8 mA on average, up to
       30 j), i = 0 to 8, j = 0  and y                 8.8 mA
       to 10
=====  ========================  ===========  ======  =========================

The VSS array starts 3 um inside the core, so its first row and column lie in
the south and west bands, and the VDD array sits 15 um further in both
directions. Every edge of the core is then within 18.4 um of a point of each
rail (VDD at the north edge), and the south band, which holds the four
link-table macros and the stack table, has a row of each rail. Each point
lies on the crossing of a 0.544 um M6 strap and a 0.544 um M7 strap of its
own net, and the parent's connection must land on that M7 strap. Releases
1.2 to 1.5 keep this array and the M6 straps that release 1.1 added inside
the block's south band.

The currents come from sign-off's power on its workload with the SRAM
allowance below and from the drop check's current report of run 34 (release
1.5), by ``make feed-currents``: at each point, the sum of the currents of the
report's resistors that leave the M7 nodes inside the point's square, or the
nearest M7 node where the strap's nodes miss the square. The points of each
rail carry 376.5 mA in all, and the least loaded point 0.10 mA (VDD) and
0.08 mA (VSS); the most loaded are VDD at (109.08, 19.08) with 8.78 mA and
VSS at (154.08, 244.08) with 7.66 mA. In run 34 the drop within the block was
16.2 mV (2.31%) on VDD and 18.9 mV (2.70%) on VSS at worst, against 2.37%
and 2.71% in run 33 (release 1.4).
The points over the link-table macros and the arena carry the most. The
array is part of the block's abstract, so a parent whose bumps or straps
cannot reach these places must agree a new array, and the block's
grid is then rebuilt to put its wide straps through the new points.

The power figures behind the limit assume 1.5 mW per ``fakeram_256x64`` and
2.5 mW per ``fakeram7_128x64`` and ``fakeram7_64x256`` at the workload's
access rate, 68 mW for the 40 macros, added to each macro's own power in the
drop check. They are estimates, as is the drop that the specification
derives from them.

Seven-metal set-up
------------------

The high-volume SKU drops M8 and M9. The hand-off's ``kit/`` folder holds the
set-up script that builds a run-time copy of the installed ASAP7 platform
without M8, M9, V7, V8 and the layers above them (V9, Pad), and the check that
the copy differs from the platform only by removed lines. The parent runs it
once, with the installed platform and the folder for the copy:

.. code-block:: sh

   kit/seven_metal_setup.sh $FLOW_HOME/platforms/asap7 build/kit/asap7

It stops with an error if the copy fails the check. ``make handoff`` runs it
the same way on a scratch copy, and the block's own flow and sign-off read a
copy made by the same scripts, so both sides agree on the layers.

Scan
----

The block has 32 scan chains, from ``scan_in[c]`` to ``scan_out[c]``. With
``scan_en`` high every register shifts on ``core_clk``, at up to 100 MHz.
The scan flip-flop has only an inverted output, so a chain can invert a
pattern. ``make handoff-scan`` traces the chains of the hand-off netlist and
writes each chain's length and inversion to ``work/chains/chains.txt``.

=================================  ======  =======
Chains                             Flops   Inverts
=================================  ======  =======
0                                  766     no
the other 31                       765     yes
=================================  ======  =======

All 24,481 scan flip-flops of the hand-off netlist lie on a chain.

The SRAMs are not scanned. In functional mode ``scan_en`` must be held low.

Estimates
---------

These figures rest on models that are not final and must be read as
estimates until a measured figure replaces them:

* every arc of the timing models on the ports listed as resting on the SRAMs
  (``l1_rsp_data``), and every other timing figure that involves a macro,
  because the SRAMs have typical-only Liberty views,
* the macro insertion delays in the clock table, for the same reason,
* the SRAM power (1.5 mW per ``fakeram_256x64`` and 2.5 mW per
  ``fakeram7_128x64`` and ``fakeram7_64x256``, 68 mW for the 40 macros) and
  every IR drop figure built on it.
