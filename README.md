# Valencia-PFA

Valencia-PFA is the ray-tracing payload frame allocator of one GPU shader
core. Callable and hit shaders push and pop payload frames on per-wave stacks
for 64 waves. The frames live in a 32-bank SRAM arena that the SIMD lanes
read and write over eight read ports and eight write ports, the traversal
unit writes hit records into the top frame, and when a wave's region fills,
its deepest blocks spill to the L1 over a 512-bit link and are filled back on
pops. The block is laid out flat on ASAP7's seven-metal stack (M1 to M7) at
1.15 GHz (`core_clk` 0.869 ns), with 40 SRAM macros.

This is release 1.5, design commit `296e17d`. **The block is not signed
off.** Its read latency misses the requirement, which signoff/pending lists:
a read accepted 1 to 5 cycles after a frame request of its wave takes up to
11 cycles against 6 (reads on an idle wave take 6). The whole sign-off run
of this release (run 34, `make signoff` in the main checkout at commit
`296e17d`, whose placed and final DEF a clean clone of that commit rebuilt
exactly) ends in SIGNOFF OPEN: 28 checks pass, and the goals check is open
on the read latency alone. Timing (setup at the slow corner +5.6 ps, hold
+12.0 ps), port skew (29.3 ps at most against 43.45 ps), the electrical
limits, the static IR drop (2.31% on VDD, 2.70% on VSS), DRC, routing, the
rest of the timing audit, equivalence, the bench, coverage and mutants all
pass. The own checks of `make signoff` pass but two, both listed in
signoff/pending: the bench at 20 banks, which fails one directed region
case, and the floorplan check, whose utilization at placement is 62.6%
against its band of 56% +- 6. Release 1.5 carries the RTL of release 1.4
in a new layout, which closes the hit writer's paths from `hit_wave` by
placement instead of clocking its port registers later than sign-off's
port-skew rule allows.
The outline (core 258.714 x 336.420 um, die 260.874 x 338.580 um),
BANKS = 32, the payload of 8 cycles, the grid and the locked limits are those
of releases 1.0 to 1.4.

## Releases

A clean clone of main carries no tags, so each release is named by its
design commit. `make release-rebuild RELEASE_COMMIT=<commit>` clones the
repository at that commit into `build/releases/` and builds its layout there
at 8 threads (`RELEASE_TARGET=signoff` runs sign-off as well); it prints the
final DEF's checksum. On release 1.1's commit it took 14 minutes and gave
exactly run 23's DEF (`449db1be01d5e66daf00df1a8dd6d6a7`).

| Release | Design commit | Sign-off run | Verdict |
|---|---|---|---|
| 1.0 | `0886a15` | run 17 (`make signoff`), run 18 (`make release`) | SIGNOFF OPEN, 27 checks pass, setup (-30.2 ps) and IR drop (3.64%) pending; release run SIGNOFF FAIL on those two |
| 1.1 | `9e5e3b8` | run 23 (`make signoff`), run 24 (`make release`) | SIGNOFF PASS, 29 checks; release run SIGNOFF PASS, 30 checks |
| 1.2 | `3721939` | run 28 (`make signoff`), run 30 (`make release`) | SIGNOFF PASS, 29 checks; release run SIGNOFF PASS, 30 checks |
| 1.3 | `056ada7` | run 32 (`make signoff`; run 31 did not end) | SIGNOFF OPEN, 28 checks pass, the read latency goal pending; no release run, since its bars allow nothing open |
| 1.4 | `a98dc6f` | run 33 (`make signoff`) | SIGNOFF FAIL, 27 checks pass, clocks failed (port skew of the six late-clocked hit writer registers), the read latency goal pending; no release run |
| 1.5 | `296e17d` | run 34 (`make signoff`) | SIGNOFF OPEN, 28 checks pass, the read latency goal pending; no release run, since its bars allow nothing open |

## Changes since release 1.4

The RTL is that of release 1.4; the layout and the repair after routing
changed.

- After the first global placement, the six registers of the hit writer's
  generation queue move beside the 64-way select of the generation table
  that feeds them, with the cells that feed them alone
  (`flow/cone_registers.tcl`). The placer put them beside the logic that
  reads them, about 120 um from the select, and on release 1.4's first
  layout their setup from `hit_wave` missed by 19.3 ps.
- The repair after routing clocks a port register later only while its
  clock arrives at most 10 ps after the port registers' mean at the slow
  corner, so that one buffer leaves it within sign-off's 43.45 ps. Release
  1.4's six late registers stood up to 69.5 ps from that mean.
