Generation registers beside their select, release 1.5
=====================================================

Run 33, the sign-off of release 1.4, failed one check besides the pending
read-latency goal: its clocks check failed on port skew, because the repair after routing had clocked the
six registers of the hit writer's generation queue later to close their
setup from ``hit_wave``, and those port registers then stood up to 69.5 ps
from the port registers' mean against sign-off's 43.45 ps. This record
covers a new layout of the same RTL that closes those paths by placement,
keeps every port register within the rule, and its whole sign-off, run 34.

The path and its fix
--------------------

On release 1.4's first layout the path ran from ``hit_wave`` (south edge,
x = 75 to 77 um) through four repeaters east to the 64-way select of the
announced generations beside their table (x = 191 to 194 um, y = 27 to
41 um), and from the select's increment through four more repeaters back
west to the registers at x = 69 to 70 um, y = 75 to 79 um, beside the
queue's wave registers and the logic that reads them. The wire back took
about 50 ps at the slow corner. The placer put the registers there because
most of their connections are on the reading side, and the repair after
routing sizes cells on routed wires without moving them.

``flow/cone_registers.tcl`` now runs after the first global placement,
ahead of the scan stitching (commit ``5a65537``). For each register named by
``CONE_REGISTERS`` it walks the logic behind the data pin back to registers,
macros and ports, moves the register and the cells that feed it alone (its
enable multiplexer) to the median position of the rest of that logic, and
leaves them to the resize and the detailed placement::

    cone_registers: u_hit_writer.queue_generation\[0\]$_DFFE_PP_ and 1 own cells moved from (68.9, 77.4) to (191.0, 28.5) um, beside 122 cells of logic
    cone_registers: u_hit_writer.queue_generation\[5\]$_DFFE_PP_ and 1 own cells moved from (68.3, 77.0) to (193.5, 28.6) um, beside 194 cells of logic

Utilization at placement stayed at 62.6% (24,336 um2 of cells), and the
largest displacement of the detailed placement was 32.8 um.

Three repairs of the new layout
-------------------------------

The new placement gave a different clock tree (register mean 452.8 ps at the
slow corner against 418.9 ps in run 33), and the first repair after routing,
with port registers barred from the late clock, ended as follows::

    route_eco: routed: worst setup slack -24.0 ps, worst hold slack 4.9 ps, 1 clock nets over 55 ps
    route_eco: clkbuf_9_3__f_core_clk (BUFx24_ASAP7_75t_SL) drives 70.8 ps and cannot grow
    route_eco: setup repaired: worst setup slack 0.8 ps, worst hold slack 0.5 ps, 0 clock nets over 55 ps

The generation registers came out of the sizing at +5.1 ps or more, against
-19.3 ps on release 1.4's first layout. The flow check read +1.6 ps
(``g_write_port[2].u_port.request_ready``, behind ``pl_wr_valid[2]``), but the
clock-tree check failed at every corner: the tree net of
``clkbuf_9_3__f_core_clk`` runs 65 um to ``clkbuf_leaf_16_core_clk``, whose
input read 70.8 ps (slow), 66.5 ps (typical) and 65.7 ps (fast) against
60 ps, and its driver was already the largest buffer.

The repair now hands the slow loads of such a driver to a ``BUFx12f`` halfway
to them. That cleared the tree (52.2 ps at worst), but the final wires left
the flow check at -0.6 ps (``u_frame_copy.probe_busy``), and before the last
reroute 36 port registers stood short of the repair's 12 ps aim, none of
which the late clock was allowed to take.

Sign-off's rule allows a port register 43.45 ps from the mean of the port
registers, and those registers stood close to that mean (for example
``g_write_port[2].u_port.request_ready`` 5.1 ps before it and
``u_hit_writer.queue_generation[5]`` 8.7 ps after it). The repair now counts the port registers (4,269, those behind an input
or ahead of an output) and their mean clock arrival at the slow corner, and
lets a port register take a late buffer only while its clock arrives at most
10 ps after that mean; one buffer adds about 20 ps. Rerouting the changed
nets moved the delays of the nets beside them by up to 10 ps, so a last
setup repair on the final wires swaps Vt only. Its first version rerouted
11 cells that the repair's Vt moves had changed to another size as well
(INVx1 to INVxp67, BUFx2 to HB2xp67, cells that the flow bars), so those
now go back to their old cells and no wire changes::

    route_eco: 4269 port registers, mean clock arrival 452.2 ps
    route_eco: late clock round 1: worst setup slack 5.0 ps, worst hold slack 0.5 ps, 0 clock nets over 55 ps
    route_eco: repaired: worst setup slack 4.1 ps, worst hold slack 12.3 ps, 0 clock nets over 55 ps
    route_eco: 80 cells on another Vt, 11 cells of another size restored
    route_eco: Vt swapped: worst setup slack 5.3 ps, worst hold slack 12.3 ps, 0 clock nets over 55 ps

The late clock took 41 registers through 32 buffers, 21 of them port
registers, among them four of the generation queue. In the flow's timing the
farthest port register (``u_frame_copy.write_first[3]``) stood 35.6 ps after
the mean at the slow corner. The flow check then read +4.5 ps at the slow
corner (``l1_rsp_data[17]`` into a staging SRAM) and +12.3 ps of hold at
the fast corner, and the clock-tree check passed at every corner.

=================================  =================  =================  =================
Flow figure, slow corner           no late port       with the clock     commit ``296e17d``
                                   registers          net split
=================================  =================  =================  =================
worst setup, flow check            +1.6 ps            -0.6 ps            +4.5 ps
worst clock slew                   70.8 ps (fails)    52.2 ps            52.2 ps
registers clocked later            20                 20                 41 (21 port registers)
=================================  =================  =================  =================

