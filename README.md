# Valencia-PFA

Valencia-PFA is the ray-tracing payload frame allocator of one GPU shader
core. Callable and hit shaders push and pop payload frames on per-wave stacks
for 64 waves. The frames live in a 32-bank SRAM arena that the SIMD lanes
read and write over eight read ports and eight write ports, the traversal
unit writes hit records into the top frame, and when a wave's region fills,
its deepest blocks spill to the L1 over a 512-bit link and are filled back on
pops. The block is laid out flat on ASAP7's seven-metal stack (M1 to M7) at
1.15 GHz (`core_clk` 0.869 ns), with 40 SRAM macros.

This is release 1.1. **The block is signed off.** The whole sign-off run of this
release (run 23, `make signoff` on a clean clone of commit `9e5e3b8`) ends in
SIGNOFF PASS with 29 checks passing and nothing pending: setup at the slow
corner is met by 7.2 ps, hold by 11.9 ps, every output budget is met, and
the static IR drop is 2.33% on VDD and 2.70% on VSS. `make signoff` exits 0
with every own check passing. The release run on the same build (run 24,
`make release`, sign-off's release bars with nothing open) ends in SIGNOFF
PASS with 30 checks passing. Release 1.1 is tagged `v1.1`; its design commit
is `9e5e3b8`.

Release 1.1 keeps the RTL, the outline (core 258.714 x 336.420 um, die
260.874 x 338.580 um), BANKS = 32, the read latency of 6 cycles and the
payload of 8 of release 1.0 (tag `v1.0`, commit `d9665dc`), and changes the layout. The
repairs now close every end within reach and may use SLVT on global routes
(run 19), the power grid is reinforced in the south band where the current
is (run 20), and the repair after routing grows clock gates and aims 15 ps
past zero (run 22). Two RTL changes for setup were written, benched and read
against the specification, but no layout with them met timing, so they are
not in this release (run 21). The hand-off views are built from this layout
(`make handoff`), and the integration notes (`doc/integration.rst`) give
what the parent needs.

![Routed layout: placement density, the 40 macros and the M6 and M7 grid (make final-picture)](runs/routed_layout.png)

## Targets and measured results

Every figure comes from run 23 unless noted, `make signoff THREADS=8 SIGNOFF_JOBS=4` on a
clean clone of commit `9e5e3b8` (25 Dec, 22:40 to 01:00) beside the locked
limits, whose RTL, flow, grid and constraints are those of this commit.
Figures marked (S) are sign-off's own, the rest come from the project's
checks that `make signoff` runs on the same layout, or from `make
handoff-figures` where noted, run on the same layout rebuilt in another
worktree with the same DEF. `make ci` passed 8 of 8 in 26 minutes on a clean
clone of commit `9e5e3b8` beside the locked limits, with run 23 beside it
(`runs/ci_9e5e3b8.txt`), and again 8 of 8 in 28 minutes, with the same
figures, on a clean clone of commit `b4f2a9c` (`runs/ci_b4f2a9c.txt`), whose
changes after `9e5e3b8` are documents, run records and the hand-off model
check, which neither `make ci` nor `make signoff` runs. `make release` ran on run 23's build in the same clone (run 24, 26
Dec, 01:32 to 03:38) and its figures equal run 23's (`runs/release_9e5e3b8.txt`).
The hand-off model comparison by edge comes from `make handoff-compare` at
commit `0b53647` on the same layout (run 24 record).

