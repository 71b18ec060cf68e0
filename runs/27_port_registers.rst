Port registers beside their pins
================================

In release 1.1 the output registers of the north link stood where placement
put them, several repeaters from their pins, and the output budgets were met
only because the repair after routing aims 15 ps past zero (run 22). This run
fixes each port's register beside its pin before the main global placement
and times the result with sign-off's slack check.

The step
--------

``flow/boundary_registers.tcl`` runs as the hook before the main global
placement. It finds, by the cells' timing views, the launch register of every
output (back through buffers and inverters) and, where asked, the first
register of every input whose pin reaches it through buffers alone. It then
fixes each one in the rows beside its pin, in the pins' order along the edge.
On the north and south edges the rows of a 12 um band are lanes filled from
west to east, with one register's width left free behind each register. On
the west and east edges the registers stand in columns, one register a row,
with the columns two registers' width apart. Rows come from the floorplan, so
the macros, their row halo and the south-east keep-out stay clear.
``scan_stitch.tcl``, the hook after global placement, releases the registers
before it cuts the chains, so the resize and detailed placement legalize them.

We fix the registers before global placement rather than move them after it.
That way the placer builds the port buffers, the inverter behind each ``QN``
and the logic that feeds the register around the register's final place.
Moved after global placement, the register would leave that logic where it
was.

An enable register reads its own output back through its hold mux, so an
output register may have two other loads on the way to its pin. Registers
with more, and registers behind two ports, are left to the placer. The step
prints what it fixed and why the rest were left (layout B)::

    boundary_registers: west: 602 registers fixed, farthest 4.3 um from its pin
    boundary_registers: north: 552 registers fixed, farthest 4.6 um from its pin
    boundary_registers: south: 2 registers fixed, farthest 1.7 um from its pin
    boundary_registers: east: 39 registers fixed, farthest 2.8 um from its pin
    boundary_registers: left to the placer: 1673 ports, input, inputs left to the placer (hit_* 140, l1_* 515, pl_* 888, req_* 65, s_axi_* 65)
    boundary_registers: left to the placer:   11 ports, output register with more than 2 other loads (l1_* 3, pl_* 6, s_axi_* 2)
    boundary_registers: 1195 registers fixed beside their pins, 1684 ports left to the placer

So 1,195 of the 1,206 outputs have their register beside the pin. Of the
1,673 inputs, only the 512 of ``pl_wr_data`` reach a register through buffers
alone. Every other input feeds logic or several cells first.

First two layouts
-----------------

Both layouts carry the port change of run 26 (``pfa_port_rd.sv`` and
``pfa_port_wr.sv``) but not yet the barred full adder. Release 1.1 had the
RTL before that change, so part of any difference may come from it.

Layout A fixed the 512 ``pl_wr_data`` registers at their pins too
(``BOUNDARY_INPUTS = 1``, ``make final THREADS=4``). Layout B fixed the output
registers only (``BOUNDARY_INPUTS = 0``, ``make final THREADS=2``), which is
now the default. Each was timed with ``signoff run signoff/valencia_pfa.toml
--only slack -j N`` on its own final views, and measured with ``make
boundary-report``, which reads sign-off's ``sta.tsv`` of func mode at the SS
corner and the final database. Release 1.1's figures come from the same
report on its final database and run 23's sign-off timing.

Slack is in ps, func mode, SS corner:

=====================  ======  ======  ======  =======  ======  ======
Group                  In 1.1  In A    In B    Out 1.1  Out A   Out B
=====================  ======  ======  ======  =======  ======  ======
West ``pl_*``          +18.3   +0.7    +13.9   +65.1    +235.2  +222.4
North ``l1_*``         +7.2    -28.5   +5.8    +36.2    +65.3   +109.0
South ``req_* hit_*``  +17.1   -53.1   +12.6   +235.0   +281.1  +235.7
East ``s_axi_*``       +202.2  +272.7  +161.1  +261.2   +566.1  +525.2
=====================  ======  ======  ======  =======  ======  ======

Longest register-to-pin distance (centre to centre) and the most repeaters
between register and pin, outputs and then inputs:

=====================  ==================  ==================  ==================
Group                  1.1                 A                   B
=====================  ==================  ==================  ==================
West outputs           518.5 um, 12        63.8 um, 4          46.1 um, 3
West inputs            578.8 um, 13        6.2 um, 8           579.0 um, 13
North outputs          312.7 um, 6         277.1 um, 3         284.9 um, 4
South outputs          83.5 um, 2          3.0 um, 2           13.8 um, 2
East outputs           320.4 um, 8         102.2 um, 3         142.4 um, 4
=====================  ==================  ==================  ==================

The longest output distances in A and B belong to the 11 registers left to
the placer (``l1_req_write``, ``l1_rsp_ready``, ``pl_rd_rsp_valid``,
``s_axi_awready``). In layout B the fixed registers end within 14 um of their
pins after detailed placement and the repairs (``req_ready`` and
``pl_rd_rsp_data[338]`` are the farthest).
The repeater counts include the inverter behind ``QN`` and, on the inputs,
the hold buffers. The north and south inputs and the east inputs feed logic
first, so they have no register to measure.

Every output meets its budget in both layouts with 65 ps or more,
without counting on the aim of the repair after routing. Layout A lost on
the inputs. Eight ends missed setup, all behind inputs, and the worst was the
generation select that run 21 names::

    fail setup/func/SS: -0.053124 ns (at least 0), hit_wave[2] to u_hit_writer.queue_generation[2]$_DFFE_PP_/D; 8 of 52728 endpoints miss, by 0.3384 ns in all

