# Cavansite-PPE

Cavansite-PPE is the longitudinal power-profile estimator of a coherent
transponder DSP, implemented in ASAP7 at 1.0 GHz. It captures 256-symbol
blocks from the CD compensator's tap, forms one first-order nonlinear
perturbation column for each of 32 distance steps, accumulates the Gram
matrix of the columns and their correlation with the model error over many
blocks, and solves for the fiber power profile by conjugate gradient. The
profile returns as a packet on the management ring. The top level
`ppe_top` holds four hardened step tiles (`ppe_tile`), one hardened solver
(`ppe_solver`) and 33 SRAMs.

![Placed step tile](runs/ppe_tile_placed.png)

## Targets and results

The figures below come from commit `COMMIT` unless a run is named. Figures
that rest on the SRAMs' typical-only views or on partition abstracts are
estimates.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Tile block, FFT passes and accumulation | at most 40,000 cycles | 34,722 cycles | bench `workload` (`FIGURE tile_block_cycles`) |
| Solve, gather to last profile word | at most 30,000 cycles | 23,563 cycles | bench `workload` (`FIGURE solve_cycles`) |
| Tap latency, west to east | constant, at most 4 cycles | 3 cycles, asserted in every bench run | bench, all runs |
| Tile cells (LANES = 4) | 22,000 (estimate) | 69,878 synthesized | runs/ |
| Solver cells | 19,000 (estimate) | 28,416 synthesized | runs/ |
| Top own cells | 11,000 (estimate) | about 8,100 (yosys, partitions as black boxes) | RTL count |
| Placed setup WNS at SS, every level | no worse than -50 ps | see runs/ | runs/ |
| Mutants caught, per level | 26 of 30 and 14 of 20 | tile and top pass, solver 21 of 30 | `signoff run --only mutants` |

## Status

Closed: the specification, the interface specification and the review
table (doc/), the bit-accurate reference model with its tests, the RTL of
all three levels, and the self-checking top-level testbench, whose nine
runs pass bit-exactly against the model. Open items are listed in
`signoff/pending` and `tb/pending` and below.

## Tools

The project needs the machine's `signoff` command, which is the project's
sign-off: only its `SIGNOFF PASS` counts as signed off. It also needs
OpenROAD and OpenROAD-flow-scripts with the asap7 platform (`$FLOW_HOME`),
Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout, GNU make and
Python 3 with numpy and pytest.

## Use

| Command | Does |
|---|---|
| `make ci` | the landing checks (the test command; `.ci/run` calls it) |
| `tb/run_bench.sh [test ...]` | the top-level testbench on the RTL |
| `python3 -m pytest tests/model` | the reference model's tests |
| `python3 model/gen_cases.py`, `python3 tests/gen_top_cases.py` | regenerate the test vectors |
| `make synth-LEVEL`, `make place-LEVEL` | synthesis and placement of `ppe_tile`, `ppe_solver` or `ppe_top` |
| `make check-place-LEVEL` | the placed design against the floorplan and scan targets |
| `signoff run signoff/LEVEL.toml` | sign-off of one level |

The build folder `build/` can be a link to a cache folder; every result is
rebuilt from committed files.