- A clock driver that is already the largest buffer and still drives a pin
  over 55 ps hands its slow loads to a new buffer halfway to them; one tree
  net of the new placement read 70.8 ps at the slow corner.
- A last setup repair on the final wires swaps cells to faster Vt and keeps
  every wire, since rerouting the changed nets moves the delays of the nets
  beside them by up to 10 ps.

## Changes in release 1.4

- A write of `SPILL_BASE_*` or `SPILL_STRIDE` is refused from the edge at
  which the L1 takes a block or record until that line is read back. The
  request unit registered its flag for a line in the L1 before the
  register file registered it again, so `STATUS[0]` rose one cycle after
  `STATUS[1]` fell: a write accepted three `core_clk` edges after the L1
  took the only line in it was answered OKAY and moved the spill area under
  that line, and a `STATUS` read there returned 0. The flag now reaches the
  register file without its own register.
- The spill runs of the bench accept a spill-area write at each edge from
  E-12 to E+8 and a `STATUS` read at each edge from E to E+8 around the
  L1's taking of one block or one record, E being that edge; the four
  variants failed at E+3 on release 1.3's RTL. The bench's model follows a
  spill-area write whose answer the engine's state leaves open from the
  first edge that shows the response, and its L1 can take a line one cycle
  after it is offered.
- The repair after routing clocks a register later when its data pin stays
  short of the aim while its outputs keep 100 ps of setup and its data pin
  30 ps of hold: its clock pins move behind a buffer on the same leaf,
  placed among them, up to three in series. The new RTL's layout placed
  the hit writer's generation queue 120 um from the table that `hit_wave`
  selects from, and its data pins missed by up to 19.3 ps at the slow
  corner; six registers sat behind one to three buffers each. Those
  registers take a port, so the step broke sign-off's port-skew rule,
  which release 1.5 mends.
- At placement the cells, taps and buffers take 62.6% of the core, against
  61.9% in release 1.3, above the floorplan check's band of 56% +- 6; the
  miss is listed in signoff/pending.

## Changes in release 1.3

- Below 32 banks a request that must be dropped, accepted right behind a
  read of a wave whose region had been taken back, no longer stops the
  block. The read waited at its port for a region, the dropped request
  waited behind the read, and the request unit ignored the port's region
  request for the wave that its apply stage held. It now ignores it only
  while that stage holds a request without an error, or in the cycle in
  which a dropped one rewrites the entry.
- Below 32 banks the region is taken back from the wave with the largest
  idle age, the lowest wave number winning a tie, as the specification
  says. A 4-bit idle age for each wave counts 256-cycle periods since its
  last access, hit record or request. Before, a clock sweep took the
  region of the lowest-numbered holder that no request had used.
- With `WATERMARK.LOW` above `HIGH`, background spill takes nothing from a
  wave that holds LOW blocks or fewer; it took every block below the top
  frame.
- The workload run measures reads accepted right behind a frame request of
  their wave, and the read-latency figure is now 11 cycles (listed as not
  met). The bench has cases for the three faults above, each seen to fail
  on the RTL of release 1.2, and `make signoff` runs the bench at 8, 20 and
  40 banks as well.
- The repair after routing has a second round for data drivers over 290 ps
  on the new wires: in run 31 the hold repair had left two weak hold
  buffers before `scan_out[16]` and `scan_out[17]`, one of which sign-off
  read at 324.5 ps against the kit's 320 ps.
- The interface, the specification and the integration notes require
  `axi_clk_en` to toggle at 575 MHz through a core reset, and the interface
  closes eleven points that a reader had to guess.

Of these, only the background-spill change and the repair's second round
reach the layout at 32 banks, since the region logic is not built there.

![Routed layout of release 1.5: placement density, the 40 macros and the M6 and M7 grid (make final-picture on the DEF of run 34)](runs/routed_layout.png)

## Targets and measured results

Every figure comes from run 34 unless noted, `make signoff THREADS=8
SIGNOFF_JOBS=4` in the main checkout at commit `296e17d` beside the locked
limits, 27 Dec from 18:55 to 22:13 (`runs/34_release_signoff.rst`). Its
layout was built there at 8 threads by the stages of `make final` and `make
route-eco`, and a clean clone of `296e17d` rebuilt the same final DEF
(`4e6a1ae20fe205bb49050ac6cb843d1e`). Figures marked (S) are sign-off's
own; the rest come from the project's checks that `make signoff` runs after
it. The hand-off figures come from `make handoff` and `make
handoff-figures`, and the port groups from `make boundary-report` on run
34's timing, all on the same DEF. The DRC draws of run 29 were on release
1.2's layout. `make ci` passed 10 of 10 steps in 27.9 minutes on a clean
clone of commit `296e17d` beside the locked limits, with run 34 running
beside it (`runs/ci_296e17d.txt`), and in 24.4 minutes on a clean clone of
commit `1d1a965`, the run 34 records, with nothing else running
(`runs/ci_1d1a965.txt`).

