First synthesis and the bank count
==================================

The first synthesis of the whole RTL (07:23, BANKS from 8 to 40, slow
corner, registers kept by name) gave these counts. Area includes the macros.

=====  =======  =========  ========  ======================================
BANKS  Cells    Registers  Area um2  Estimated worst slack at 869 ps
=====  =======  =========  ========  ======================================
8      105,955  18,594     27,750    -404 ps
16     117,597  19,488     34,735    -165 ps core_clk, -391 ps axi_clk
24     129,639  20,382     41,949    -318 ps core_clk, -416 ps axi_clk
32     130,922  20,680     47,607    -278 ps core_clk, -417 ps axi_clk
40     143,156  21,440     54,674    -324 ps core_clk, -389 ps axi_clk
=====  =======  =========  ========  ======================================

No bank count comes near the planned 85,000 cells. Most cells are the
registers of the stack table, the ports and the spill/fill engine (about
19,000 flip-flops whatever BANKS is) and the select trees behind them, so
BANKS moves the count by only about 1,200 cells a bank. A hierarchical run of
the 07:27 RTL split the 110,000 cells it gave as: top-level gather and
scatter 31,000, 32 banks 19,000, stack table 13,000, read ports 12,000,
request unit 8,000, write ports 7,700, spill/fill 4,800, frame copy 4,400,
AXI registers 3,600, hit writer 3,500.

The cell area is on the plan's estimate (about 15,600 um2 of cells against
14,500), so the plan's 85,000 cells assumed a larger average cell than the
synthesis picks. We keep BANKS = 32. Eight banks would be nearest in count,
but the full-size design of the specification has 32 arena banks and 40
macros, the floorplan and review findings are built on them, and region
assignment below 32 banks is not written yet. This stays open: the cell
count is over the plan, and the RTL is to shed cells where the port and
request logic allow it.

Later RTL at BANKS = 32: 117,719 cells (07:36), 127,877 cells and 20,666
registers (08:49). The sign-off limits allow 1.5 times the limit file's
170,000 cells.
