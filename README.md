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

![Placed step tile, run ppe_tile-place-2](runs/ppe_tile-place-2.png)

## Targets and results

The figures below come from commit `3a6bbe9` and the runs named. Figures
that rest on the SRAMs' typical-only views are estimates. Placement
figures are at the slow corner with ideal clocks, scan flops, 5% OCV and
30 ps setup uncertainty.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Tile block, FFT passes and accumulation | at most 40,000 cycles | 34,723 cycles | bench `workload` (`FIGURE tile_block_cycles`) |
| Solve, gather to last profile word | at most 30,000 cycles | 23,563 cycles | bench `workload` (`FIGURE solve_cycles`) |
| Tap latency, west to east | constant, at most 4 cycles | 3 cycles, asserted in every bench run | bench, all runs |
| LANES | 2 to 6, nearest 22,000 tile cells within the cycle budget | 4 (LANES 2 takes 51,070 cycles a block) | tile unit bench |
| Tile cells | 22,000 (estimate) | 69,878 synthesized (3.2 times) | ppe_tile-synth-1 |
| Solver cells | 19,000 (estimate) | 28,391 synthesized (1.5 times) | ppe_solver-place-1 |
| Top own cells | 11,000 (estimate) | about 8,100 (Yosys, partitions as black boxes) | RTL count, not a flow run |
| Tile placed setup | WNS no worse than -50 ps | worst slack +10.2 ps | ppe_tile-place-2 |
| Solver placed setup | WNS no worse than -50 ps | +10.2 ps on the solver RTL before the table change; -98.9 ps on the current RTL, in lane 1's FMA first stage (open) | ppe_solver-place-1, ppe_solver-place-2 |
| Top placed setup | WNS no worse than -50 ps | worst slack +10.8 ps against the partitions' placed views (estimate); trial global route overflows on 1,272 resources | ppe_top-place-2 |
| Top scan chains | at most 350 flops | 8 chains of 425 to 426 (open: 3,407 own flops need at least 10 chains, and the interface fixes 8) | ppe_top-place-2 |
| Tile utilization | about 50% with the base netlist | 43.5% at placement | ppe_tile-place-2 |
| Solver utilization | 52% | 44.8% at placement | ppe_solver-place-1 |
| SLVT share | at most 32% of cells | tile 25.7%, solver 18.5% | ppe_tile-place-2, ppe_solver-place-1 |
| Scan chains | at most 350 flops (400 limit) | tile 16 chains of 324, solver 12 of at most 235 | ppe_tile-place-2, ppe_solver-place-1; the scan shift check flushed the solver and the tile's earlier placement |
| Mutants caught | 26 of 30 and 14 of 20 | tile and top pass; solver 27 of 30 and 19 of 20 with its unit bench as an extra bench | `signoff run --only mutants` |

The tile and solver outlines were derived again from their first
synthesis, because both are well above the estimates, and the die grew to
628 x 251 um (floorplan document). LANES 4 is the only value that meets the
cycle budget with the fixed lane schedule.

## Status

Closed: the specification, the interface specification and the review
table (doc/), the bit-accurate reference model with its tests, the RTL of
all three levels, the self-checking top-level testbench (nine runs, all
bit-exact against the model, 17.8 s), the four-state reset check and the
scan shift simulation of the placed partitions.

Open:

- The solver's current RTL misses placed setup by 98.9 ps in the first FMA
  stage of lane 1 (run ppe_solver-place-2); the operand test and gating
  belong one stage earlier.
- `ppe_top` is placed (ppe_top-place-2) but its trial global route
  overflows over the solver, where the ring wires climbed; the ring pins
  have since moved east of the solver, and that run has not been made.
- The top's own 3,407 flops need at least 10 chains of 350, but the
  interface specification gives the top 8 scan ports, so its chains hold
  425 flops. The port map must grow before the chains can meet the limit.
- No level has been routed, so no whole sign-off run exists. Every check
  that needs a routed database stands in `signoff/pending`.
- Coverage, gate-level simulation, equivalence and flat timing have not
  been run through the sign-off command.
- At a release the extra bench of the solver does not count, and the top
  bench alone catches 22 of 30 of the solver's mutants.

## Tools

The project needs the machine's `signoff` command, which is the project's
sign-off: only its `SIGNOFF PASS` counts as signed off. It also needs
OpenROAD and OpenROAD-flow-scripts with the asap7 platform (`$FLOW_HOME`),
Yosys with `read_slang`, Verilator, Icarus Verilog, GNU make and Python 3
with numpy and pytest (`.ci/run` installs pytest when it is missing).

## Use

| Command | Does |
|---|---|
| `make ci` | the landing checks, the test command that `.ci/run` calls |
| `tb/run_bench.sh [test ...]` | the top-level testbench on the RTL |
| `python3 -m pytest tests/model` | the reference model's tests |
| `python3 model/gen_cases.py`, `python3 tests/gen_solver_cases.py`, `python3 tests/gen_top_cases.py` | regenerate the test vectors |
| `make synth-LEVEL`, `make place-LEVEL` | synthesis and placement of `ppe_tile`, `ppe_solver` or `ppe_top` |
| `make check-place-LEVEL` | the placed design against the floorplan and scan targets |
| `make check-fourstate`, `make check-scan-LEVEL` | the four-state reset check and the scan shift simulation |
| `signoff run signoff/LEVEL.toml` | sign-off of one level |

`make ci` took 23 minutes on 15 cores from a clean clone, most of it in the tile's
synthesis and global placement. The build folder `build/` can be a link to
a cache folder; every result is rebuilt from committed files.
