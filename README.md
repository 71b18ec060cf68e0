# Valencia-PFA

Valencia-PFA is the ray-tracing payload frame allocator of one GPU shader
core. Callable and hit shaders push and pop payload frames on per-wave stacks
for 64 waves. The frames live in a 32-bank SRAM arena that the SIMD lanes
read and write over eight read ports and eight write ports, the traversal
unit writes hit records into the top frame, and when a wave's region fills,
its deepest blocks spill to the L1 over a 512-bit link and are filled back on
pops. The block is laid out flat on ASAP7's seven-metal stack (M1 to M7) at
1.15 GHz (`core_clk` 0.869 ns), with 40 SRAM macros.

**It is not signed off.** Two of the eleven bench runs still fail and setup
is missed by about 230 ps; see *Open* below.

![Routed layout, placement density](runs/layout.png)

## Targets and measured results

Layout figures come from `make ci` on a clean clone of commit `a65d749`
(flow through detailed routing, 24 Dec). Bench figures come from sign-off's
bench check on commit `34bebfa`, whose RTL adds the `l1_rsp_ready` fix.

| Target | Limit | Measured | State |
|---|---|---|---|
| Setup, slow corner, func | slack >= 0 | -229.5 ps (func, slow); -101.6 ps (func, fast) | open |
| Hold, both corners | slack >= 0 | -0.7 ps (fast, scan SI) | open |
| Router DRC on M1 to M7 | 0 | 0 | met |
| SLVT share of cells | <= 25% | 10.2% of 174,420 cells | met |
| Clock slew at the slow corner | <= 60 ps | 67.7 ps, 8 pins over | open |
| Layers in the GDS | none above M7 | check passes (earlier run, not in CI) | met |
| Technology files | only removals | check passes | met |
| Synthesized cells | about 85,000 | 130,322 (22,693 registers) | open (see runs/01) |
| Utilization at the floorplan | 56% | 56.0% (61.0% placed) | met |
| Outline | H = 1.3 W | core 257.9 x 335.3 um | met |
| `bench_wave_payload_cycles` | <= 8 | 8 | met |
| `bench_read_latency_cycles` | <= 6 | 5 | met |
| Bench runs | all pass | 9 of 11 pass | open |
| Static IR drop per rail | <= 3% | not run | open |
| Sign-off (`signoff run`, whole) | SIGNOFF PASS | not run | open |

## Closed and open

Closed: the interface specification (`doc/interface.rst`), the
specification with its floorplan and clocking, the review table, two Murphi
models of the spill/fill ordering and the request pipeline (both pass), the
constraints for the `func` and `shift` modes, the seven-metal kit set-up and
its check, and a flow that takes the full design through synthesis,
floorplan, scan, placement, clock tree and routing to GDS.

Open, each with its figure in `signoff/pending`:

- Two bench runs fail (mixed seed 2, ordering seed 9): a push right after a
  pop of the same wave takes effect before the caller is restored. Region
  assignment below 32 banks is not written, so the bench at 8 and 20 banks
  fails.
- Setup misses by about 230 ps after routing, from stages that the RTL still
  lacks (see `runs/02_first_placement.rst`). Hold misses by a few ps on scan
  links.
- The clock tree exceeds the 60 ps clock slew limit on long gated nets.
- The synthesized and the routed netlist are proved equal to the RTL.
- The cell count is 130,322 at BANKS = 32, over the planned 85,000.
- No whole sign-off run, coverage, mutants, gate-level simulation, IR drop or
  scan shift simulation has been run.

## Using it

The test command is `make ci`, which `.ci/run` calls on a clean clone. It
runs sign-off's lock, design and bench checks, the kit check, the flow at
full size through detailed routing with its own checks and equivalence, and
sign-off's early checks on the placed DEF.

| Command | What it does |
|---|---|
| `make synth` | synthesis at BANKS = 32 (`BANKS=N` to change) |
| `make place`, `make final` | layout to placement, or to GDS |
| `make checks` | own checks of the kit copy, floorplan, SLVT share, clock tree, GDS layers |
| `make equiv` | equivalence of the last layout netlist with the RTL |
| `make scan-shift` | shift through every scan chain of the final netlist (`SCAN_NETLIST=FILE` for another) |
| `make bench`, `make bench-banks` | testbench runs, and the bench at 8, 20 and 40 banks |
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
