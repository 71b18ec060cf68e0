# Valencia-PFA

Valencia-PFA is the ray-tracing payload frame allocator of one GPU shader
core. Callable and hit shaders push and pop payload frames on per-wave stacks
for 64 waves. The frames live in a 32-bank SRAM arena that the SIMD lanes
read and write over eight read ports and eight write ports, the traversal
unit writes hit records into the top frame, and when a wave's region fills,
its deepest blocks spill to the L1 over a 512-bit link and are filled back on
pops. The block is laid out flat on ASAP7's seven-metal stack (M1 to M7) at
1.15 GHz (`core_clk` 0.869 ns), with 40 SRAM macros.

This is release 1.2, design commit `3721939`. **The block is signed off.** The whole
sign-off run of this release (run 28, `make signoff` on a clean clone of
commit `3721939`) ends in SIGNOFF PASS with 29 checks passing and nothing
pending: setup at the slow corner is met by 11.9 ps, hold by 11.9 ps, every
output budget by 135.5 ps or more, and the static IR drop is 2.32% on VDD
and 2.72% on VSS. `make signoff` exits 0 with every own check passing. The
release run on the same build (run 30, `make release`, sign-off's release
bars) ends in SIGNOFF PASS with 30 checks passing and the same figures. The outline (core 258.714 x 336.420 um, die 260.874 x
338.580 um), BANKS = 32, the read latency of 6 cycles, the payload of 8, the
grid and the locked limits are those of releases 1.0 and 1.1.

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

## Changes since release 1.1

