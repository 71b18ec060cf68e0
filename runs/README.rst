Runs
====

Each row is a run that decided something. Figures are at the slow corner in
functional mode unless noted. Records of the runs are beside this file.

====================  =========================  =========  =========  ========  ===========  =========  ==========
Run                   Stage reached              WNS (ps)   TNS (ns)   Hold      Overflow     DRC        Area um2
====================  =========================  =========  =========  ========  ===========  =========  ==========
first synthesis       synthesis, BANKS 8 to 40   est. -404  n/a        n/a       n/a          n/a        27,750 to
(07:23)                                                                                                   54,674
first placement       placement                  -538.2     -1,766     -17 ps    GPL 0.10     n/a        50,890
(07:39)
placement repair      placement + repair         -232.5     -383       +0.5 ps   n/a          n/a        n/a
(07:43)
global route 1        global route               -245       n/a        n/a       110,767      n/a        n/a
global route 5        detailed route             n/a        n/a        n/a       28,368       20         n/a
route 6 (08:49 RTL)   GDS                        -259.8     n/a        -7.0 ps   17,798       0          52,649
CI, commit a65d749    detailed route             -229.5     n/a        -0.7 ps   n/a          0          54,260
04 sign-off, 602527a  whole run, stopped in DRC  -210.5     -322.3     -1.0 ps   n/a          n/a        n/a
05 tree and hold,     GDS                        -96.0      -101.8     +7.4 ps   n/a          0          n/a
602527a
06 RTL 67ddeef        GDS                        -64.3      n/a        +12.2 ps  n/a          0          n/a
07 arbiter copy       GDS                        -103.4     n/a        +12.3 ps  n/a          0          n/a
08 port buffers,      GDS                        -53.4      n/a        +12.0 ps  n/a          0          54,302
70 um tree
08 sign-off slack     slack, electrical          -42.8      n/a        +11.7 ps  n/a          n/a        n/a
on 08
09 sign-off, 243bd24  whole run, DRC unfinished  -57.2      -9.1       pass      n/a          n/a        n/a
10 sign-off, 48b3269  whole run, disk full       n/a        n/a        n/a       n/a          n/a        n/a
11 functional fixes   bench, 240 runs            n/a        n/a        n/a       n/a          n/a        n/a
12 port pipeline,     GDS                        -57.0      -8.9       +12.2 ps  n/a          0          n/a
A to C
12 sign-off slack     slack, unfinished          -53.0      -3.0       +11.9 ps  n/a          n/a        n/a
on A to C
12 port pipeline,     GDS                        -34.5      -2.2       +11.9 ps  n/a          0          n/a
A to D
13 power grid         GDS, sign-off drop check   -161.6     n/a        +12.2 ps  n/a          0          n/a
14 clock tree,        global route               -95.0 to   n/a        +3.1 to   n/a          n/a        n/a
trunk, gate copies                               -108.7                +5.8 ps
15 setup repair       GDS, repair after routing  -28.6      -7.2       +12.0 ps  n/a          0          54,303
after routing
15 sign-off slack     slack, stopped on a full   -18.8      n/a        n/a       n/a          n/a        n/a
on 15                 disk before FF
16 sign-off, daf96d3  whole run, audit time-out  -30.2      -3.0       +10.0 ps  n/a          pass       24,502
17 sign-off, 0886a15  whole run, release 1.0     -30.2      -3.0       +10.0 ps  n/a          pass       24,502
18 release, 0886a15   release run, FAIL          -30.2      -3.0       +10.0 ps  n/a          pass       24,502
19 repair settings    GDS, sign-off slack        +5.4       0          +11.8 ps  n/a          0          n/a
on d9665dc
20 power grid,        GDS, sign-off drop check   -9.3       n/a        +9.6 ps   n/a          0          n/a
d9665dc and grid
21 RTL for setup,     GDS, sign-off slack        -9.8       n/a        n/a       n/a          0          n/a
not landed
22 release layout,    GDS, own checks            +8.5       n/a        +12.3 ps  n/a          0          n/a
9e5e3b8
23 sign-off, 9e5e3b8  whole run, release 1.1,    +7.2       0          +11.9 ps  n/a          pass       24,782
                      SIGNOFF PASS
24 release, 9e5e3b8   release run, SIGNOFF PASS  +7.2       0          +11.9 ps  n/a          pass       24,782
25 timing             repair's timing of run     +6.6       n/a        n/a       n/a          n/a        n/a
correlation           22's layout, new order
26 model arcs,        hand-off models against    n/a        n/a        n/a       n/a          n/a        n/a
layout C              the flat block, each port
                      within +0.5 ps
27 port registers A,  GDS, sign-off slack        -53.1      -0.34      +11.9 ps  n/a          0          n/a
inputs fixed too
27 port registers B,  GDS, sign-off slack        +5.8       0          +11.8 ps  n/a          0          n/a
outputs only
27 hit_wave           repair after routing       -35.3      n/a        +12.4 ps  n/a          n/a        n/a
registers fixed
27 layout C,          GDS, sign-off slack        +11.9      0          +11.9 ps  n/a          0          n/a
3721939
27 layout D, without  GDS, sign-off slack        +24.0      0          +12.0 ps  n/a          0          n/a
l1_req_ready cone
28 sign-off, 3721939  whole run, release 1.2,    +11.9      0          +11.9 ps  n/a          pass       24,788
                      SIGNOFF PASS
