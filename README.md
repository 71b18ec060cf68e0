# Valencia-PFA

Valencia-PFA is the ray-tracing payload frame allocator of one GPU shader
core. Callable and hit shaders push and pop payload frames on per-wave stacks
for 64 waves. The frames live in a 32-bank SRAM arena that the SIMD lanes
read and write over eight read ports and eight write ports, the traversal
unit writes hit records into the top frame, and when a wave's region fills,
its deepest blocks spill to the L1 over a 512-bit link and are filled back on
pops. The block is laid out flat on ASAP7's seven-metal stack (M1 to M7) at
1.15 GHz (`core_clk` 0.869 ns), with 40 SRAM macros.

This is release 1.0. **The block is not signed off.** Setup at the slow
corner misses by 30.2 ps on 325 endpoints and one output by 8.3 ps, and the
static IR drop is 3.64% on VDD and 3.89% on VSS against 3%. The whole
sign-off run of this release (run 17) ends in SIGNOFF OPEN: these two checks
are open on the pending list and the other 27 pass, the timing audit of the
routed layout included. The release run (`make release`, run 18) fails on
the same open items, as its bars allow none. The release goes ahead from
the best routed layout, the one of runs 16 and 17. The hand-off views are built
from this layout (`make handoff`), and the integration notes
(`doc/integration.rst`) give what the parent needs. The RTL is frozen with
the outline (core 258.714 x 336.420 um, die 260.874 x 338.580 um).

![Routed layout: placement density, the 40 macros and the M6 and M7 grid (make final-picture)](runs/routed_layout.png)

## Targets and measured results

Every figure comes from run 17, `make signoff THREADS=8 SIGNOFF_JOBS=4` on a
clean clone of commit `0886a15` (25 Dec, 09:24 to 11:55), whose RTL, flow and
constraints are those of this commit and whose DEF is identical to run 16's.
Figures marked (S) are sign-off's own, the rest come from the project's
checks that `make signoff` runs on the same layout, or from `make
handoff-figures` where noted. The release run is run 18 (`make release` on
the same clone after run 17). `make ci` passed 8 of 8 in 26 minutes on a
clean clone of commit `695342b` beside the locked limits, with the release
run beside it (`runs/ci_695342b.txt`). The commits after it change only
documents and run records.

| Target | Limit | Measured | State |
|---|---|---|---|
| Setup, func, slow corner | slack >= 0 | -30.2 ps, 325 of 52,728 endpoints, -3.0 ns in all (S) | open |
| Output budgets, func, slow corner | slack >= 0 | -8.3 ps, 1 of 1,238 (`l1_req_addr[18]`) (S) | open |
| Setup, func, typical and fast; shift, every corner | slack >= 0 | +71.5 and +117.4 ps; +4,293.7 ps or more (S) | met |
| Hold, every mode and corner | slack >= 0 | +10.0 ps, func and shift, fast corner (S) | met |
| Port buffers, slew, capacitance | sign-off electrical | 13 of 13 items (S) | met |
| Router DRC on M1 to M7 | 0 | 0 | met |
| DRC, sign-off's deck | no rule beyond a stock block's | passes on 184 of 918 windows (S) | met |
| Clock slew, every pin, mode and corner | <= 60 ps | 59.8 ps at the slow corner | met |
| SLVT share of cells | <= 25% | 12.77% of 177,743 cells | met |
| Grid share of M6 and M7 tracks | <= 20% | 10.7% and 16.7% | met |
| Static IR drop per rail | <= 3% | 3.64% VDD, 3.89% VSS, at the link-table macros (S) | open |
| Layers in the GDS and the abstract | none above M7 | M1 to M7 only | met |
| Technology files | only removals | check passes | met |
| Die area | <= 88,327 um2 | 88,327 um2 (260.874 x 338.580 um) (S) | met |
| Equivalence with the RTL | equal | synthesized and routed netlists (S) | met |
| Scan shift through every chain | all pass | 32 chains of 765 or 766 flops | met |
| Control outputs after reset | never unknown | four-state check passes on the RTL and on the final netlist | met |
| Synthesized cells | about 133,000 (first estimate 85,000) | 137,968 (S), 24,482 registers | met |
| Utilization | 56% at the floorplan | 56.8% (61.9% placed) | met |
| `bench_wave_payload_cycles` | <= 8 | 8 (S) | met |
| `bench_read_latency_cycles` | <= 6 | 6 (S) | met |
| Bench runs | all pass | 12 of 12 (S), and 12 of 12 in the four-state simulator | met |
| Coverage, lines and branches | 90% each | 100% (1,444 of 1,444), 99.49% (580 of 583) (S) | met |
| Mutants caught | 26 of 30, 14 of 20 in control | 29 of 30, 18 of 20 (S); 19 of 20 in control with the owed-update case added after run 17 (function checks on `6b90839`) | met |
| Gate-level bench, synthesized and final netlists | all runs pass | every run passes (S) | met |
| Hand-off views | agree, nothing above M7 | 2,948 ports agree in LEF, three models, netlists, pin order; models within 1.3 ps of the flat block (`make handoff-figures`) | met |
| Timing audit: constraints, exceptions, unconstrained paths, clocks | pass | 20, 3, 19 and 13 items pass, port register skew 10.5 ps (S) | met |
| Sign-off (`signoff run`, whole) | SIGNOFF PASS | SIGNOFF OPEN: slack and IR drop open, 27 checks pass (S) | open |
| Release run (`signoff run --release`) | SIGNOFF PASS | SIGNOFF FAIL: slack and IR drop, 28 checks pass (run 18, `runs/release_0886a15.txt`) (S) | open |

