Clock tree structure
====================

The stock tree of run 08 puts each port and bank clock gate high in the tree,
because a gate's registers spread over much of the die (the 565 registers of
``g_read_port[7]`` lie between x = 6 and 258 um). After the tree, the clock
pin of a port gate was timed at 154 ps and its registers at 406 ps, so every
input path into a gate enable had about 250 ps less than a path into a
register. The registers' mean insertion was 405 ps in 11 to 18 levels.

We tried two changes, each as a script ahead of the tree builder, and
judged them at the tree and at global route, the copies also with larger
groups. Neither was better at global route, so both stay in ``flow/`` switched off (``CLOCK_GATE_COPIES`` and
``CLOCK_TRUNK`` in ``flow/config.mk``), and ``make final`` and sign-off were
not run on them.

Gate copies
-----------

``flow/clock_gates.tcl`` splits the registers of every gate that matches
``COPIED_CLOCK_GATES`` into groups of at most 24 within 30 um (halving the
longer side at the median), keeps the gate for the first group and adds an
``ICGx4`` copy for each other group, placed in the middle of its group. The
16 port gates and 32 bank gates became 987 gates. The AXI gate is not copied,
since ``axi_clk`` is defined on its output. With the copies the gate clock
pins are timed a gate delay ahead of their registers, as in this clock path
of the two-tap run at global route::

   clock_gates: 48 clock gates now 987, 939 copies added
   27.98 1162.92 ^ clkbuf_leaf_25_clock_tap_south/Y (BUFx24_ASAP7_75t_SL)
   36.34 1199.26 ^ g_read_port[6].u_port.u_clock_gate.u_icg_22/GCLK (ICGx4_ASAP7_75t_L)
    0.41 1199.67 ^ g_read_port[6].u_port.response_data[43]$_DFFE_PP_/CLK (SDFHx4_ASAP7_75t_L)

The enables paid for it. The 16 port gates got 507 copies, so each port
enable drives about 30 of them across the west band. At global route the
worst enable path went from -64.1 ps to -89.8 ps with the trunk and to
-51.5 ps without it.

Copies for 64 registers (512 copies in all, against 939) did not help the
enables either. At global route the worst enable gained 135 ps of required
time over the stock tree and lost 130 ps on its longer net to the copies.

Trunk and taps
--------------

``flow/clock_tree.tcl`` builds a trunk of ``BUFx24`` cells from the clock pin
on the east edge (260.8, 152.9 um): a buffer beside the pin, a repeater
halfway to the middle of the core, two buffers there that split north and
south, and a tap in the middle of each half. Every register and gate copy
goes to the tap of its half. The SRAMs that are clocked early get their own
branch from the clock pin, the other macros a branch from the trunk centre,
and the AXI gate hangs on the trunk centre. The tree builder then runs with
``-clk_nets`` on the two taps, the SRAM and macro branches and the AXI gate's
net. Three traps showed up on the way:

* The builder balances each listed net on its own. With four quadrant taps
  and the link-table macros on the south-west tap, that tap's registers came
  out up to 80 ps later than the others, so the macros got their own branch.
  In a trial with the AXI gate on a tap, its 91 registers were 250 ps late.
* With the SRAMs on a tap, their 120 ps advance made every register tree
  below that tap 120 ps deeper. On their own branch the builder pads them to
  about 250 ps whatever latency the pins are given, which left the advance
  at about 90 ps instead of 120.
* A tap fed straight from the trunk centre, 84 um away, had 116 ps of slew at
  its input, and the net of a quadrant tap that the legalizer had moved off
  a bank reached 66.6 ps. The final form splits at the centre and has no
  quadrant taps, and its worst clock slew is 55.3 ps.

With two taps the builder reports::

   [INFO CTS-0901]  Latency 204.0 - 219.6 ps, skew 15.6 ps, largest slew at a register 54.6 ps    (clock_tap_south)
   [INFO CTS-0901]  Latency 206.4 - 227.7 ps, skew 21.3 ps, largest slew at a register 56.0 ps    (clock_tap_north)
   [INFO CTS-0901]  Latency 252.4 - 254.3 ps, skew 1.9 ps, largest slew at a register 37.0 ps     (clock_sram)

