Spill-area refusal and a late clock for the hit writer, release 1.4
===================================================================

Release 1.4 mends the spill-area refusal: a write of ``SPILL_BASE_*`` or
``SPILL_STRIDE`` accepted three ``core_clk`` edges after the L1 took the
only line in it was answered OKAY, because ``STATUS[0]`` rose one cycle
after ``STATUS[1]`` fell. The request unit's flag now goes to the register
file without its own register (commit ``e679f69``), and the bench has a
case for it (commit ``5924c05``). This record covers the layout of that RTL
and its whole sign-off, run 33.

The case, before and after
--------------------------

The spill runs send one block (an 8-word push on a full region) or one
record (a ninth frame of size 0) into an empty L1, and accept a write of
``SPILL_BASE_LO`` at each edge from E-12 to E+8 and a ``STATUS`` read at
each edge from E to E+8, E being the edge at which the L1 takes the line.
On the RTL of release 1.3 (commit ``056ada7``) both spill runs at 32 banks
(seeds 4 and 11) failed it at E+3 in all four variants, for example::

    CHECK FAILED (spill): one line: a write of SPILL_BASE_LO accepted at E+3, after the L1 took the block of wave 26 at E, answered 0 and left 40000000, expected SLVERR and 0
    CHECK FAILED (spill): one line: a read of STATUS accepted at E+3, after the L1 took the block of wave 26 at E, returned 0

followed by the fill read at the moved area (``L1 read of 0x0040d68000,
outside every wave's spill area``) and wrong payload words. On the new RTL
both runs pass, and so does the spill run at 8, 20 and 40 banks (seed 22,
``make bench-banks``), where each variant reached every edge in 13 to 28
trials. The case was not run on the old RTL below 32 banks. Two of its
checks that the old RTL did not trip, the count of lines sent and the empty
``STATUS`` before each trial, were seen to fail with a wrong expectation in
a scratch copy; its check that every edge was reached failed while the case
was written, before the L1 model could take a line a cycle late to move E
against the AXI clock.

First layout: five setup misses at the hit writer
-------------------------------------------------

``make final THREADS=8`` on the main checkout with the new RTL gave a
layout whose repair after routing ended at -20.9 ps, and whose final report
showed 5 setup violations, -58.5 ps in all, worst -19.3 ps, all at the data
pins of ``u_hit_writer.queue_generation[0]`` to ``[5]``. The path runs from
``hit_wave[0]`` (south edge, x = 74.5 um) through four repeaters east to the
64-way selection of the announced generations at x = 193 um, and through
four more back west to the registers at x = 69 um, beside the logic that
reads them; the outputs of those registers kept 190 to 248 ps of setup, and
their data pins 41 to 54 ps of hold. In release 1.3's layout the same
registers stood at x = 168 um. The repair sizes cells in place and adds no
buffer on routed wires, so it could not shorten the detour.

A whole sign-off of that commit on a clean clone (``make signoff`` on
``5924c05``) had been started; it was stopped in its flow after 10 minutes,
once this miss was seen, and gave no verdict.

The repair after routing now clocks such registers later (commit
``a98dc6f``): a register whose data pin is still short of the 12 ps aim
after the sizing, while its outputs keep 100 ps of setup and its data pin
30 ps of hold, gets its clock pins behind a ``BUFx4f`` on the same leaf
net, placed among them, up to three in series. On this layout::

    route_eco: setup repaired: worst setup slack -20.8 ps, worst hold slack 7.4 ps, 0 clock nets over 55 ps
    route_eco: round 1, 4 registers on clknet_leaf_130_core_clk clocked later through late_clock134642
    route_eco: late clock round 1: worst setup slack -7.6 ps, worst hold slack 7.4 ps, 0 clock nets over 55 ps
    route_eco: late clock round 2: worst setup slack 6.7 ps, worst hold slack 3.0 ps, 0 clock nets over 55 ps
    route_eco: late clock round 3: worst setup slack 6.7 ps, worst hold slack -6.8 ps, 0 clock nets over 55 ps
    route_eco: repaired: worst setup slack 6.1 ps, worst hold slack 12.3 ps, 0 clock nets over 55 ps

The six registers took six buffers, one to three in series each. The hold miss
after the third round was mended by the hold repair that follows. The
final report then showed no setup or hold violation, worst setup +8.1 ps
(``l1_rsp_data[26]`` into a staging SRAM).

Run
---

``make signoff THREADS=8 SIGNOFF_JOBS=4`` in the main checkout at commit
``a98dc6f`` beside the locked limits, started at 13:19 on 27 Dec. Its layout
came from the first layout's stages and ``make route-eco`` (the repair after
routing, fill, GDS and views from the saved routed layout), all at 8
threads; ``make signoff`` found it up to date. A clean clone of ``a98dc6f``
(the CI clone, then ``make final THREADS=8``) rebuilt the same placed DEF
and the same final DEF (``150382d9e86791c1ecfbc35974ad3216``), with the same
repair messages. Sign-off ran from 13:20 to about 16:19 (10,768 s to its
last check), then the own checks of the final layout until 16:25. CI ran
beside it twice, and the hand-off views and their figures once.

