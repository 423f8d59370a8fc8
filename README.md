# Cavansite-PPE

Cavansite-PPE is the longitudinal power-profile estimator of a coherent
transponder DSP, implemented in ASAP7 at 1.0 GHz. It captures 256-symbol
blocks from the CD compensator's tap, forms one first-order nonlinear
perturbation column for each of 32 distance steps, accumulates the Gram
matrix of the columns and their correlation with the model error over many
blocks, and solves for the fiber power profile by conjugate gradient. The
profile returns as a packet on the management ring. The top level
`ppe_top` holds four hardened step tiles (`ppe_tile`), one hardened solver
(`ppe_solver`) and 33 SRAMs. A final revision adds a per-step
cumulative-dispersion table and a per-step nonlinear weight to each tile,
as a patch in `eco/final` that `make REVISION=final` applies to a copy of
the sources. Every level of both revisions gives `SIGNOFF PASS` with the
RTL of `31e62ec`, which mends four faults found after the first sign-off
(RTL freeze, below): a later reset of the estimator alone broke its ring
neighbours' packets, also when `cfg_node_id` changed during the reset; a
block held across an `ENABLE` clear joined the next estimate; and in the
final revision step 0 took its table entries after `TILE_STATUS` showed
it. The mends change the top of both revisions and the final tile; the
base tile and the solver keep their layouts and were signed off again on
the new bench. The release bars (`--release`) have not been run on this
RTL, and v1.0 is not tagged (Status, below).

![Final top after its ECO, hold and final stages, run ppe_top-final-eco-5](runs/ppe_top-final-eco-5.png)

## Targets and results

The figures below come from the runs and commits named. Figures that rest
on the SRAMs' typical-only views, on a partition abstract or on a drop
model of this project are estimates. Placement figures are at the slow
corner with ideal clocks, scan flops, 5% OCV and 30 ps setup uncertainty.
A row that reads open names what is missing or missed, and each such item
also stands in `signoff/pending`. The rows on the tops, the final tile's
layout and flat timing give runs with the RTL of `31e62ec`; the base
tile's and the solver's layouts are those of the runs named, which that
RTL does not change.