The trunk takes 150 to 170 ps to a tap and each half tree about 210 ps more,
so the mean insertion fell only from 405 to 393 ps, while the skew between
registers rose from 18 to 53 ps. The worst paths at global route stay those
from ``pl_rd_rsp_ready`` into the response registers. At global route the
capture clock of ``g_read_port[6].u_port.response_data[43]`` arrives at
331 ps (early) against 394 ps (late) for the register that the input budget
counts from, and the path misses by 95.0 ps.

Results
-------

Own checks in functional mode on estimated wires, setup and insertion at the
slow corner, hold at the fast corner. "Worst 400" is the sum of the slacks of
the 400 worst endpoints at global route.

=============================  ==========  ==========  ==========  ==========  ==========
Figure                         stock tree  four taps   two taps    copies, 24  copies, 64
=============================  ==========  ==========  ==========  ==========  ==========
gates (ICG)                    49          988         988         988         561
register insertion, mean       405.2 ps    382.7 ps    393.0 ps    476.5 ps    404.2 ps
register skew                  18.3 ps     51.9 ps     52.7 ps     15.4 ps     18.1 ps
macro insertion, mean          294.6 ps    296.3 ps    300.6 ps    361.4 ps    295.5 ps
worst clock slew               49.3 ps     66.6 ps     55.3 ps     53.4 ps     46.7 ps
setup after the tree           -80.4 ps    -86.9 ps    -91.0 ps    -66.9 ps    -72.6 ps
setup at global route          -77.8 ps    -100.0 ps   -95.0 ps    -101.4 ps   -108.7 ps
worst 400 at global route      -20,236 ps  -25,968 ps  -24,607 ps  -21,457 ps  -20,850 ps
worst gate enable, global rt.  -64.1 ps    met         -89.8 ps    -51.5 ps    -58.9 ps
hold after the tree (fast)     +2.5 ps     +4.5 ps     +1.5 ps     +2.1 ps     +1.0 ps
hold at global route (fast)    +2.6 ps     +3.1 ps     +5.1 ps     +5.8 ps     -2.2 ps
=============================  ==========  ==========  ==========  ==========  ==========

The two "copies" columns use the stock tree without the trunk, with groups of
at most 24 registers within 30 um, or 64 within 60 um. The four-tap column
fails the own clock tree check (two pins over 60 ps), and the last column
fails the own flow check on hold at the fast corner. The
stock column is the flow of commit ``48b3269`` run again here with 4 threads.
It gives the figures of run 08 at the tree and at global route. Its skew is
lower than run 08's 27.8 ps because that figure was taken on extracted
wires. The four-tap column comes from an earlier form of
``clock_tree.tcl`` with quadrant taps, the two-tap column from the script
as it stands.

Commands, each from the same placement: ``make cts THREADS=4`` then ``make
grt THREADS=4``, with ``CLOCK_GATE_COPIES=1 CLOCK_TRUNK=1`` for the trunk
columns, ``CLOCK_GATE_COPIES=1`` for the copies, and ``CLOCK_GATE_SINKS=64
CLOCK_GATE_SPAN=60`` as well for the last column. The stage must be started
again by hand (remove ``4_1_cts.odb``) when only these settings change. The
checks are ``scripts/check_clock_tree.tcl`` and ``scripts/check_flow.tcl``
with ``MODE=func`` and ``CORNER=slow`` or ``fast`` on copies of ``4_cts.odb``
and ``5_1_grt.odb``, with the settings that ``make check-clock-tree`` and
``make check-flow`` give them.

Not checked
-----------

No layout with either change was routed in detail, so final setup, routed
clock slew, final hold and sign-off are unknown. The equivalence check and
sign-off's register pairing were not run on a netlist with gate copies. The
shift mode and the typical corner were not timed. Each column is one run.
Single endpoints move by 20 ps in either direction between columns
(``g_read_port[6].u_port.response_data[43]`` was -77.8 ps in the stock run
and -59.7 ps in the four-tap run), so the worst slack alone is a noisy
measure, and the sum of the 400 worst is the steadier one.

A trunk whose west band ends later than the arena, which gives the port
inputs some skew back, is the next change to try.