Verdict::

    SIGNOFF FAIL valencia_pfa (not signed off): 27 passed; failed: clocks;
    open: goals; not applicable: frozen, antenna, levels, faults, record

The clocks check failed on the port skew of ``core_clk`` at every corner::

    fail port_skew/func/SS/core_clk: 0.069477 ns (at most 0.04345), u_hit_writer.queue_generation[2]$_DFFE_PP_/CLK at 0.4601, mean 0.3906; 6 of 4200 port registers over
    fail port_skew/func/TT/core_clk: 0.052755 ns (at most 0.04345), u_hit_writer.queue_generation[2]$_DFFE_PP_/CLK at 0.3546, mean 0.3019; 3 of 4200 port registers over
    fail port_skew/func/FF/core_clk: 0.043847 ns (at most 0.04345), u_hit_writer.queue_generation[2]$_DFFE_PP_/CLK at 0.2979, mean 0.2541; 2 of 4200 port registers over

The registers over the limit are the ones that the new step clocks later:
they take ``hit_wave``, so they are port registers, and sign-off allows a
port register at most 43.45 ps from the mean of the port registers. The
step checked only the registers' own setup and hold; it has to leave port
registers within the rule, and the paths into them need another mend, such
as placing the registers next to the selection that feeds them. The item
is now listed in signoff/pending. The goals check is open on the read
latency, as in run 32.

Figures
-------

=================================  ==========================  ==========================
Figure                             run 32 (release 1.3)        run 33 (release 1.4)
=================================  ==========================  ==========================
verdict                            SIGNOFF OPEN, 28 pass       SIGNOFF FAIL, 27 pass, clocks failed
setup, func, slow corner           +4.1 ps                     +7.5 ps (``l1_rsp_data[26]`` into a staging SRAM)
setup, func, typical and fast      +97.4, +141.3 ps            +82.1, +123.0 ps
setup, shift, every corner         +4,269.5 ps or more         +4,211.6 ps or more
hold, fast corner                  +1.0 ps                     +11.9 ps
hold, slow and typical corners     +26.1, +10.6 ps             +26.5, +17.6 ps
port skew, ``core_clk``, slow      within 43.45 ps             69.5 ps (6 registers over)
worst data slew                    274.1 ps                    248.6 ps
static drop, VDD and VSS           2.31%, 2.72%                2.37%, 2.71%
power, sign-off's workload         262.8 mW                    264.2 mW
cell area                          24,997 um2                  25,237 um2
wire length                        2,661,578 um                2,756,360 um
cells in sign-off's count          138,201                     137,841 (24,481 registers)
signal nets routed, open           185,354, 0                  189,555, 0
coverage, lines and branches       1,465 and 606 of 609        1,463 and 606 of 609
mutants, all and control           29 of 30, 19 of 20          29 of 30, 19 of 20 (survivors 22, 100)
timed endpoints, exceptions        107,932, 2                  107,928, 2
=================================  ==========================  ==========================

Input groups at the slow corner (``make boundary-report`` on this run's
timing): west +14.4 ps, north +7.5, south +12.3 (``hit_wave[2]`` into the
late-clocked registers), east +118.7; outputs +113.4 ps or more.

Own checks
----------

From about 16:19 to 16:25 ``make signoff`` ran its own checks on the final
layout. All pass but two, both listed in signoff/pending: the floorplan
check (utilization 62.6% at placement against 56% +- 6; release 1.3 61.9%)
and the bench at 20 banks, whose banks run stops at the earlier directed
region case (``directed region: wave 0 kept its region when wave 36
pushed``), as in run 32. The spill runs with the new case pass at 8, 20 and
40 banks. The kit copy, SLVT (23.56% of 184,517 cells), the clock tree
(53.5 ps worst slew at the slow corner), the GDS layers (M1 to M7 only), the
grid's tracks (12.3% of M6, 16.7% of M7), scan shift through all 32 chains,
and the four-state checks on the RTL, the final netlist and all 12 bench
runs pass. ``make signoff`` exited with status 2 after 3 h 6 min.

CI
--

``make ci`` on a clean clone of ``a98dc6f`` failed one step, ci-flow,
because the floorplan check read 62.6% utilization at placement against its
band of 56% +- 6 (release 1.3: 61.9%). Commit ``6171fc8`` lists that miss
in signoff/pending, and ``make ci`` on a clean clone of it passed 10 of 10
steps in 31.1 minutes, with run 33 beside it (``runs/ci_6171fc8.txt``).