The synthesized cell count grew from 132,604 to 137,968 with the port
changes of run 12 (the arbiter copy and the acceptance registers), which
were made for setup.

## Closed and open

Closed: the interface specification (`doc/interface.rst`), the
specification with its floorplan, clocking, grid budget and RTL freeze, the
review table, two Murphi models of the spill/fill ordering and the request
pipeline, the constraints for the `func` and `shift` modes, the seven-metal
kit set-up and its check, the bench with its directed runs for every
ordering case of the review and every reset case of the requirements, the
timing audit of the routed layout (run 17), and a
flow that takes the full design from synthesis through scan, placement,
clock tree, routing and a setup, slew and hold repair after routing to GDS,
with hand-off views (`make handoff`) and their read-back check.

Open, each with its figure in `signoff/pending` and the run records:

- Setup at the slow corner misses by 30.2 ps on 325 paths, spread over the
  north input `l1_req_ready` into the spill/fill engine, the request unit's
  scan, write data from the pins and fill data into the banks. Three
  attempts each gained part of it: the port pipeline (run 12), a designed
  clock tree (run 14, worse at global route and left off) and the setup
  repair after routing (run 15). One output, `l1_req_addr[18]`, misses its
  budget by 8.3 ps.
- Static IR drop is 3.64% on VDD and 3.89% on VSS, worst at the link-table
  macros in the south band. M6 straps every 6 um met the limit (run 13) but
  cost about 60 ps of setup on the signals that cross the arena over the
  macros, so M6 has a strap of each net every 10 um (run 16). The landed
  grid before gave 5.97% and 8.88% (run 09).
- The whole run (run 17) ends in SIGNOFF OPEN, with only the two items above
  open, and the release run (run 18, 11:54 to 14:08 on the same clone) ends
  in SIGNOFF FAIL on the same two, since its bars allow no open item.
- Two mutants of the draw survive (22, `won_valid` of bank 16 reset to 1,
  and 100, AXI write data taken on non-accepting edges). Both are argued in
  `doc/verification.rst` as changes that no check the interface supports can
  see, and stay listed. Mutant 91, which run 17 left, is caught by the
  owed-update case added after it.
- The feed-point currents in the integration notes come from run 13's
  layout, and the SRAM power in the drop check is an allowance, so these
  figures are estimates.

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
| `make final-picture` | the routed picture in `runs/` (`runs/routed_layout.png`) |
| `make handoff` | GDS, abstract LEF, Liberty and SPEF for each corner, netlists, pin order, SDC for each mode and the seven-metal set-up in `build/handoff/` |
| `make handoff-check`, `make handoff-figures` | the hand-off views read back, and every figure of the integration notes |
| `make xcheck` | four-state simulation: no control output unknown after reset |
| `make xcheck-netlist` | the same on the final netlist (`XCHECK_NETLIST=FILE` for another) |
| `make equiv` | equivalence of the last layout netlist with the RTL |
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
