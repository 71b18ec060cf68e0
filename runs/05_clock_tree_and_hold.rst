Clock slew, hold and the SRAM clocks
====================================

Three layout runs on the RTL of commit ``602527a``, each restarted from the
clock tree stage, with the own checks on ``6_final.odb``
(``make check-flow check-clock-tree check-slvt check-grid-tracks``).

Clock slew. Once routed, the BUFx2 and BUFx3 drivers of 45 to 60 um leaf
nets reached 58 to 67 ps at the slow corner, where the tree builder's
estimate had them at 36 to 43 ps. The tree now uses BUFx4f and larger, and a
post-route step grows any tree driver whose extracted slew is over 55 ps
(one net in run 3). The clock tree check had also failed on its own: it
stopped at the CKINVDC inverter pairs that the tree builder uses, so the 525
registers below them looked unclocked. It now reads buffers and inverters
from their Liberty functions and fails a register behind an odd number of
inversions. Its selftest gained that fault.

Hold. The same post-route step repairs hold at the fast corner with a 10 ps
margin, then places and routes only the changed nets (1,355 buffers, about
40 s, no router violation). The margin is 10 ps because sign-off read the
baseline's worst scan hold 3.2 ps lower than the flow's check.

SRAM clocks. On the baseline the arena banks' read-data paths missed by 53
to 217 ps while their address and data inputs kept at least 157 ps of setup
slack and over 200 ps of hold slack at the fast corner. The arena and
staging SRAMs are now clocked 120 ps ahead of the registers
(``flow/cts_pre.tcl``), which the tree builds as latency.

========================  ===============  ===============  ===============
Figure (slow unless       Baseline         Run 1b           Run 3
noted)
========================  ===============  ===============  ===============
setup, func               -221.2 ps        -170.3 ps        -96.0 ps
hold, func fast           +2.2 ps          +9.6 ps          +7.4 ps
worst clock slew          66.9 ps          54.6 ps          53.3 ps
clock tree check          fails            passes (6 of 6)  passes (6 of 6)
register skew             61.1 ps                           49.6 ps
router DRC                0                0                0
SLVT share                                                  15.6%
grid, M6 and M7 tracks                                      8.3%, 16.7%
========================  ===============  ===============  ===============

Sign-off itself was not run on these layouts. The rest of the setup miss
was RTL (run 06). The staging SRAMs are on a port path (``l1_rsp_valid``
into their enables) and are clocked about 106 ps before the register mean,
which sign-off's clocks check may judge.