| Target | Limit | Measured | State |
|---|---|---|---|
| Setup, func, slow corner | slack >= 0 | +7.2 ps (`l1_req_ready` to `u_spill_fill.link_reads[4]`) (S) | met |
| Output budgets, func, slow corner | slack >= 0 | every output met (S) | met |
| Setup, func, typical and fast; shift, every corner | slack >= 0 | +92.0 and +127.8 ps; +4,307.1 ps or more (S) | met |
| Hold, every mode and corner | slack >= 0 | +11.9 ps, func and shift, fast corner (S) | met |
| Port buffers, slew, capacitance | sign-off electrical | 13 of 13 items (S) | met |
| Router DRC on M1 to M7 | 0 | 0 | met |
| DRC, sign-off's deck | no rule beyond a stock block's | passes on 184 of 918 windows (S) | met |
| Clock slew, every pin, mode and corner | <= 60 ps | 57.0 ps at the slow corner | met |
| SLVT share of cells | <= 25% | 22.11% of 178,713 cells | met |
| Grid share of M6 and M7 tracks | <= 20% | 12.3% and 16.7% | met |
| Static IR drop per rail | <= 3% | 2.33% VDD at arena bank 15, 2.70% VSS at a link-table macro (S) | met |
| Layers in the GDS and the abstract | none above M7 | M1 to M7 only | met |
| Technology files | only removals | check passes | met |
| Die area | <= 88,327 um2 | 88,327 um2 (260.874 x 338.580 um) (S) | met |
| Equivalence with the RTL | equal | synthesized and routed netlists (S) | met |
| Scan shift through every chain | all pass | 32 chains of 765 or 766 flops | met |
| Control outputs after reset | never unknown | four-state check passes on the RTL and on the final netlist | met |
| Synthesized cells | about 133,000 (first estimate 85,000) | 137,968 (S), 24,482 registers | met |
| `bench_wave_payload_cycles` | <= 8 | 8 (S) | met |
| `bench_read_latency_cycles` | <= 6 | 6 (S) | met |
| Bench runs | all pass | 12 of 12 (S), and 12 of 12 in the four-state simulator | met |
| Coverage, lines and branches | 90% each | 100% (1,444 of 1,444), 99.49% (580 of 583) (S) | met |
| Mutants caught | 26 of 30, 14 of 20 in control | 29 of 30, 19 of 20 (S) | met |
| Gate-level bench, synthesized and final netlists | all runs pass | every run passes (S) | met |
| Hand-off views | agree, nothing above M7 | 2,948 ports agree in LEF, three models, netlists, pin order (`make handoff-check`) | met |
| Hand-off models against the flat block, each edge | within 2 ps optimistic | 16.3, 10.5 and 7.9 ps optimistic (slow, typical, fast) at `pl_rd_rsp_ready[2]`, rising setup; three more misses of 2.2 to 3.9 ps at `pl_rd_rsp_ready[1]` and `pl_wr_valid[3]`; every other port and edge within 1.5 ps (`make handoff-compare`) | open |
| Timing audit: constraints, exceptions, unconstrained paths, clocks | pass | 20, 3, 19 and 13 items pass (S) | met |
| Sign-off (`signoff run`, whole) | SIGNOFF PASS | SIGNOFF PASS, 29 checks pass, nothing pending (S) | met |
| Release run (`signoff run --release`) | SIGNOFF PASS | SIGNOFF PASS, 30 checks pass (run 24) (S) | met |

Power at the workload is 262.2 mW with the SRAM allowance (S), and the cell
area 24,782 um2 in a core of 87,037 um2 (S). Release 1.0 (tag `v1.0`,
design commit `0886a15`, runs 17 and 18) stays buildable from its tag
(commit `d9665dc`).

## Closed and open

Closed: the interface specification (`doc/interface.rst`), the
specification with its floorplan, clocking, grid budget and RTL freeze, the
review table, two Murphi models of the spill/fill ordering and the request
pipeline, the constraints for the `func` and `shift` modes, the seven-metal
kit set-up and its check, the bench with its directed runs for every
ordering case of the review and every reset case of the requirements, and a
flow that takes the full design from synthesis through scan, placement,
clock tree, routing and a setup, slew and hold repair after routing to GDS,
with hand-off views (`make handoff`) and their read-back check. Setup at the
slow corner, the output budgets and the static IR drop, open in release 1.0,
are met in run 23, and `signoff/pending` is empty.

Open:

- The hand-off models are optimistic, against the flat block, at three
  inputs and one edge each: `pl_rd_rsp_ready[2]` (rising setup, 16.3 ps at
  the slow corner), `pl_rd_rsp_ready[1]` (rising setup, 3.9 ps) and
  `pl_wr_valid[3]` (rising hold, 2.8 ps at typical). In each, the flat worst
  path passes from a full adder's carry output to its sum output, which the
  router's model writer appears to leave out. These ports have 67 ps of
  slack or more, and the integration notes give the parent the margin for
  each. The check compares each edge apart since this release; comparing
  only the worse edge had shown 2.8 ps.
- Setup is met by 7.2 ps at the slow corner, on `l1_req_ready` into the
  spill/fill engine's read count. A registered acceptance that takes the pin
  off that count, fill-select copies for the arena, and a generation
  stand-in that takes the `hit_wave` pins off the hit writer's select were
  written and checked in the bench, but no layout with them met timing
  (run 21), so the RTL is release 1.0's. The north link's output registers
  still stand up to four repeaters from their pins.
- Two mutants of the draw survive (22, `won_valid` of bank 16 reset to 1,
  and 100, AXI write data taken on non-accepting edges). Both are argued in
  `doc/verification.rst` as changes that no check the interface supports can
  see, and stay listed.
- The feed-point currents in the integration notes and the SRAM power in the
  drop check rest on the SRAM power allowance, and the SRAM timing on
  typical-only views, so these figures are estimates.

## Using it

The test command is `make ci`, which `.ci/run` calls on a clean clone. It
runs sign-off's lock, design, bench, coverage and mutant checks beside the
flow, the kit check, every bench run in the four-state simulator, the flow at
full size through detailed routing and its repair with its own checks and
equivalence, and sign-off's early checks on the placed DEF. `make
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
| `make timing-correlation` | setup slack of the final layout at the same endpoints in the repair's timing, the flow check and sign-off's last run (run 25) |
| `make final-picture` | the routed picture in `runs/` (`runs/routed_layout.png`) |
| `make handoff` | GDS, abstract LEF, Liberty and SPEF for each corner, netlists, pin order, SDC for each mode and the seven-metal set-up in `build/handoff/` |
| `make handoff-check`, `make handoff-figures` | the hand-off views read back, and every figure of the integration notes |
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