Its data path grew from 351 to 435 ps, because the six ``queue_generation``
registers were placed at (36, 279 um) in the north-west instead of near the
south pins (64, 71 um in release 1.1). The step does not touch them. Hold
repair after the clock tree also added 5,598 buffers, against 3,938 in
release 1.1, because the write-data registers had no delay in front of them.
In layout B the same registers stand at (61, 85 um), and hold repair added
4,093 buffers. Hold at the fast corner is +11.8 ps in B (a scan path, as in
release 1.1), with +16.6 ps on the inputs and +41.2 ps on the outputs.

Layout B meets setup at every end at the SS corner. Its worst end is again
behind ``l1_req_ready``, the other input path that run 21 names::

    slack  max  setup  +0.005798  u_spill_fill.response_ready$_DFF_P_/D  l1_req_ready

Its outputs keep 109 ps or more on the north link, where release 1.1 had
36.2 ps. Its inputs are close to release 1.1's but each group is a little
worse: west by 4.4 ps, north by 1.4 ps, south by 4.5 ps and east by 41 ps
(with 161 ps left).

Hold, and the paths between registers
-------------------------------------

=================================  ========  ========  ========
Figure                             1.1       A         B
=================================  ========  ========  ========
setup, worst end, SS               +7.2      -53.1     +5.8
setup, register to register, SS    +21.6     +16.9     +14.8
hold, worst end, FF                +11.9     +11.9     +11.8
repair after routing, own timing   +11.6     -42.3     +2.7
=================================  ========  ========  ========

What layouts A and B showed
---------------------------

The target is met for the outputs and missed for the inputs. Every output
budget is met by 109 ps or more at sign-off's SS corner without the repair's
aim, but each input group of layout B ends 1.4 to 4.5 ps below release 1.1
(east by 41 ps, far from its limit), and the worst end fell from +7.2 to
+5.8 ps. Layout A, with the write-data registers fixed at their pins as
well, ended with far worse inputs, so those registers stay with the placer by
default.

Each layout was built once, so we do not know how much of the small input
differences comes from the placer's spread between runs. Sign-off's slack
check passed on layout B (36 of 36 items, setup +5.8 ps, hold +11.8 ps) and
failed on layout A at ``setup/func/SS`` alone (35 of 36 items). The flow's check, the hand-off checks and
sign-off's other checks were not run on either layout.

The registers behind ``l1_req_ready``
-------------------------------------

Every layout of this release so far ended on ``l1_req_ready``, which
arrives 470 ps into the cycle at the die's north-west corner. Two more
layouts with the port change (``make final THREADS=4``, without this step)
ended at -16.9 ps in the repair's own timing, and at -38.5 ps in the flow
check with the full adder barred, each on a path from that pin into the
spill/fill engine. On the last of them, the path spent 170 ps in eleven
buffers and inverters from the pin to its first gate, and the registers at
its end stood 100 to 280 um from the pin. ``input_cone_registers`` in the
step now follows each port named in ``LATE_INPUTS`` through logic up to the
first registers, and fixes those beside the pin like the port registers.
``l1_req_ready`` reaches 20 registers of the engine. The same was tried for
``hit_wave``, whose generation select ended layout A: fixed beside the south
pins, those registers drew the 64-entry select away from its table, and the
repair after routing ended at -35.3 ps on them (``queue_generation[5]``), so
``hit_wave`` is not named.

The release layout
------------------

Layout C is the flow that commit ``3721939`` holds, built from the working
tree just before that commit, with the same DEF as run 28: the port change, the full adder
barred, the output registers and the 20 registers behind ``l1_req_ready``
fixed, and the repair of run 25 (``make final THREADS=8``, timed by
``signoff run --only slack -j 4``). For comparison, layout D is the same
flow without the 20 registers (``LATE_INPUTS`` empty) at 6 threads.

=====================  ======  ======  ======  =======  ======  ======
Group                  In 1.1  In C    In D    Out 1.1  Out C   Out D
=====================  ======  ======  ======  =======  ======  ======
West ``pl_*``          +18.3   +16.5   +34.8   +65.1    +226.3  +193.3
North ``l1_*``         +7.2    +18.0   +24.0   +36.2    +135.5  +141.9
South ``req_* hit_*``  +17.1   +11.9   +27.3   +235.0   +241.6  +241.1
East ``s_axi_*``       +202.2  +133.8  +163.4  +261.2   +472.5  +610.7
=====================  ======  ======  ======  =======  ======  ======

=====================  ==================  ==================  ==================
Group                  1.1                 C                   D
=====================  ==================  ==================  ==================
West outputs           518.5 um, 12        162.8 um, 3         148.0 um, 5
West inputs            578.8 um, 13        565.0 um, 11        510.9 um, 11
North outputs          312.7 um, 6         8.4 um, 2           112.2 um, 3
South outputs          83.5 um, 2          8.4 um, 2           12.4 um, 3
East outputs           320.4 um, 8         181.3 um, 3         90.9 um, 3
=====================  ==================  ==================  ==================

Layout C meets setup by +11.9 ps (``hit_wave[3]`` to
``u_hit_writer.queue_generation[2]``) and hold by +11.9 ps, and every output
budget by 135.5 ps or more. Its north inputs gained 10.8 ps on release 1.1,
and the west and south inputs lost 1.8 and 5.2 ps, the east 68 ps with
134 ps left. Layout D, the same flow without the registers behind
``l1_req_ready`` at another thread count, ended at +24.0 ps with every input
group but the east better than in release 1.1. The two differ by about as
much as any single change here moved the result, so the spread between
layouts of one flow is about 12 ps, and the input figures of one layout
cannot show a loss or gain smaller than that. Layout C is the release
layout, since it carries every change that a path supports and runs at the
flow's usual 8 threads.

Not met: the input groups west, south and east end below release 1.1 in
layout C, by 1.8, 5.2 and 68 ps.