| Target | Specification | Measured | Run | Commit |
|---|---|---|---|---|
| Tile block, FFT passes and accumulation | at most 40,000 cycles | base 34,723 cycles; final 35,747 cycles (at most 37,032 by its own goal) | bench `workload` (`FIGURE tile_block_cycles`); final bench in the final tile's configuration | `19933a8`; final `69d5cd2` |
| Solve, gather to last profile word | at most 30,000 cycles | 23,563 cycles | bench `workload` (`FIGURE solve_cycles`) | `19933a8` |
| Tap latency, west to east | constant, at most 4 cycles | 3 cycles, asserted in every bench run | bench, all runs | `edfb58f` (CI) |
| LANES | 2 to 6, nearest 22,000 tile cells within the cycle budget | 4 (LANES 2 takes 51,070 cycles a block in the base revision, and 1,024 more in the final revision) | tile unit bench | `3a6bbe9` |
| Tile cells | 22,000 base and 24,000 final (estimates) | base 67,486 synthesized; final 70,945 with the mended RTL (70,585 before the mends, ppe_tile-final-synth-1) | ppe_tile-route-7, ppe_tile-final-route-4 (sign-off figures, `runs/signoff.csv`) | `a8dc84b`, `6c0978b` |
| Tile cells at sign-off | at most 72,000 without buffers and ties (1.5 times 48,000) | base 63,282; final 66,460 | sign-off size check of ppe_tile-route-7 and ppe_tile-final-route-4 | `0e0c417`, `6c0978b` |
| Tile outline | at most 23,400 um2; 54% final, about 50% base | 138.564 x 168.480 um, 23,345 um2; base routed at 50.4%; final routed at 53.3% with the mended RTL | ppe_tile-route-7, ppe_tile-final-route-4 (`scripts/targets/targets.sh`) | `0e0c417`, `dfb02cc` |
| Solver outline | at most 9,400 um2; 52% | 150.012 x 62.100 um, 9,316 um2; routed at 51.9% | ppe_solver-route-6 (`scripts/targets/targets.sh`) | `94daa4a` |
| Top outline | at most 150,000 um2, about 2.5 to 1, channels at most 12 um | 609.444 x 243.810 um, 148,588 um2, 2.50 to 1, channels of 11 um | floorplan document, section 1; ppe_top-busplan-2 | `f8a63e6` |
| Solver cells | 19,000 (estimate) | 27,555 synthesized (1.45 times) | ppe_solver-route-4 | `c4da25c` (RTL) |
| Top own cells | 11,000 (estimate) | 11,685 synthesized | ppe_top-route-9, ppe_top-final-eco-5 (sign-off size check) | `31e62ec` |
| Tile placed setup | WNS no worse than -50 ps | +1.1 ps; the 30 ps margin that routing needs was not reached (RSZ-0062) | ppe_tile-route-7 | `bfd85f3` |
| Tile routed timing at sign-off | setup and hold not negative at every corner | setup +0.4 ps (SS), hold +2.7 ps (FF); no router or DRC marker; LVS clean; `SIGNOFF PASS` with 28 checks on the RTL and bench of `31e62ec`; the layout rebuilt from an empty build folder byte for byte | ppe_tile-route-7 | `0e0c417` (layout), `6c0978b` (sign-off record) |
| Tile power and static drop | drop at most 0.5% inside a partition | 48.5 mW in the workload; 0.30% | ppe_tile-route-7 | `0e0c417` |
| Solver routed timing at sign-off | setup and hold not negative at every corner | setup +17.3 ps (SS), hold +4.5 ps; no router or DRC marker; LVS clean; 19.2 mW, drop 0.25%; `SIGNOFF PASS` with 28 checks on the RTL and bench of `31e62ec`; the layout rebuilt from an empty build folder byte for byte | ppe_solver-route-6 | `94daa4a` (layout), `6c0978b` (sign-off record) |
| Top at global route | no overflow, setup within about 5% of the period | base: met, no overflow, setup +0.4 ps after the stage's repair, -41.2 ps in the stage's report after its incremental route (4.1% of the period), +28.0 ps once routed in detail and extracted; the final top starts from the base top's ECO database and has no global route stage of its own | ppe_top-route-9 | `82b865a` |
| Top routed in detail | the router's own end with no violation | base: met, 6,662 violations after pass 0 and none at the end in 51 min at 8 threads; the routes of the ECO's and the hold stage's edits also end with none; final: the routes of its ECO's two passes (86 and 12 nets) and of its hold stage's 19 buffers end with none | ppe_top-route-9; ppe_top-final-eco-5 | `82b865a`; `10e59e1` |
| Top routed timing, drop, DRC and LVS at sign-off | every sign-off check | base: `SIGNOFF PASS` with 29 checks: setup +25.7 ps at SS, hold +8.1 ps at FF, port register skew 35.1 ps, clock slew 32.2 ps, router, DRC and LVS clean, 233.0 mW; final: the final revision row below | ppe_top-route-9 | `82b865a` (run), `52ba860` (sign-off record) |
| Top static drop | at most 2.5% with the plan's bump feed points | base 1.66% (11.6 mV); final 1.59% on VDD and 1.66% on VSS (11.6 mV); by the sign-off ir check, with the partitions' power from their own runs | ppe_top-route-9; ppe_top-final-eco-5 | `52ba860`; `10e59e1` |
| Flat timing across the hierarchy | setup and hold not negative in every mode and corner, every clock pin reached | base: FLAT PASS, setup +0.4 ps at SS, hold +3.5 ps at FF and +14.5 ps at TT in both modes; final: FLAT PASS, setup +0.7 ps at SS, hold +8.1 ps at FF and +14.5 ps at TT in both modes; every clock pin reached in every session; with the constraints that the top's sign-off applied | `scripts/flat/flat_timing.sh` on the sign-off folders of ppe_tile-route-7, ppe_solver-route-6 and ppe_top-route-9; final: of ppe_tile-final-route-4, ppe_solver-route-6 and ppe_top-final-eco-5 | script `d7cf58d`; runs `15f18b6`; final `10e59e1` |
| Final revision at sign-off | every level passes | final tile: `SIGNOFF PASS` with 29 checks: setup +0.7 ps (SS), hold +10.1 ps (FF), router, DRC and LVS clean, frozen outline and pins unchanged, 48.9 mW; final top: `SIGNOFF PASS` with 30 checks: setup +25.7 ps at SS, hold +8.1 ps at FF, port register skew 35.1 ps at SS (at most 50), clock slew 32.2 ps, no slew miss (worst 319.5 ps against 320), router, DRC and LVS clean, the final tile's abstract in the database (macros check), drop 1.59% on VDD and 1.66% on VSS, 234.5 mW, frozen outline, ports, pins and pin order unchanged, the partitions at the base top's places (`make REVISION=final check-places`); its first sign-off run had failed on 4 grid shorts to the final tile's obstruction, which the final stage now removes (floorplan document, section 6.1) | ppe_tile-final-route-4; ppe_top-final-eco-5 | `dfb02cc` (run), `6c0978b` (sign-off record); `10e59e1` (run), `adda187` (sign-off record) |
| Final tile placed from the base placement | minimal movement, compared with a placement from scratch | from the signed-off base tile: +5.8 ps against +4.9 ps from scratch, 25,567 cells on their base place, HPWL +1.8%; with crowded kept cells released it routed to no violation, and its ECO (swaps, 6 skew buffers, hold buffers, three passes) took it from -41.9 ps and -13.3 ps to +0.9 ps and +8.0 ps | ppe_tile-final-place-2, ppe_tile-final-route-1, ppe_tile-final-eco-1 | `8604736`, `db8167a`, `1d8ed47` |
| SLVT share | at most 32% of cells | base top 14.3% (2,730 of 19,142 placed cells); final top 14.3% (2,736 of 19,191); tile 29.2%; final tile 28.8% (22,702 of 78,754); solver 19.3%; `TARGETS PASS` on every finished database | ppe_top-route-9, ppe_top-final-eco-5, ppe_tile-route-7, ppe_tile-final-route-4, ppe_solver-route-6 (`scripts/targets/targets.sh`) | `31e62ec`, `10e59e1`, `0e0c417`, `dfb02cc`, `94daa4a` |
| Scan chains | at most 350 flops (400 limit) | top 12 chains of 280 to 283 flops in both revisions, all 3,393 flops on a chain; tile 16 of 301 to 305; final tile 16 of 328 to 333, all 5,323 on a chain; solver 12 of 234 to 235; all 88 chains flushed across the hierarchy on the finished netlists of both revisions (`SCAN PASS`) | targets script on ppe_top-route-9, ppe_top-final-eco-5, ppe_tile-route-7, ppe_tile-final-route-4, ppe_solver-route-6; flush `scripts/scan/scan.sh ppe_top --full --stage final` (`make REVISION=final check-scan-final` for the final revision) | `31e62ec`, `10e59e1`; script `ebeac80`; flush `dffce87` |
| Line and branch coverage of the bench | 90% | with the RTL and bench of `31e62ec`, in CI on a clean clone of `6c0978b`: top 99.4% and 98.6%, final top 99.2% and 98.2% (the same in the sign-off of ppe_top-final-eco-5), tile and final tile 100% and 100%, solver 99.6% and 98.3% with its unit bench (98.6% and 97.0% by the top bench alone, as a release counts, ppe_solver-bench-1) | CI (`.ci/checks.sh`, sign-off coverage check of every configuration); sign-off of ppe_top-final-eco-5 | `3e864ab`; `10e59e1` |
| Mutants caught | 26 of 30 and 14 of 20 | with the RTL and bench of `31e62ec`, in CI on a clean clone of `6c0978b`: top and final top 30 of 30 and 19 of 20 (the final top the same in the sign-off of ppe_top-final-eco-5), tile 29 of 30 and 15 of 20, final tile 29 of 30 and 17 of 20, solver 29 of 30 and 19 of 20 with its unit bench | CI (sign-off mutants check of every configuration); sign-off of ppe_top-final-eco-5 | `3e864ab`; `10e59e1` |