- The hand-off timing models agree with the flat block at every port and
  edge, within +0.5 to -1.3 ps against the check's 2 ps. Release
  1.1's were up to 16.3 ps optimistic at three inputs, because the router's
  model writer leaves out paths through an arc between two outputs of a
  cell, which the kit gives only the full adder `FAx1` (CON to SN) and
  `HAxp5`. The read and write ports now take `pl_rd_rsp_ready`,
  `pl_rd_req_valid` and `pl_wr_valid` only as a select (proven equal to
  release 1.1's ports by `make port-equiv`, design review row 23), and
  synthesis and the flow bar `FAx1` (runs 26 and 28).
- Each output's launch register (1,195 of 1,206 outputs), and the 20
  registers that `l1_req_ready` reaches through logic, are fixed beside their
  pins before global placement. Every output now meets its budget by
  135.5 ps or more at sign-off's slow corner, where the north link had
  36.2 ps, without the repair's aim (run 27).
- The repair after routing and the flow check read the routed wires before
  the constraints, as sign-off does, and the repair aims 12 ps past zero,
  from the spread measured against sign-off (run 25, `make
  timing-correlation`).
- Sign-off's DRC deck ran on four more draws of windows (run 29), and CI
  also runs `make port-equiv` and its self-test, with sign-off's early checks
  beside the flow's routing, so that it keeps within 30 minutes.

![Routed layout of release 1.2: placement density, the 40 macros and the M6 and M7 grid (make final-picture on layout C of run 27, the DEF of run 28)](runs/routed_layout.png)

## Targets and measured results

Every figure comes from run 28 unless noted, `make signoff THREADS=8
SIGNOFF_JOBS=4` on a clean clone of commit `3721939` (26 Dec, 06:53 to
09:14) beside the locked limits. Figures marked (S) are sign-off's own, the
rest come from the project's checks that `make signoff` runs on the same
layout. The hand-off figures come from `make handoff` and `make
handoff-figures`, and the port groups from `make boundary-report`, both on
layout C of run 27, whose DEF equals run 28's; the DRC
draws are run 29, on run 28's build. `make ci` passed 10 of 10 steps in 27
minutes (14:25 to 14:52) on a clean clone of commit `a372a9c` beside the
locked limits, with nothing else running (`runs/ci_a372a9c.txt`). On the same
machine, commit `c378366` had taken 32 minutes (`runs/ci_c378366.txt`), since
sign-off's early checks ran after the flow for 7.5 minutes; from commit
`65f4cbe` on they run beside the clock tree and routing. The commits after
the design commit add the port comparison to CI, reporting scripts, records
and documents, and change how CI runs; none changes the design or the flow.

| Target | Limit | Measured | State |
|---|---|---|---|
| Setup, func, slow corner | slack >= 0 | +11.9 ps (`hit_wave[3]` to `u_hit_writer.queue_generation[2]`) (S) | met |
| Output budgets, func, slow corner | slack >= 0, and 10 ps or more without the repair's aim | +135.5 ps or more (north); west +226.3, south +241.6, east +472.5 ps (S, run 27) | met |
| Input groups, func, slow corner | no group worse than release 1.1 | west +16.5 (1.1: +18.3), north +18.0 (+7.2), south +11.9 (+17.1), east +133.8 (+202.2) ps (S, run 27) | not met for west, south and east |
| Setup, func, typical and fast; shift, every corner | slack >= 0 | +100.0 and +142.5 ps; +4,219.9 ps or more (S) | met |
| Hold, every mode and corner | slack >= 0 | +11.9 ps, func and shift, fast corner (S) | met |
| Port buffers, slew, capacitance | sign-off electrical | 13 of 13 items (S) | met |
| Router DRC on M1 to M7 | 0 | 0 (S) | met |
| DRC, sign-off's deck | no rule beyond a stock block's | passes on 184 of 918 windows (S), and on 184 of 918 in each of four more draws, seeds 1 to 4 (S, run 29) | met |
| Clock slew, every pin, mode and corner | <= 60 ps | 53.5 ps at the slow corner | met |
| SLVT share of cells | <= 25% | 21.32% of 179,525 cells | met |
| Grid share of M6 and M7 tracks | <= 20% | 12.3% and 16.7% | met |
| Static IR drop per rail | <= 3% | 2.32% VDD at arena bank 15, 2.72% VSS at a link-table macro (S) | met |
| Layers in the GDS and the abstract | none above M7 | M1 to M7 only | met |
| Technology files | only removals | check passes | met |
| Die area | <= 88,327 um2 | 88,327 um2 (260.874 x 338.580 um) (S) | met |
| Equivalence with the RTL | equal | synthesized and routed netlists (S) | met |
| Payload ports against release 1.1 | equal in every state | 993 and 652 compared bits proven (`make port-equiv`) | met |
| Scan shift through every chain | all pass | 32 chains of 765 or 766 flops | met |
| Control outputs after reset | never unknown | four-state check passes on the RTL and on the final netlist | met |
| Synthesized cells | about 133,000 (first estimate 85,000) | 138,697 (S), 24,482 registers | met |
| `bench_wave_payload_cycles` | <= 8 | 8 (S) | met |
| `bench_read_latency_cycles` | <= 6 | 6 (S) | met |
| Bench runs | all pass | 12 of 12 (S), and 12 of 12 in the four-state simulator | met |
| Coverage, lines and branches | 90% each | 100% (1,448 of 1,448), 99.50% (592 of 595) (S) | met |
| Mutants caught | 26 of 30, 14 of 20 in control | 29 of 30, 19 of 20 (S) | met |
| Gate-level bench, synthesized and final netlists | all runs pass | every run passes (S) | met |
| Hand-off views | agree, nothing above M7 | 2,948 ports agree in LEF, three models, netlists, pin order (`make handoff-check`) | met |
| Hand-off models against the flat block, each edge | within 2 ps optimistic | +0.5 to -1.3 ps (slow), +0.1 to -0.7 ps (typical and fast), 2,946 ports (`make handoff-compare`) | met |
| Timing audit: constraints, exceptions, unconstrained paths, clocks | pass | 20, 3, 19 and 13 items pass (S) | met |
| Sign-off (`signoff run`, whole) | SIGNOFF PASS | SIGNOFF PASS, 29 checks pass, nothing pending (S) | met |
| Release run (`signoff run --release`) | SIGNOFF PASS | SIGNOFF PASS, 30 checks pass, on run 28's build (S, run 30, 10:11 to 12:19) | met |

Power at the workload is 263.1 mW with the SRAM allowance (S), and the cell
area 24,788 um2 in a core of 87,037 um2 (S).

## Closed and open

Closed: the interface specification (`doc/interface.rst`), the
specification with its floorplan, clocking, grid budget and RTL freeze, the
review table, two Murphi models of the spill/fill ordering and the request
pipeline, the constraints for the `func` and `shift` modes, the seven-metal
kit set-up and its check, the bench with its directed runs for every
ordering case of the review and every reset case of the requirements, and a
flow that takes the full design from synthesis through scan, placement,
clock tree, routing and a setup, slew and hold repair after routing to GDS,
with hand-off views (`make handoff`) and their read-back check. In release
1.2 the hand-off models agree with the flat block at every port and edge,
every output meets its budget through placement rather than the repair's
aim, and the repair and the flow check read their wires as sign-off does.
`signoff/pending` is empty.

Open:

- The input groups do not all keep release 1.1's slack at the slow corner:
  west +16.5 ps (1.1: +18.3), south +11.9 ps (+17.1) and east +133.8 ps
  (+202.2), while the north link gained (+18.0 against +7.2). Two layouts
  of the same flow at different thread counts differed by about 12 ps at
  these ends (run 27), so a gain or loss that small is within one layout's
  spread. The worst end is `hit_wave[3]` into the hit writer's generation
  select (+11.9 ps); fixing its registers beside the south pins made it
  worse (run 27), and the RTL stand-in for that select placed badly in run
  21, so it stays as it is.
  The east loss has a cause of its own (run 30): the AXI slave's read data
  registers launch `s_axi_rdata` and also end the read-select path from
  `s_axi_araddr`. Fixed beside their pins, they left the read select, so
  the worst of these registers stands at (258.3, 208.4) um instead of
  (69.2, 99.1) um, and the path's data part grew from 597.8 to 677.2 ps
  (`make port-paths`), while the `s_axi_rdata` outputs gained 211 ps. The
  group keeps 133.8 ps.
- The repair's and the flow check's timing still differ from sign-off's by
  the router's extraction (up to 5.7 ps optimistic on the release layout),
  by both corners being loaded in the repair, and by two behaviours of the
  router's timer that make outputs about 40 ps and AXI inputs about 60 ps
  pessimistic (run 25). These are not settings, so they stay; the repair's
  aim of 12 ps covers the first.
- Sign-off's DRC draws cover 184 of the die's 918 windows each. The command
  does not say which windows a draw took, so the share of the die that the
  five draws cover together is not known.
- Two mutants of the draw survive (22, `won_valid` of bank 16 reset to 1, and 101, AXI write data taken on
  non-accepting edges, numbered 100 in release 1.1). Both are argued in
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
beside the clock tree and routing once placement is saved. `make
signoff` rebuilds the layout from a clean checkout and runs the whole
sign-off command and the own checks of the final layout.

| Command | What it does |
|---|---|
| `make synth` | synthesis at BANKS = 32 (`BANKS=N` to change) |
| `make place`, `make final` | layout to placement, or to GDS |
| `make route-eco` | the repair after routing again, from the saved routed layout, then fill, GDS and the views |
| `make checks` | own checks of the kit copy, floorplan, SLVT share, clock tree, flow, grid tracks |
| `make signoff` | layout to GDS, then the whole sign-off command and the own checks of the final layout |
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
