RTL changes for setup, not landed
=================================

Two changes after freeze were written for the paths that release 1.0's
records name, put through the bench and an independent reading against the
specification, and judged in layout beside the repair settings of run 19.
Neither closed a layout, so neither is in release 1.1, whose RTL is release
1.0's.

The changes
-----------

Registered L1 acceptance and fill-select copies (spill/fill engine).
``l1_req_ready`` fed the engine's counters and record state in the cycle of
acceptance. The change sends it only to ``l1_req_valid`` and to one new
register (``l1_taken``), from which the link-read count, the spill job's
count and the record state's return to idle follow one edge later. The
request register loads only while empty, so the next acceptance is two edges
away and the kind of the accepted request is still held when the copy is
used. ``l1_rsp_ready`` then rises one edge after a lone read is accepted,
which the interface allows. The fill-data select, one register that reached
every bank, became eight copies, one for each group of four banks. The bench
got a case that drops and raises ``l1_req_ready`` for one cycle at every
offset of a spill, a fill and a record write (72 trials). All 12 bench runs,
sign-off's design, bench, coverage and mutant checks and equivalence of the
synthesized netlist passed, and hand-made copies that lose or double an
acceptance each failed the new case. The reading found no fault.

Generation stand-in (hit writer). A hit record took its wave's generation
from a 64-entry select driven by the ``hit_wave`` pins. The change writes
the generation one edge later from the registered wave, and in that one cycle
reads the announced count straight from the table in its place. The count
then holds exactly the requests accepted before the record, so the ports see
no change in any cycle. A formal comparison of the writer before and after
the change found identical outputs, and fails on each of three hand-made
faults of the stand-in. The bench catches two of them. The third (the
stand-in one generation ahead) only delays a lookup by one cycle, which no
port check can see, and is caught only by chance in ``test=resets`` seed 8.

Layouts
-------

All columns use run 19's settings, ``make final THREADS=8``, and the
release 1.0 synthesis script. Run 19's own column and the release layout
(grid of run 20) are given for comparison.

================================  ==========  ===========  ===========  ===========  ===========
Figure                            run 19      engine       engine,      engine,      engine,
                                  settings    change       grid         hit writer   hit writer,
                                                                                     grid
================================  ==========  ===========  ===========  ===========  ===========
synthesized cells                 138,008     141,436      141,436      144,051      144,051
global placement, worst estimate  -434 ps     n/a          -712 ps      -1,212 ps    -1,458 ps
after the tree and repair         -16.4 ps    -43.8 ps     -39.3 ps     -272.8 ps    -238.7 ps
global route, estimate            +2.5 ps     -14.3 ps     -25.5 ps     not reached  -380.8 ps
die above 100% at global route    n/a         n/a          11.3%        n/a          15.0%
after the repair after routing    +4.8 ps     -7.7 ps      -16.1 ps     not reached  -300.3 ps
setup, sign-off, func SS          +5.4 ps     +2.2 ps      -9.8 ps      not run      not run
================================  ==========  ===========  ===========  ===========  ===========

With the engine change alone, ``l1_req_ready`` no longer reaches any counter
or state (20 registers and -66.4 ps at placement before, 2 registers and
+53.6 ps after), and the fill select's worst end moved from -494.8 ps to
-39.4 ps at placement. The worst ends at sign-off then became ``hit_wave``
into ``u_hit_writer.queue_generation`` (+2.2 ps without the new grid,
-9.8 ps with it) and ``l1_rsp_data`` into a staging SRAM (-5.1 ps with the
grid). The eight 512-bit fill lane buses add about 3,400 cells and raise
the share of the die above 100% at global route from 7.1% to 11.3% with the
new grid.

With the hit writer change the placement itself came out far worse, and the
worst ends after the tree were offers from the write ports into the read
ports (``g_write_port[2].u_port.offer_error`` to
``g_read_port[7].u_port.offer_bank[2]``), which the change does not touch.
The cause was not traced. The stand-in adds a 64-entry select from the
queue's wave registers in front of the lookup, and the synthesized netlist
grew by 2,615 cells for it, much more than two 3-bit selects need. That run
was stopped during routing, and the run with the grid ended 300 ps short.

Both changes stay off the release. The RTL, its bench cases and the texts
for the review table exist as patches outside the repository and are not
committed, because no layout with them met timing.