The outlines were derived again from the routed areas of the base runs and
the final revision's synthesis (floorplan document, section 2). The tile
outline is fixed for both revisions from ppe_tile-route-7 on.

## RTL freeze

The RTL is frozen at commit `f8131a1`. From then on an RTL change needs a
reason from a report, a review or a failing test. Two changes have been
made since, each for a report line: the solver's load-source assertion is
checked only from the first reset on (`c4da25c`, the tile's gate-level
runs from seed 3 and all ones stopped on it before reset), and the tile's
multipliers and adders were rewritten as exact integer equivalents
(`a8dc84b`, the sign-off size check read 66,779 cells against 66,000 in
ppe_tile-route-5). Three faults found by reading the design against
the specification were mended at `020dba4`, each with a bench test that
failed before the mend: the ring stop keeps its framing through every
later reset, which it tells from the power-up reset by a framing key,
in place of clearing it in every reset of 32 cycles or more (run
`ring_reset`); the sequencer keeps a block held in a buffer while
`ENABLE` is low out of every estimate (run `capture`); and in the final
revision step 0 takes its table entries at the block start (final run
`table_write`). A fourth, a reset that changed `cfg_node_id` clearing
the ring framing because the key's code was made of the node ID, was
mended by a fixed code in a module of its own, `ppe_framing_key`, whose
flops synthesis keeps because the code reaches it through a port (run
`ring_reset`, which failed before the mend). The final revision's RTL is the patch
`eco/final/rtl.patch`, which leaves `rtl/` unchanged.