| Target | Limit | Measured | State |
|---|---|---|---|
| Setup, func, slow corner | slack >= 0 | +5.6 ps (`l1_rsp_data[17]` to the staging SRAM `u_spill_fill.g_stage[2].u_sram.u_ram`, an estimate on typical-only SRAM views) (S) | met |
| Output budgets, func, slow corner | slack >= 0, and 10 ps or more without the repair's aim | +116.2 ps or more (north); west +185.7, south +245.0, east +541.0 ps (S) | met |
| Input groups, func, slow corner | no group worse than release 1.1 | west +7.2 (1.1: +18.3), north +5.6 (+7.2), south +12.9 (+17.1), east +118.2 (+202.2) ps (S) | not met |
| Setup, func, typical and fast; shift, every corner | slack >= 0 | +77.0 and +116.5 ps; +4,217.4 ps or more (S) | met |
| Hold, every mode and corner | slack >= 0 | +12.0 ps, func and shift, fast corner (`g_write_port[0].u_port.fresh_wave[1]` to `g_write_port[0].u_port.fresh_wave[2]`, a scan path) (S) | met |
| Port buffers, slew, capacitance | sign-off electrical | 13 of 13 items, worst data slew 280.7 ps against 320 (S) | met |
| Router DRC on M1 to M7 | 0 | 0 violations, 0 shorts, 0 of 189,417 signal nets open (S) | met |
| DRC, sign-off's deck | no rule beyond a stock block's | passes on 184 of 918 windows (S); the four more draws of run 29 were on release 1.2's layout | met |
| Clock slew, every pin, mode and corner | <= 60 ps | 52.2 ps at the slow corner | met |
| SLVT share of cells | <= 25% | 22.99% of 184,379 cells | met |
| Utilization at placement | 56% +- 6 points (the floorplan check's band; the requirement starts at 56%) | 62.6% of the core (release 1.3: 61.9%) | not met, listed in signoff/pending |
| Grid share of M6 and M7 tracks | <= 20% | 12.3% and 16.7% | met |
| Static IR drop per rail | <= 3% | 2.31% VDD, 2.70% VSS (S) | met |
| Layers in the GDS and the abstract | none above M7 | M1 to M7 only | met |
| Technology files | only removals | check passes | met |
| Die area | <= 88,327 um2 | 88,327 um2 (260.874 x 338.580 um) (S) | met |
| Equivalence with the RTL | equal | synthesized and routed netlists (S) | met |
| Payload ports against release 1.1 | equal in every state | 993 and 652 compared bits proven (`make port-equiv`, CI on `296e17d`) | met |
| Scan shift through every chain | all pass | 32 chains of 765 or 766 flops | met |
| Control outputs after reset | never unknown | four-state check passes on the RTL and on the final netlist | met |
| Synthesized cells | about 133,000 (first estimate 85,000) | 137,841 in sign-off's count (S), 24,481 registers | met |
| `bench_wave_payload_cycles` | <= 8 | 8 (S) | met |
| `bench_read_latency_cycles` | <= 6 | 11 (S): reads accepted 1 to 5 cycles after a frame request of their wave take 7 to 11; reads on an idle wave take 6 | not met |
| Bench runs | all pass | 12 of 12 (S), and 12 of 12 in the four-state simulator | met |
| Bench at 8, 20 and 40 banks | all pass | 3 of 3 at 8 and 40 banks, 2 of 3 at 20: the banks run fails its earlier directed region case (`make bench-banks`) | not met at 20 banks |
| Coverage, lines and branches | 90% each | 100% of 1,463 lines, 99.5% (606 of 609) branches; the uncovered points are the 3 branches of release 1.2 (S) | met |
| Mutants caught | 26 of 30, 14 of 20 in control | 29 of 30, 19 of 20 (S); survivors 22 and 100 | met |
| Gate-level bench, synthesized and final netlists | all runs pass | every run passes (S) | met |
| Hand-off views | agree, nothing above M7 | 2,948 ports agree in LEF, three models, netlists, pin order (`make handoff-check`) | met |
| Hand-off models against the flat block, each edge | within 2 ps optimistic | +0.5 to -0.8 ps (slow), +0.2 to -0.7 ps (typical), +0.1 to -0.7 ps (fast), 2,946 ports (`make handoff-compare`) | met |
| Timing audit: constraints, exceptions, unconstrained paths, clocks | pass | exceptions 3 of 3, constrained 19 of 19, sdc 20 of 20, clocks 13 of 13 items; `core_clk` port skew 29.3 ps (slow, `u_frame_copy.write_first[3]`), 23.0 (typical), 19.6 (fast) against 43.45 ps, 4,201 port registers (S) | met |
| Sign-off (`signoff run`, whole) | SIGNOFF PASS | SIGNOFF OPEN: 28 checks pass, the goals check is open on the read latency, which is pending (S) | not met |

Sign-off's power on its workload run at the typical corner is 263.5 mW,
with the SRAM macros' share an estimate from the SRAM power allowance; the
cell area is 25,292 um2, and the wire length 2,787,714 um (run 34; release
1.4: 264.2 mW, 25,237 um2, 2,756,360 um, run 33).

## Closed and open

Closed: the interface specification (`doc/interface.rst`), the
specification with its floorplan, clocking, grid budget and RTL freeze, the
review table, two Murphi models of the spill/fill ordering and the request
pipeline, the constraints for the `func` and `shift` modes, the seven-metal
kit set-up and its check, the bench with its directed runs for every
ordering case of the review and every reset case of the requirements, and a
flow that takes the full design from synthesis through scan, placement,
clock tree, routing and a setup, slew and hold repair after routing to GDS,
with hand-off views (`make handoff`) and their read-back check. The
hand-off models agree with the flat block at every port and edge, every
output meets its budget through placement rather than the repair's aim, and
the repair and the flow check read their wires as sign-off does. In release
1.3 the three region and background-spill faults are mended, each with a
bench case that failed on release 1.2's RTL, and in release 1.4 the
spill-area refusal, with a bench case that failed on release 1.3's RTL.
Release 1.5 lays that RTL out with every port register within sign-off's
port-skew rule.

Open (`signoff/pending` lists the first three):

- The read latency is 11 cycles against the requirement's 6. A read
  accepted 1 to 5 cycles after a frame request of its wave, a dropped
  request included, waits at its port until the frame copy beside the ports
  shows that request, which it does one edge after the request applies, and
  is answered on the twelfth edge after the request's acceptance. Reads on
  an idle wave take 6 cycles. Meeting it would need the request's new frame
  at the ports within about two cycles of its acceptance, ahead of the
  numbering, wait and apply stages; this release does not attempt it, and
  the interface states the longer latency.
- `make bench-banks` fails one case at 20 banks: the directed region case
  queues wave 0's reads right behind the push that needs a region, so by the
  specification's idle-age rule wave 1, not wave 0, loses its region. The
  case expects wave 0 and is kept as it is. It passes at 8 banks, and the
  new region cases pass at 8 and 20.
- The floorplan check fails: at placement the cells, taps and buffers with
  the macros take 62.6% of the frozen core, against the check's band of
  56% +- 6 points (release 1.3: 61.9%). The outline and the placement
  settings did not change; the new RTL, with one register fewer, led
  synthesis and placement's repair to about 600 um2 more cells, which is
  not traced further here.
- The input groups do not keep release 1.1's slack at the slow corner:
  west +7.2 ps (1.1: +18.3), north +5.6 ps (+7.2), south +12.9 ps (+17.1)
  and east +118.2 ps (+202.2). The worst input end is `l1_rsp_data[17]`
  into a staging SRAM (north). Against release 1.4 the west group lost
  7.2 ps and the north group 1.9 ps on the new placement and tree, and the
  south group gained 0.6 ps. Two layouts of the same flow differed by about
  12 ps at these ends (run 27); the losses are not traced further here.
- The repair's and the flow check's timing still differ from sign-off's by
  the router's extraction (up to 5.7 ps optimistic on the release 1.2
  layout; on this layout the flow check read +4.5 ps and sign-off +5.6 ps
  at the slow corner), by both corners being loaded in the repair, and by two behaviours
  of the router's timer that make outputs about 40 ps and AXI inputs about
  60 ps pessimistic (run 25). These are not settings, so they stay; the
  repair's aim of 12 ps covers the first. Data slew is the same case: the
  router read 308.0 ps where sign-off read 324.5 ps (run 31), which the
  repair's second round now covers with an aim of 290 ps.