29 DRC draws,         sign-off's DRC, seeds 1    n/a        n/a        n/a       n/a          pass, 4    n/a
3721939               to 4                                                                    draws
30 release, 3721939   release run, SIGNOFF PASS  +11.9      0          +11.9 ps  n/a          pass       24,788
31 layout, 1c68b55    GDS, sign-off timing,      +4.1       0          +1.0 ps   n/a          0          n/a
                      one slew over
31 sign-off, 056ada7  whole run, release 1.3,    +4.1       0          +1.0 ps   n/a          pass       n/a
                      unfinished, no verdict
32 sign-off, b50db30  whole run, release 1.3,    +4.1       0          +1.0 ps   n/a          pass       24,997
                      SIGNOFF OPEN (latency)
33 layout, 5924c05    GDS, spill-area mend       -19.3      -0.059     +12.3 ps  n/a          0          n/a
33 layout, a98dc6f    GDS, late clock in the     +8.1       0          +12.3 ps  n/a          0          n/a
                      repair after routing
33 sign-off, a98dc6f  whole run, release 1.4,    +7.5       0          +11.9 ps  n/a          pass       25,237
                      SIGNOFF FAIL (port skew)
34 layout, 5a65537    GDS, generation registers  +1.6       n/a        +12.3 ps  n/a          0          n/a
                      moved, clock slew 70.8 ps
34 layout, clock net  GDS, no late port          -0.6       n/a        +12.3 ps  n/a          0          n/a
split                 registers
34 layout, 296e17d    GDS, late port registers   +4.5       0          +12.3 ps  n/a          0          n/a
                      within the rule, Vt pass
34 sign-off, 296e17d  whole run, release 1.5,    +5.6       0          +12.0 ps  n/a          pass       25,292
                      SIGNOFF OPEN (latency)
====================  =========================  =========  =========  ========  ===========  =========  ==========

The CI row comes from ``make ci`` on a clean clone of commit ``a65d749``;
``ci_a65d749.txt`` holds excerpts of its reports. Hold is at the fast corner
from the CI row on. Rows 04, 09, 16 to 19, 21, 23 and 24 and the second rows of 08, 12 and 15 are sign-off's own figures, the
others the flow's check (``scripts/check_flow.tcl``). Row 21 is its layout with the engine change and the
new grid; the other layouts of that record are in its table. Run 08 is the layout
of commit ``aef704e``. Row 25 is the repair's own timing with the constraints read after the wires,
where the flow check read +9.8 ps and sign-off (run 23) +7.2 ps. Rows 27 with sign-off slack are sign-off's own
figures from ``signoff run --only slack``; the ``hit_wave`` row is the repair's own timing. Rows 28
to 32 are sign-off's own; the first row 31 is ``signoff run --only timing`` on the layout before the
repair's second round. The two layout rows 33 are the flow's final report (hold: the repair's own timing),
and the sign-off row 33 is sign-off's own. The three layout rows 34 are the flow check
(``make check-flow``) on each final layout, and the sign-off row 34 is sign-off's own.

``signoff.csv`` is written by sign-off's ``--record`` in ``make signoff``, and
holds the figures of run 34. ``signoff_daf96d3.txt``, ``signoff_0886a15.txt``,
``signoff_9e5e3b8.txt``, ``signoff_3721939.txt``, ``signoff_056ada7.txt``, ``signoff_b50db30.txt``, ``signoff_a98dc6f.txt`` and ``signoff_296e17d.txt`` hold excerpts of the logs of
runs 16, 17, 23, 28, 31, 32, 33 and 34,
and ``release_0886a15.txt``, ``release_9e5e3b8.txt`` and ``release_3721939.txt`` of runs 18, 24 and 30. ``ci_10c6ef3.txt``, ``ci_b3a40fa.txt``, ``ci_695342b.txt``, ``ci_9e5e3b8.txt``, ``ci_b4f2a9c.txt``, ``ci_9a27bec.txt``,
``ci_c378366.txt`` and ``ci_a372a9c.txt`` hold
excerpts of ``make ci`` on clean clones of commits ``10c6ef3``, ``b3a40fa``, ``695342b``, ``9e5e3b8``, ``b4f2a9c``, ``9a27bec``,
``c378366`` and ``a372a9c`` beside the locked limits. The last two ran on a new machine, slower than the one
before, one after the other with nothing else running: 31.7 minutes with sign-off's early checks after the
flow, and 26.9 minutes with them beside the clock tree and routing. ``ci_056ada7.txt`` holds excerpts of
``make ci`` on a clean clone of ``056ada7``, 36.6 minutes with run 31 running beside it. ``ci_0628115.txt`` holds excerpts of
``make ci`` on a clean clone of ``0628115``, the records of run 32, 30.3 minutes with nothing else running. ``ci_6171fc8.txt`` holds excerpts of
``make ci`` on a clean clone of ``6171fc8``, 31.1 minutes with run 33 running beside it. ``ci_5a7d920.txt`` holds excerpts of
``make ci`` on a clean clone of ``5a7d920``, the records of run 33, 22.1 minutes with nothing else running. ``ci_296e17d.txt`` holds excerpts of
``make ci`` on a clean clone of ``296e17d``, 27.9 minutes with run 34 running beside it. ``ci_1d1a965.txt`` holds excerpts of
``make ci`` on a clean clone of ``1d1a965``, the records of run 34, 24.4 minutes with nothing else running.
