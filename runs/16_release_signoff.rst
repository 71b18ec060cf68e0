Whole sign-off of release 1.0
=============================

``make signoff THREADS=8 SIGNOFF_JOBS=4`` ran on a clean clone of commit
``daf96d3``, beside the locked limits, from 06:07 to 08:05, then its own checks. It holds every
change of runs 11 to 15: the sequence number on dropped requests, the port
pipeline with the probe rule of the review, the grid with M6 every 10 um and
the feed array of run 13, and the setup repair after routing. The flow
rebuilt a DEF identical to the one that we had judged with our own checks.

Verdict
-------

::

    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      1 of 1 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed, 70 s
    PASS  placement    4 of 4 items passed, 120 s
    PASS  design       14 of 14 items passed, 127 s
    PASS  structure    6 of 6 items passed, 133 s
    PASS  grid         7 of 7 items passed, 257 s
    PASS  crossings    2 of 2 items passed, 350 s
    PASS  equiv        6 of 6 items passed, 394 s
    PASS  coverage     3 of 3 items passed, 460 s
    PASS  bench        15 of 15 items passed, 487 s
    PASS  rtl          7 of 7 items passed, 1490 s
    PASS  lvs          7 of 7 items passed, 1776 s
    PASS  macros       15 of 15 items passed, 1799 s
    PASS  power        3 of 3 items passed, 1971 s
    PASS  electrical   13 of 13 items passed, 2185 s
    PASS  parasitics   3 of 3 items passed, 2189 s
    FAIL  slack        34 of 36 items passed, 2195 s
    PASS  corners      11 of 11 items passed, 2197 s
    FAIL  gatesim      24 of 25 items passed, 2294 s
    FAIL  ir           0 of 2 items passed, 2585 s
    PASS  drc          3 of 3 items passed, 4688 s
    PASS  mutants      2 of 2 items passed, 5072 s
    ERROR sdc          0 of 1 items passed, 5943 s
    ERROR exceptions   0 of 1 items passed, 5943 s
    ERROR constrained  0 of 1 items passed, 5943 s
    ERROR clocks       0 of 1 items passed, 5943 s
    PASS  routing      6 of 6 items passed, 6500 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        3 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       12 figures were written to runs/signoff.csv, not compared
    SIGNOFF FAIL valencia_pfa (not signed off): 22 passed; failed: gatesim, ir, slack, clocks, sdc, constrained, exceptions; not applicable: frozen, antenna, levels, faults, record

Setup
-----

The repair after routing took the worst path from -109.9 ps to -43.0 ps in
the flow's own timing (981 cells resized, 105 on another threshold only), and
sign-off reads::

    fail setup/func/SS: -0.030238 ns (at least 0), l1_req_ready to u_spill_fill.link_reads[4]$_DFF_P_/D; 325 of 52728 endpoints miss, by 3.005 ns in all
    fail output_setup/func/SS: -0.008319 ns (at least 0), u_spill_fill.l1_req_addr[18]$_DFFE_PP_/QN to l1_req_addr[18]; 1 of 1238 endpoints miss

The worst paths no longer share a cause. The five worst are the north input
``l1_req_ready`` into the spill/fill engine (-30.2 and -25.9 ps), the request
unit's ``read_size`` into its scan (-29.1 ps), write data from
``pl_wr_data[497]`` into write port 7's acceptance register (-28.8 ps), and
fill data into bank 25 (-28.4 ps). The port paths that led run 08 (request
pins into the generation select and the gate enables) now meet timing. The
typical and fast corners meet setup by 71.5 and 117.4 ps, shift mode by
4,293.7 ps or more, and hold is +10.0 ps at the fast corner in both modes.

IR drop
-------

::

    fail drop/VDD: 3.6447 % (at most 3), 25.5 mV at u_link_table.g_link[3].u_sram.u_ram (156.65, 17.856)
    fail drop/VSS: 3.894 % (at most 3), 27.3 mV at u_link_table.g_link[1].u_sram.u_ram (103.21, 17.472)

With M6 every 10 um the drop is over the limit again at the link-table
macros, though well under run 09's 5.97% and 8.88%. M6 every 6 um met it
(run 13) but cost about 60 ps of setup across the arena. Denser M6 in the
south band alone, where no signal crosses the arena, and more V6 cuts under
the feed points are the next changes to judge.

Results
-------

=====================================  ==============================
Figure                                 Run 16
=====================================  ==============================
setup, func, slow corner (sign-off)    -30.2 ps, 325 endpoints
outputs, func, slow corner             -8.3 ps, 1 of 1,238
setup, func, typical and fast          +71.5 and +117.4 ps
hold, fast corner                      +10.0 ps
static drop, VDD and VSS               3.64% and 3.89%
clock slew, slow corner (own check)    59.8 ps
register insertion, mean and skew      421.3 ps and 44.6 ps (slow)
grid share of M6 and M7                10.7% and 16.7%
synthesized cells and registers        138,008 and 24,482
utilization, floorplan and placed      56.8% and 61.9%
DRC, sign-off's deck                   pass, 184 of 918 windows
mutants, all and control              27 of 30 and 18 of 20
=====================================  ==============================

The verdict is SIGNOFF FAIL. Setup, the output budget and the drop are the
open items above. The gate-level check ran every run on both netlists and
passed, and failed only on the pending row that run 09 had left, which is now
removed. The timing audit (sdc, exceptions, constrained, clocks) ran past its
60-minute limit on both modes::

    error run: openroad had not finished after 60 minutes (patience = 3 triples every time-out)

Its report was still growing when it was stopped, and on the placed layout
in CI the same audit finishes in seven minutes. The configuration now sets
``patience = 8``, and the audit alone was run again on this layout
(``signoff run signoff/valencia_pfa.toml --only
sdc,exceptions,constrained,clocks -j 2``, from 07:58). It had not finished
when the release landed, so the audit of the routed block has no verdict yet.

Five mutants of the new draw survive (``doc/verification.rst``, Results),
two of them in the bank arbiters' round-robin state, where the arbiter copy
of run 12 now keeps a state of its own.

The own checks that ``make signoff`` runs afterwards all pass: the kit copy,
the floorplan (61.9% placed), the SLVT share (12.77% of 177,743 cells), the
clock tree in both modes at every corner (worst slew 59.8 ps at the slow
corner), the GDS layers, the grid tracks, the scan shift of all 32 chains
(765 or 766 flops) and the four-state checks of the RTL and the final
netlist. ``make signoff`` exits 1, because sign-off failed. Its figures are in
``runs/signoff.csv``, written by its ``--record``.

Not run: the release run (``make release``) was started at 07:20 beside this
run and stopped at 07:27, when the two runs together left 5 GB of memory.
``make bench-four-state`` is not in this commit's ``make signoff``; it was run
by hand on the same RTL and bench and in CI (``runs/ci_10c6ef3.txt``), and
passes 12 of 12.