## Status

Every level of both revisions gives `SIGNOFF PASS` with the RTL and bench
of `31e62ec`:

| Level | Run | Checks passed | Setup at SS | Hold at FF | Power | Sign-off record |
|---|---|---|---|---|---|---|
| `ppe_tile` | ppe_tile-route-7 | 28 | +0.4 ps | +2.7 ps | 48.5 mW | `6c0978b` |
| `ppe_solver` | ppe_solver-route-6 | 28 | +17.3 ps | +4.5 ps | 19.2 mW | `6c0978b` |
| `ppe_top` | ppe_top-route-9 | 29 | +25.7 ps | +8.1 ps | 233.0 mW | `52ba860` |
| `ppe_tile` final | ppe_tile-final-route-4 | 29 | +0.7 ps | +10.1 ps | 48.9 mW | `6c0978b` |
| `ppe_top` final | ppe_top-final-eco-5 | 30 | +25.7 ps | +8.1 ps | 234.5 mW | `adda187` |

The base tile and the solver keep the layouts of their runs, which the
RTL mends do not touch; their sign-off was run again because their bench
is the top testbench. Flat timing passes on both revisions (FLAT PASS:
base setup +0.4 ps and hold +3.5 ps, final setup +0.7 ps and hold
+8.1 ps), the targets script on the finished database of every level of
both revisions (`TARGETS PASS`), the scan flush across the hierarchy on
the finished netlists of both (88 chains, `SCAN PASS`), and the
four-state reset check (`FOURSTATE PASS`). The hand-off packages of both
revisions are written from these sign-off runs (`runs/handoff-base.txt`,
`runs/handoff-final.txt`), with each level's constraints as sign-off
applied them, per mode and corner, and every level's GDS, LEF, Liberty
per corner, netlist and SPEF, the top's own among them. CI on a clean
clone passes (17 checks).

The final top starts from the base top's ECO database (`eco.odb`), keeps
the base floorplan, grid, placement, trees and routing, reads the final
tile's views, and runs an ECO and a hold stage of its own. Its final
stage first removes 49 M5 landing pieces of the grid's via stacks that
reach 0.28 um into the tiles' outline along their north edge, where the
final tile's abstract obstructs M5 (`flow/lib/grid_trim.tcl`, floorplan
document, section 6.1); its first sign-off run had failed on them alone.

No ECO patch or metal change of an earlier layout is kept: every ECO is a
stage of the flow that runs on the present layout.