Run
---

``make signoff THREADS=8 SIGNOFF_JOBS=4`` in the main checkout at commit
``296e17d`` beside the locked limits, started at 18:55 on 27 Dec. Its layout
came from ``make final`` from global placement on and then ``make route-eco``
with the committed repair (the repair after routing, fill, GDS and views
from the saved routed layout), all at 8 threads; ``make signoff`` found it up
to date but for the GDS merge. A clean clone of ``296e17d`` (the CI clone, then ``make
final THREADS=8``) rebuilt the same placed DEF
(``7261a8424d0fa11bdf95954a832d28eb``) and the same final DEF
(``4e6a1ae20fe205bb49050ac6cb843d1e``), with the same repair messages.
Sign-off ran from 18:56 to about 21:50 (10,434 s to its last check), then
the own checks of the final layout. CI ran beside it once, and the hand-off
views and their figures once.

Verdict::

    SIGNOFF OPEN valencia_pfa (not signed off): 28 passed; open: goals;
    not applicable: frozen, antenna, levels, faults, record

The clocks check passes at every corner::

    pass port_skew/func/SS/core_clk: 0.029262 ns (at most 0.04345), u_frame_copy.write_first[3]$_DFF_P_/CLK at 0.4518, mean 0.4225; 0 of 4201 port registers over
    pass port_skew/func/TT/core_clk: 0.023023 ns (at most 0.04345), u_hit_writer.queue_generation[5]$_DFFE_PP_/CLK at 0.3497, mean 0.3266; 0 of 4201 port registers over
    pass port_skew/func/FF/core_clk: 0.019601 ns (at most 0.04345), u_hit_writer.queue_generation[5]$_DFFE_PP_/CLK at 0.2943, mean 0.2747; 0 of 4201 port registers over

and setup holds at the slow corner by 5.6 ps::

    pass setup/func/SS: 0.005578 ns (at least 0), l1_rsp_data[17] to u_spill_fill.g_stage[2].u_sram.u_ram/wd_in[17]
    pass hold/func/FF: 0.012005 ns (at least 0), g_write_port[0].u_port.fresh_wave[1]$_DFF_P_/QN to g_write_port[0].u_port.fresh_wave[2]$_DFF_P_/SI

The worst setup end is an input into a staging SRAM, whose timing view is
typical only, so the figure is an estimate. The goals check is open on the
read latency (11 cycles against 6), which signoff/pending lists, as in runs
32 and 33.

Figures
-------

=================================  ==========================  ==========================
Figure                             run 33 (release 1.4)        run 34 (release 1.5)
=================================  ==========================  ==========================
verdict                            SIGNOFF FAIL, 27 pass       SIGNOFF OPEN, 28 pass
setup, func, slow corner           +7.5 ps                     +5.6 ps (``l1_rsp_data[17]`` into a staging SRAM)
setup, func, typical and fast      +82.1, +123.0 ps            +77.0, +116.5 ps
setup, shift, every corner         +4,211.6 ps or more         +4,217.4 ps or more
hold, fast corner                  +11.9 ps                    +12.0 ps
hold, slow and typical corners     +26.5, +17.6 ps             +26.0, +17.2 ps
port skew, ``core_clk``, slow      69.5 ps (6 registers over)  29.3 ps
port skew, typical and fast        52.8, 43.8 ps               23.0, 19.6 ps
worst data slew                    248.6 ps                    280.7 ps
static drop, VDD and VSS           2.37%, 2.71%                2.31%, 2.70%
power, sign-off's workload         264.2 mW                    263.5 mW
cell area                          25,237 um2                  25,292 um2
wire length                        2,756,360 um                2,787,714 um
cells in sign-off's count          137,841 (24,481 registers)  137,841 (24,481 registers)
signal nets routed, open           189,555, 0                  189,417, 0
coverage, lines and branches       1,463 and 606 of 609        1,463 and 606 of 609
mutants, all and control           29 of 30, 19 of 20          29 of 30, 19 of 20 (survivors 22, 100)
timed endpoints, exceptions        107,928, 2                  107,928, 2
=================================  ==========================  ==========================

Input groups at the slow corner (``make boundary-report`` on this run's
timing): west +7.2 ps, north +5.6, south +12.9, east +118.2; outputs
+116.2 ps or more. Against run 33 the west group lost 7.2 ps and the north
group 1.9 ps, while the south group, which holds ``hit_wave``, gained
0.6 ps. Every group is now below its slack in release 1.1 (+18.3, +7.2,
+17.1 and +202.2 ps); the losses were not traced further.

Own checks
----------

From about 21:50 to 22:13 ``make signoff`` ran its own checks on the final
layout. All pass but two, both listed in signoff/pending, as in run 33: the
floorplan check (utilization 62.6% at placement against 56% +- 6) and the
bench at 20 banks, whose banks run stops at the earlier directed region case
(``directed region: wave 0 kept its region when wave 36 pushed``). The kit
copy, SLVT (22.99% of 184,379 cells), the clock tree (52.2 ps worst slew at
the slow corner), the GDS layers (M1 to M7 only), the grid's tracks (12.3%
of M6, 16.7% of M7), scan shift through all 32 chains, and the four-state
checks on the RTL, the final netlist and all 12 bench runs pass. ``make
signoff`` exited with status 2 after 3 h 18 min.

CI (``make ci`` on a clean clone of ``296e17d``, beside this run) passed 10
of 10 steps in 27.9 minutes, its flow with the same repair messages and a
flow check of +4.5 ps (``runs/ci_296e17d.txt``).

Not run or not traced: the input groups' losses against run 33 (west and
north), and a release run (``make release``), whose bars allow nothing open
while the read latency is pending.
