Global-route congestion and the floorplan
=========================================

Global routing of the first placements failed (GRT-0116). We traced the
overflow to its nets after each run and changed one cause at a time.

===  ======================================  ============  ========  =========  =======================
Run  Change                                  Overflow      M6        Die >100%  Result
===  ======================================  ============  ========  =========  =======================
1    start                                   110,767       72,958    28%        GRT-0116
2    West and East bands 67 and 12 um        92,510        58,168    23%        GRT-0116
3    staging channels 24 um (were 10)        76,404        50,888    20%        passes
4    new RTL (118,057 cells)                 79,959        53,461    20%        passes
5    staging macros 0 and 2, 1 and 3 share   28,368        15,621    10%        routes, 20 DRC
     a channel
===  ======================================  ============  ========  =========  =======================

Run 1 put the 16 port units (5,800 flip-flops) inside the upper arena because
the West band was too narrow, while the East band was nearly empty, so the
West band was widened to 67 um and the East band narrowed. Run 2's worst
nets were the staging macros' read data to the bank registers (the fill
path) and the write ports and staging to the banks, crossing the north
channels, which were widened. In runs 3 and 4 each half of the 512-bit
staging word needed macros 0 and 2, which sat in different channels, so
every fill bit crossed the staging row. Run 5 puts each pair's macros on one
channel and the north band is clean. What is left is the spine, carrying the
chained gather and the scatter, as the plan expected.

Run 5 routed with 20 violations, all M4 spacing (14) and corner spacing (6)
between stacked banks at y = 104.4 um: the planned 48 nm gap between the
banks' wide M4 supply pins became 24 nm on the track grid, where 72 nm is
needed. The macro script now asks for 120 nm, and run 6 routed clean.

Congestion pictures: ``congestion_grt2.png`` and ``congestion_grt5.png``.