Closed: the specification and interface specification with the final
revision, the review table (findings R1 to R18, F1 to F5 and L1 to L6),
the reference model for both revisions with its tests, the RTL of all
three levels and the final revision's patch with the mends, the
self-checking top-level testbench (twelve base runs and two more in the
final revision, all bit-exact against the model, with a test of each
mend that failed before it), the outlines at the utilization targets,
every level of both revisions at sign-off, the final tile's placement
from the base with its displacement report, the four-state reset check,
the targets script, line and branch coverage above 90% and the mutant
bars at every level of both revisions in CI, flat timing and the scan
flush of both revisions, and the hand-off packages of both revisions.

Open: the release bars (`signoff run ... --release`) have not been run on
the RTL of `31e62ec`, and v1.0 is not tagged. `signoff/pending` lists no
open item.

Known weaknesses:

- The top's ECO makes no edit in a pass
  that finds both corners met, so it can end below its 8 ps hold margin;
  the hold stage after it repairs hold at the fast corner alone.
- The hold stage's legalization and re-route of its edits repeat the
  ECO's (`flow/lib/eco_hold.tcl` and `flow/lib/eco.tcl`, about 25 lines),
  kept apart so that the ECO keys of the signed-off levels did not
  change. Each detailed route of the top's edits takes 30 to 70 minutes at
  8 threads however few nets it routes: the router's first two
  iterations work over the whole die (ppe_top-route-8: 21 min 52 s and
  22 min 20 s of the 45 min 49 s that the route of 948 nets took; the
  later iterations took seconds); no way to bound them to the edits was
  tried. A session that stops on a pin without access point (DRT-1231)
  frees that one pin's net for the next session, so each such pin costs a
  whole route: the second ECO pass of ppe_top-route-9 routed its 126 nets
  in three sessions of 33 to 36 minutes.
- The ring stop tells the power-up reset from a later one by a 16-bit
  key that holds the fixed code 0xC3A5. A power-up state matches it with a chance of 2^-16 (never all
  zeros or all ones), and the stop then keeps its unknown framing. `rst_n`
  must be low from the first clock edge at power-up, and after scan test
  the chains must leave the key at another value (integration notes,
  sections 4 and 6).
- Flat timing counts the top's port delays from the register that the
  top's sign-off chose in each mode and corner (its effective
  constraints), since the mode files read in the flat design choose
  among every register of the hierarchy and so time the ports against
  another reference (checks document, section 3.1).
- The top's ECO, in both revisions, holds the tiles' clock pins to 25 ps
  more hold uncertainty than the constraints (33 ps in all,
  `flow/ppe_top/eco_carry.tcl`), in the flow alone, since the tile's
  Liberty view gives its inputs scalar hold arcs that flat timing read
  21.6 to 23.7 ps optimistic on three tiles (ppe_top-final-eco-3, when
  the trunk drove those pins from the band). A view with hold arcs that
  follow the clock pin's slew would serve both tops.
- The ECO's session holds both corners and chooses the port reference
  register by the slow one, while sign-off chooses it in each corner's
  session; the hold stage therefore times hold in a fast-corner session
  of its own.
- `make signoff` has not been run from a clean checkout in one go; the
  levels were built and signed off stage by stage, as their run records
  say.
- The tile's ECO swaps threshold voltage first and takes the placed and
  routed edits, with skew buffers on early-clocked capture flops, only
  where hold misses or setup still misses after the swaps. The base tile
  needed none of it (+0.4 ps after swaps), the final tile all of it.
- The final configurations hold the sign-off command's limit of twelve
  bench runs, so they run the final revision's two runs in place of the
  base bench's `loading` and `iterations`, which serve the solver that
  only the base revision signs off.
- The clock tree stage of the top still adds 3,392 hold buffers.
- In CI's clean clone the sign-off command's lock check finds no lock
  to compare and reports itself not applicable; `signoff lock` in the
  working checkout passes.
- The top's grid script (`flow/ppe_top/pdn.tcl`) still stands the via
  stacks from the last VDD M8 strap on M5 pieces that reach 0.28 um into
  the tiles' outline. The base top keeps them, 0.096 um clear of the base
  tile's M5 obstruction; the final top's final stage removes them. A tile
  whose M5 reaches closer to its north edge needs that stage in the base
  revision too.