- Sign-off's DRC draws cover 184 of the die's 918 windows each. The command
  does not say which windows a draw took, so the share of the die that the
  draws cover together is not known, and the four extra draws of run 29 were
  on release 1.2's layout.
- Two mutants of the draw survive (22, `won_valid` of bank 16 reset to 1,
  and 100, AXI write data taken on non-accepting edges; the latter was 101
  in release 1.3's draw). Both are argued in
  `doc/verification.rst` as changes that no check the interface supports can
  see, and stay listed.
- The feed-point currents in the integration notes and the SRAM power in the
  drop check rest on the SRAM power allowance, and the SRAM timing on
  typical-only views, so these figures are estimates.

## Using it

The test command is `make ci`, which `.ci/run` calls on a clean clone. It
runs sign-off's lock, design, bench, coverage and mutant checks beside the
flow, the kit check, the payload port comparison with its self-test, every
bench run in the four-state simulator, the flow at
full size through detailed routing and its repair with its own checks and
equivalence, and sign-off's early checks on the placed DEF, which start
beside the clock tree and routing once placement is saved. CI does not run
the bench at 8, 20 and 40 banks, where the region cases run. `make
signoff` rebuilds the layout from a clean checkout and runs the whole
sign-off command, the own checks of the final layout and the bench at 8, 20
and 40 banks; it exits non-zero while any of them fails, as the bank bench
and the floorplan check do now. CI reports a failing flow check that
signoff/pending lists and goes on.

| Command | What it does |
|---|---|
| `make synth` | synthesis at BANKS = 32 (`BANKS=N` to change) |
| `make place`, `make final` | layout to placement, or to GDS |
| `make route-eco` | the repair after routing again, from the saved routed layout, then fill, GDS and the views |
| `make checks` | own checks of the kit copy, floorplan, SLVT share, clock tree, flow, grid tracks |
| `make signoff` | layout to GDS, then the whole sign-off command, the own checks of the final layout and the bench at 8, 20 and 40 banks |
| `make release` | sign-off's release bars on the layout that `make signoff` left |
| `make release-rebuild RELEASE_COMMIT=<commit>` | a release's layout rebuilt from its commit in `build/releases/` (`RELEASE_TARGET=signoff` for its sign-off too) |
| `make boundary-report` | each port group's worst input and output slack from sign-off's timing, with register-to-pin distances and repeaters (run 27) |
| `make port-paths` | the worst setup path from a group of input ports (`PORTS`) at the slow corner with sign-off's parasitics, and where its register stands |
| `make timing-correlation` | setup slack of the final layout at the same endpoints in the repair's timing, the flow check and sign-off's last run (run 25) |
| `make final-picture` | the routed picture in `runs/` (`runs/routed_layout.png`) |
| `make handoff` | GDS, abstract LEF, Liberty and SPEF for each corner, netlists, pin order, SDC for each mode and the seven-metal set-up in `build/handoff/` |
| `make handoff-check`, `make handoff-figures` | the hand-off views read back, and every figure of the integration notes |
| `make feed-currents` | the current at each feed point of each rail from a sign-off run's drop report (`FEED_IR=FOLDER`), and its self-test `make feed-currents-selftest` |
| `make xcheck` | four-state simulation: no control output unknown after reset |
| `make xcheck-netlist` | the same on the final netlist (`XCHECK_NETLIST=FILE` for another) |
| `make equiv` | equivalence of the last layout netlist with the RTL |
| `make port-equiv`, `make port-equiv-selftest` | the payload ports proven equal to their release 1.1 RTL, and the same with a fault that must fail |
| `make scan-shift` | shift through every scan chain of the final netlist (`SCAN_NETLIST=FILE` for another) |
| `make bench`, `make bench-banks` | testbench runs, and the bench at 8, 20 and 40 banks |
| `make bench-four-state` | every bench run in the four-state simulator |
| `make model` | the Murphi models (needs the Debian package rumur) |
| `make ci` | everything that CI runs |

The machine's `signoff` command is the sign-off tool the project needs
(`signoff run signoff/valencia_pfa.toml`); only SIGNOFF PASS is signed off.
The synthesis, layout, simulation and equivalence tools, their versions and
which step each runs are described in `tools/README.rst`.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/`, `models/` | RTL, one module per file, and behavioural models of the three SRAMs |
| `tb/`, `tests/` | testbench, reference model, own test inputs |
| `constraints/` | `func.sdc` and `shift.sdc` |
| `flow/`, `scripts/` | layout hooks and settings, own checks |
| `tools/` | everything that names the team's tools |
| `model/` | Murphi models |
| `doc/` | specification, interface, integration notes, design review, verification plan |
| `signoff/` | sign-off configuration, the locked limits, open items |
| `runs/` | run table, run records, pictures and report excerpts |
