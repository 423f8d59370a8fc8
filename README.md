# Cavansite-PPE

Cavansite-PPE is the longitudinal power-profile estimator of a coherent
transponder DSP, implemented in ASAP7 at 1.0 GHz. It captures 256-symbol
blocks from the CD compensator's tap, forms one first-order nonlinear
perturbation column for each of 32 distance steps, accumulates the Gram
matrix of the columns and their correlation with the model error over many
blocks, and solves for the fiber power profile by conjugate gradient. The
profile returns as a packet on the management ring. The top level
`ppe_top` holds four hardened step tiles (`ppe_tile`), one hardened solver
(`ppe_solver`) and 33 SRAMs. The design is not signed off.

![Finished top level, run ppe_top-route-4](runs/ppe_top-route-4.png)

## Targets and results

The figures below come from the runs and commits named. Figures
that rest on the SRAMs' typical-only views are estimates. Placement
figures are at the slow corner with ideal clocks, scan flops, 5% OCV and
30 ps setup uncertainty. A row that reads open names what is missing or
missed, and each such item also stands in `signoff/pending`.

| Target | Specification | Measured | Run | Commit |
|---|---|---|---|---|
| Tile block, FFT passes and accumulation | at most 40,000 cycles | 34,723 cycles | bench `workload` (`FIGURE tile_block_cycles`) | `19933a8` (bench in the solver's sign-off run) |
| Solve, gather to last profile word | at most 30,000 cycles | 23,563 cycles | bench `workload` (`FIGURE solve_cycles`) | `19933a8` (bench in the solver's sign-off run) |
| Tap latency, west to east | constant, at most 4 cycles | 3 cycles, asserted in every bench run; 3 registers on each of 178 tap bits in the finished top | bench, all runs; ppe_top-route-4 (`scripts/targets/targets.sh`) | bench `edfb58f` (CI); finished top `1179280` |
| LANES | 2 to 6, nearest 22,000 tile cells within the cycle budget | 4 (LANES 2 takes 51,070 cycles a block) | tile unit bench | `3a6bbe9` |
| Tile cells | 22,000 (estimate) | 67,486 synthesized (3.1 times) | ppe_tile-synth-2 | `a8dc84b` |
| Tile cells at sign-off | at most 66,000 without buffers and ties | 63,282 (66,779 in ppe_tile-route-5 before the RTL change) | ppe_tile-route-6 (sign-off size check) | `5109093` |
| Solver cells | 19,000 (estimate) | 27,555 synthesized (1.45 times); 25,446 without buffers and ties at sign-off | ppe_solver-route-4 | `c4da25c` (RTL), sign-off at `aabfedd` |
| Top own cells | 11,000 (estimate) | 11,648 synthesized | ppe_top-route-4 (sign-off size check) | `24f0052` |
| Tile placed setup | WNS no worse than -50 ps | worst slack -1.0 ps (+9.4 ps in ppe_tile-place-3 before the rail-stub blockages) | ppe_tile-route-6 | `5109093` |
| Solver placed setup | WNS no worse than -50 ps | worst slack +10.1 ps | ppe_solver-place-3 | `f8131a1` |
| Top placed setup | WNS no worse than -50 ps | worst slack +11.5 ps against the partitions' hand-off views (ideal clocks) | ppe_top-route-4 | `24f0052` |
| Solver routed timing at sign-off | setup and hold not negative at every corner | setup +8.0 ps (SS), hold +8.2 ps (FF); no router or DRC marker; LVS clean; `SIGNOFF PASS` with 28 checks passed | ppe_solver-route-4 | `ddc4eac` (database), sign-off again at `1179280` with the tile RTL of ppe_tile-synth-2 in its bench |
| Solver power and static drop | drop at most 0.5% inside a partition | 19.2 mW in the workload (15.2 mW in the SRAMs, the specification's figures); 0.395% | ppe_solver-route-4 | `ddc4eac` |
| Tile routed timing at sign-off | setup and hold not negative at every corner | open: setup -12.7 ps (SS, 3 endpoints of one multiplier, TNS -18.9 ps), hold +6.7 ps (FF); no router or DRC marker; LVS clean | ppe_tile-route-6 | `5109093` |
| Tile power and static drop | drop at most 0.5% inside a partition | 48.4 mW in the workload; 0.29% on VDD and on VSS (0.658% on VSS in ppe_tile-route-5, before the rail-stub blockages) | ppe_tile-route-6 | `5109093` |
| Top routed timing at sign-off | setup and hold not negative at every corner | open: setup -506.1 ps (SS, 65 endpoints) on the long repeater segments of the block and tap buses; hold -61.6 ps (SS) and -52.9 ps (FF) on scan inputs; 781 slew and 34 capacitance misses; clock slew 234.1 ps on 44 register pins and port register skew up to 64.5 ps; 65 router violations, 7 shorts in LVS; 28,593 V6 spacing and 478 M6 width markers in the grid's via arrays, 30 DRC markers from the router | ppe_top-route-4 | `24f0052` (to global route), `1179280` (detailed route on) |
| Top static drop | at most 2.5% with the plan's bump feed points | open: 8.98% on VDD and 6.68% on VSS with the 120 bump pads as feed points | ppe_top-route-4 | `1179280` |
| Flat timing across the hierarchy | setup and hold not negative in every mode and corner | open: func setup -878.7 ps (SS), hold -9.8 ps (SS) and -26.5 ps (FF); shift hold -36.8 ps (FF); in shift only part of the clock pins are reached | `scripts/flat/flat_timing.sh` on the sign-off folders of ppe_tile-route-6, ppe_solver-route-4 and ppe_top-route-4 | `ba9f088` |
| Tile utilization | about 50% with the base netlist | 45.9% routed by R12's definition | ppe_tile-route-6 (`scripts/targets/targets.sh`) | `5109093` |
| Solver utilization | 52% | 43.3% at placement; 46.1% routed by R12's definition | ppe_solver-place-3, ppe_solver-route-4 (`scripts/targets/targets.sh`) | `f8131a1`, `ddc4eac` |
| SLVT share | at most 32% of cells | finished: tile 27.9%, solver 19.1%, top 16.4% | ppe_tile-route-6, ppe_solver-route-4, ppe_top-route-4 (`scripts/targets/targets.sh`) | `5109093`, `ddc4eac`, `1179280` |
| Scan chains | at most 350 flops (400 limit) | tile 16 of 301 to 305, solver 12 of at most 235, top 12 of 283 to 284 | ppe_tile-route-6, ppe_solver-place-3, ppe_top-route-4 (`scripts/targets/targets.sh`) | `5109093`, `f8131a1`, `1179280` |
| Scan flush on the finished netlists | every chain flushes | tile 16 chains and solver 12 chains flush alone; all 88 chains of the top flush across the hierarchy | ppe_tile-route-6, ppe_solver-route-4, ppe_top-route-4 (`scripts/scan/scan.sh LEVEL --stage final`, `--full` for the top) | `5109093`, `ddc4eac`, `1179280` |
| Line and branch coverage of the bench | 90% | top 99.2% of lines and 98.3% of branches; tile 100% and 100%; solver 99.6% and 98.4% (with its unit bench) | sign-off runs of ppe_top-route-4, ppe_tile-route-6 and ppe_solver-route-4 (coverage check) | `1179280`, `84f58c0`, `1179280` |
| Mutants caught | 26 of 30 and 14 of 20 | tile 29 of 30 and 15 of 20, its one survivor among all modules equivalent (ppe_tile-mutants-1); top passes; solver 29 of 30 and 19 of 20 with its unit bench as an extra bench | `signoff run --only mutants` | tile `9f5caf8`; solver `f8131a1`; every level again in CI at `edfb58f` |

Run ppe_tile-place-3 is recorded in runs/ppe_tile-synth-2.rst. The tile and
solver outlines were derived again from their first
synthesis, because both are well above the estimates, and the die grew to
628 x 251 um (floorplan document). LANES 4 is the only value that meets the
cycle budget with the fixed lane schedule.

## RTL freeze

The RTL is frozen at commit `f8131a1`. From then on an RTL change needs a
reason from a report, a review or a failing test. Two changes have been
made since, each for a report line: the solver's load-source assertion is
checked only from the first reset on (`c4da25c`, the tile's gate-level
runs from seed 3 and all ones stopped on it before reset), and the tile's
multipliers and adders were rewritten as exact integer equivalents
(`a8dc84b`, the sign-off size check read 66,779 cells against 66,000 in
ppe_tile-route-5). The measured outlines and the utilization they give at
placement are given below.

| Level | Outline (um) | Utilization at placement | Run |
|---|---|---|---|---|
| `ppe_tile` | 143.208 x 175.230 | 42.9% | ppe_tile-place-3 |
| `ppe_solver` | 164.592 x 62.100 | 43.3% | ppe_solver-place-3 |
| `ppe_top` (die) | 628.020 x 250.560 | 6.2% of the free core by the top's own cells | ppe_top-place-4 |

## Status

Every level has a routed database, a GDS, hand-off views and a whole
sign-off run in both modes, the project's own scripts have run on the
finished levels, coverage is measured by the sign-off command, and the
RTL freeze is recorded above. Only the solver is signed off.

Closed: the specification, the interface specification and the review
table (doc/), the bit-accurate reference model with its tests, the RTL of
all three levels, the self-checking top-level testbench (nine runs, all
bit-exact against the model), placement of every level within the timing
target, the four-state reset check, the scan shift simulation of every
level and across the hierarchy on the finished netlists, the targets
script (passing on every finished level), line and branch coverage above
90% at every level, and the tile's size and drop (ppe_tile-route-6).

Open (each in `signoff/pending` with its figure):

- Tile (ppe_tile-route-6): `SIGNOFF OPEN` with 27 checks passed. Setup
  misses by 12.7 ps on three endpoints of one multiplier.
- Top (ppe_top-route-4): global route ends with no overflow, but the
  repeaters of the long block and tap buses sit in the channels with
  segments of 250 um and more, routed partly on M2 and M3, which gives
  setup -506 ps and 781 slew misses. The detailed route stops after its
  four optimization passes with 65 violations, since every later pass over
  guide tiles ran single-threaded without end (`flow/ppe_top/route.tcl`).
  The grid over the partitions drops 8.98% on VDD against 2.5%, and its M5
  to M8 via arrays break the V6 spacing rule.
- Flat timing (`scripts/flat/flat_timing.sh`) runs and fails with the
  top's own misses; in shift mode it reaches only part of the clock pins.
- At a release the extra bench of the solver does not count, and the top
  bench alone catches 22 of 30 of the solver's mutants.

## Tools

The project needs the machine's `signoff` command, which is the project's
sign-off: only its `SIGNOFF PASS` counts as signed off. It also needs
OpenROAD and OpenROAD-flow-scripts with the asap7 platform (`$FLOW_HOME`),
Yosys with `read_slang`, Verilator, Icarus Verilog, GNU make and Python 3
with numpy and pytest (`.ci/run` installs them when missing: from PyPI into
a python3 of the user's own, such as a pyenv build, or from apt for the
system's python3).

## Use

| Command | Does |
|---|---|
| `make ci` | the landing checks, the test command that `.ci/run` calls |
| `tb/run_bench.sh [test ...]` | the top-level testbench on the RTL |
| `python3 -m pytest tests/model` | the reference model's tests |
| `python3 model/gen_cases.py`, `python3 tests/gen_solver_cases.py`, `python3 tests/gen_top_cases.py` | regenerate the test vectors |
| `make synth-LEVEL`, `make place-LEVEL` | synthesis and placement of `ppe_tile`, `ppe_solver` or `ppe_top` |
| `make cts-LEVEL`, `grt-LEVEL`, `route-LEVEL`, `eco-LEVEL`, `final-LEVEL` | clock tree, global and detailed routing, the ECO on the routed database, fill and GDS |
| `make handoff-LEVEL` | hand-off views: GDS, LEF, Liberty per corner, netlist, SPEF, SDC |
| `make plan-ppe_tile`, `make plan-ppe_solver` | plan views (LEF, Liberty per corner) from a partition's database after its clock tree; with `TOP_VIEWS=plan` the top's layout stages read them, so that the top can start while the partitions route, and its ECO and later stages read the hand-off views. By default the top reads the hand-off views from synthesis on |
| `make check-place-LEVEL` | the placed design against the floorplan and scan targets |
| `make check-fourstate`, `make check-scan-LEVEL`, `make check-scan-full` | the four-state reset check and the scan shift simulation, per level and across the hierarchy |
| `make check-targets`, `make check-flat`, `make check-selftest` | targets that the sign-off command does not measure, flat timing, and both scripts on their bad inputs |
| `make signoff` | every level built to GDS and hand-off views, judged by the sign-off command in both modes, and the scripts above |
| `signoff run signoff/LEVEL.toml` | sign-off of one level |

`make ci` took 10.1 minutes on 15 cores from a clean clone with an empty
home folder (14 checks, at `383e5cd`), most of it in the tile's synthesis
and global placement. The build folder `build/` can be a link to
a cache folder; every result is rebuilt from committed files.