- The sign-off check that matches the final netlist with the RTL (`rtl`)
  proves 12,319 of its 12,327 compare points at both tops; the 8 others,
  bits of the framing key, rest on 20,000 random cycles (its note 'not a
  full proof').
- One control mutant survives the bench in the sign-off of both tops
  (number 93: `stage[0]` of `u_tile1.u_fft_sequencer` inverted in
  `if (phase == period_last)`, `ppe_tile_fft_sequencer.sv` line 181 in
  the base and 198 in the final revision); no test was added for it.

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
| `make ci` | the landing checks, the test command that `.ci/run` calls, with the sign-off command's design, bench, coverage and mutants checks at every level of both revisions |
| `tb/run_bench.sh [test ...]` | the top-level testbench on the RTL |
| `python3 -m pytest tests/model` | the reference model's tests |
| `python3 model/gen_cases.py`, `python3 tests/gen_solver_cases.py`, `python3 tests/gen_top_cases.py` | regenerate the test vectors |
| `make synth-LEVEL`, `make place-LEVEL` | synthesis and placement of `ppe_tile`, `ppe_solver` or `ppe_top` |
| `make cts-LEVEL`, `grt-LEVEL`, `route-LEVEL`, `eco-LEVEL`, `hold-ppe_top`, `final-LEVEL` | clock tree, global and detailed routing, the ECO on the routed database, the top's hold repair at the fast corner with that corner's port reference, fill and GDS (in the final top after removing the grid shapes that meet a partition's obstruction) |
| `make handoff-LEVEL` | hand-off views: GDS, LEF, Liberty per corner, netlist, SPEF, SDC |
| `make plan-ppe_tile`, `make plan-ppe_solver` | plan views (LEF, Liberty per corner) from a partition's database after its clock tree; with `TOP_VIEWS=plan` the top's layout stages read them, so that the top can start while the partitions route, and its ECO and later stages read the hand-off views. By default the top reads the hand-off views from synthesis on |
| `make check-place-LEVEL` | the placed design against the floorplan and scan targets |
| `make check-fourstate`, `make check-scan-LEVEL`, `make check-scan-full` | the four-state reset check and the scan shift simulation, per level and across the hierarchy |
| `make check-targets`, `make check-flat`, `make check-selftest` | targets that the sign-off command does not measure, flat timing, and both scripts on their bad inputs |
| `make REVISION=final check-places` | the final top's partitions at the base top's places and orientations (`scripts/views/same_places.py`) |
| `make signoff` | every level built to GDS and hand-off views, judged by the sign-off command in both modes, and the scripts above |
| `make REVISION=final TARGET` | the same targets for the final revision, from a copy of the sources with `eco/final` applied, in `build/final`; the solver is shared with the base, and the top's ECO starts from the base top's `eco.odb`, before the base's hold stage, and the final top runs its own (`ECO_BASE_ppe_top=` builds it from its own floorplan) |
| `make REVISION=final place-ppe_tile` | the final tile placed from the signed-off base tile (`build/flow/ppe_tile/final.odb`, made by a base make when missing); `BASE_DB_ppe_tile=FILE` names another base, and an empty value places from scratch |
| `make handoff`, `make REVISION=final handoff` | sign-off of every level, then the revision's hand-off package in `build/REVISION/handoff` and its summary in `runs/handoff-REVISION.txt`; `handoff-collect` packages the reports on record |
| `make place-shift-LEVEL` | cell moves, wire length and slack of a placed database against the base |
| `signoff run signoff/LEVEL.toml` | sign-off of one level |

`.ci/run` took 18.9 minutes on 15 cores from a clean clone of `9024b47`
with an empty home folder (17 checks passed), while the final top's hold
stage routed at 8 threads beside it; 11.4 minutes on `d7aac2f` with the
machine free. The
mutants checks of the two tops take longest, beside the tile's synthesis
and global placement. The build folder `build/` can be a link to a cache
folder; every result is rebuilt from committed files.
