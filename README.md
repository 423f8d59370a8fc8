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
the sources. Every level of both revisions was signed off, also with the
release bars, before three faults of the RTL were mended (RTL freeze,
below): a later reset of the estimator alone broke its ring neighbours'
packets, a block held across an `ENABLE` clear joined the next estimate,
and in the final revision step 0 took its table entries after
`TILE_STATUS` showed it. The mends change the top of both revisions and
the final tile. The base tile and the solver are unchanged, were rebuilt
from an empty build folder byte for byte, and sign off again
(`SIGNOFF PASS`, 29 checks each). The base top with the mended RTL was
built again from synthesis in a new build folder, through its ECO and a
hold stage at the fast corner (ppe_top-route-8), and the final tile,
whose global route now assigns layers by resistance on critical nets,
closed at +0.7 ps (ppe_tile-final-route-4); the sign-off runs of both
had passed every check that had reported when the session ended, before
their last checks, so neither is signed off yet. The final top was not
started, and v1.0 is not tagged (Status, below).

![Base top routed in detail after its ECO and hold stage, run ppe_top-route-8](runs/ppe_top-route-8.png)

## Targets and results

The figures below come from the runs and commits named. Figures that rest
on the SRAMs' typical-only views, on a partition abstract or on a drop
model of this project are estimates. Placement figures are at the slow
corner with ideal clocks, scan flops, 5% OCV and 30 ps setup uncertainty.
A row that reads open names what is missing or missed, and each such item
also stands in `signoff/pending`. The rows on the top of either revision,
on the final tile's layout and on flat timing give the runs made before
the RTL mends of `020dba4`; those levels have not been built and signed
off again with the mended RTL.

| Target | Specification | Measured | Run | Commit |
|---|---|---|---|---|
| Tile block, FFT passes and accumulation | at most 40,000 cycles | base 34,723 cycles; final 35,747 cycles (at most 37,032 by its own goal) | bench `workload` (`FIGURE tile_block_cycles`); final bench in the final tile's configuration | `19933a8`; final `69d5cd2` |
| Solve, gather to last profile word | at most 30,000 cycles | 23,563 cycles | bench `workload` (`FIGURE solve_cycles`) | `19933a8` |
| Tap latency, west to east | constant, at most 4 cycles | 3 cycles, asserted in every bench run | bench, all runs | `edfb58f` (CI) |
| LANES | 2 to 6, nearest 22,000 tile cells within the cycle budget | 4 (LANES 2 takes 51,070 cycles a block in the base revision, and 1,024 more in the final revision) | tile unit bench | `3a6bbe9` |
| Tile cells | 22,000 base and 24,000 final (estimates) | base 67,486 synthesized; final 70,585 (+3,099 cells, +378.6 um2) | ppe_tile-synth-2, ppe_tile-final-synth-1 | `a8dc84b`, `d63ba7e` |
| Tile cells at sign-off | at most 72,000 without buffers and ties (1.5 times 48,000) | base 63,282; final 66,167 at synthesis | ppe_tile-route-7 (sign-off size check); ppe_tile-final-synth-1 | `0e0c417`; `d63ba7e` |
| Tile outline | at most 23,400 um2; 54% final, about 50% base | 138.564 x 168.480 um, 23,345 um2; base routed at 50.4%; final routed at 53.3% with the mended RTL | ppe_tile-route-7, ppe_tile-final-route-4 (`scripts/targets/targets.sh`) | `0e0c417`, `dfb02cc` |
| Solver outline | at most 9,400 um2; 52% | 150.012 x 62.100 um, 9,316 um2; routed at 51.9% | ppe_solver-route-6 (`scripts/targets/targets.sh`) | `94daa4a` |
| Top outline | at most 150,000 um2, about 2.5 to 1, channels at most 12 um | 609.444 x 243.810 um, 148,588 um2, 2.50 to 1, channels of 11 um | floorplan document, section 1; ppe_top-busplan-2 | `f8a63e6` |
| Solver cells | 19,000 (estimate) | 27,555 synthesized (1.45 times) | ppe_solver-route-4 | `c4da25c` (RTL) |
| Top own cells | 11,000 (estimate) | 11,648 synthesized | ppe_top-route-4 | `24f0052` |
| Tile placed setup | WNS no worse than -50 ps | +1.1 ps; the 30 ps margin that routing needs was not reached (RSZ-0062) | ppe_tile-route-7 | `bfd85f3` |
| Tile routed timing at sign-off | setup and hold not negative at every corner | setup +0.4 ps (SS), hold +2.7 ps (FF); no router or DRC marker; LVS clean; `SIGNOFF PASS` with 28 checks passed, again with the twelve-run bench; again with 29 checks on the GDS written with fixed dates, and with `--release`; rebuilt from an empty build folder byte for byte and `SIGNOFF PASS` with 29 checks again | ppe_tile-route-7; runs of this revision; ppe_tile-route-7 rebuilt | `0e0c417`; bench `1569c6e`; `0feb880` |; `1c1f5ae`
| Tile power and static drop | drop at most 0.5% inside a partition | 48.5 mW in the workload; 0.30% | ppe_tile-route-7 | `0e0c417` |
| Solver routed timing at sign-off | setup and hold not negative at every corner | setup +17.3 ps (SS), hold +4.5 ps; no router or DRC marker; LVS clean; 19.2 mW, drop 0.25%; `SIGNOFF PASS` with 28 checks passed; again with 29 on the GDS written with fixed dates, and with `--release`; rebuilt from an empty build folder byte for byte and `SIGNOFF PASS` with 29 checks again | ppe_solver-route-6; runs of this revision; ppe_solver-route-6 rebuilt | `94daa4a`; `0feb880` |; `020dba4`
| Top at global route | no overflow, setup within about 5% of the period | with the RTL of `31e62ec`: met, no overflow, setup +0.4 ps after the stage's repair, and -41.2 ps in the stage's report after its incremental route (4.1% of the period; +28.0 ps once routed in detail and extracted, ppe_top-route-9); with the mended RTL of `020dba4`: met, no overflow, setup +4.9 ps and hold +2.0 ps after the stage's repair; before the mends: about met: no overflow (global route 2 min 45 s); after the stage's slew and setup repair, setup -54.3 ps, 5.4% of the period (the block bus into `u_tile3`, through planned banks, which the ECO's partition skew closes), hold -8.6 ps, 111 slew misses, 3 of them on tap nets (ppe_top-route-5: -69.1 ps, -15.9 ps, 251) | ppe_top-route-9; ppe_top-route-7; ppe_top-route-6 | `31e62ec`; `1c1f5ae`; `10d085d`, `56aaac0` |
| Top routed in detail | the router's own end with no violation | with the RTL of `31e62ec`: met, 6,662 after pass 0 and none at the end in 51 min at 8 threads beside two sign-off runs, the ECO's and the hold stage's routes of their edits also with none (ppe_top-route-9); with the mended RTL of `020dba4`: met, the router's own end with no violation in 1 h 8 min at 8 threads (6,610 after pass 0), the ECO's route of its edits also with none; before the mends: met: 8 passes to its own end with no violation (1 h 2 min, 8 threads); the ECO's five routes of its edits also end with none | ppe_top-route-9; ppe_top-route-7; ppe_top-route-6; ppe_top-eco-1, ppe_top-eco-2 | `31e62ec`; `1c1f5ae`; `10d085d`, `56aaac0`; ECO `1d86cad`, `0feb880`, `ba7b743` |
| Top routed timing, drop, DRC and LVS at sign-off | every sign-off check | with the RTL of `31e62ec`: met: `SIGNOFF PASS` with 29 checks on ppe_top-route-9: setup +25.7 ps at SS, hold +8.1 ps at FF, port register skew 35.1 ps, clock slew 32.2 ps, router, DRC and LVS clean, 233.0 mW; with the mended RTL of `020dba4`: the sign-off run of ppe_top-route-8 (the flow of ppe_top-eco-3 built again in a new build folder) passed 29 checks, slack 36 of 36 among them, and had not ended its DRC check when the session ended; earlier, on ppe_top-route-7 a partial sign-off run (slack, electrical, clocks) read setup +32.4 ps at SS and hold -6.4 ps at FF on 48 scan input paths (the ECO read +4.1 ps); on ppe_top-eco-3 (ECO with the reference per pass, hold stage: +11.1 ps and +8.1 ps by the flow's timing) a first sign-off attempt read hold -1.1 ps on 8 tap input paths before the hold stage, and the run after it was cut off by the machine's shutdown with no record (every check that had reported had passed, slack 36 of 36); before the mends: met: `SIGNOFF PASS` with 29 checks passed: setup +1.4 ps at SS (the ring input `cfg_in_tvalid`; ppe_top-eco-1: -12.5 ps on 87 endpoints), hold +7.4 ps (FF), no slew miss (worst 318.2 ps against 320; ppe_top-eco-1: ten, worst 395.5 ps), router, DRC and LVS clean, levels, port register skew 34.8 ps at SS (at most 50), clock slew 39.6 ps, 233.2 mW with the partitions' own runs; again with `--release` (30 checks) | ppe_top-route-9; ppe_top-route-8; ppe_top-route-7; ppe_top-eco-3; ppe_top-eco-2 | `31e62ec` (RTL), `82b865a` (layout run); `50d2485` (layout); `1c1f5ae` (layout), `f599c7c` (record); `ebaa52a` (hold stage), `4396422` (record); `ba7b743`; `d7bef41` |
| Top static drop | at most 2.5% with the plan's bump feed points | with the RTL of `31e62ec`: 1.66% (11.6 mV) by the sign-off ir check of ppe_top-route-9; before the mends: 1.59% on VDD and 1.73% on VSS by the sign-off ir check, with the partitions' power from their own runs (ppe_top-route-6 counted their Liberty power alone: 1.27% and 1.12%) | ppe_top-route-9; ppe_top-eco-1, ppe_top-eco-2 | `82b865a`; `a018007`, `ba7b743` |
| Flat timing across the hierarchy | setup and hold not negative in every mode and corner, every clock pin reached | with the RTL of `31e62ec`: base: FLAT PASS, setup +0.4 ps at SS, hold +3.5 ps at FF and +14.5 ps at TT in both modes (sign-off folders of ppe_tile-route-7, ppe_solver-route-6 and ppe_top-route-9); final: open, not run; before the mends: base: open: FLAT FAIL on hold alone, -0.4 ps at FF in both modes on 2 endpoints inside `u_tile3` and `u_tile0` (the FFT datapath into its register file, +2.7 ps in the tile's own run: the top drives each tile's `clk` through 23 to 26 ps of wire that launch and capture do not share, so the 5% derates count on it each way); setup +0.4 ps at SS, every other session passes, typical corner included; final: FLAT PASS: setup +0.9 ps at SS (inside `u_tile0`), hold +4.7 ps at FF (inside `u_tile3`), +13.2 ps at TT, in both modes (ppe_top-final-eco-3 had missed hold by 10.3 ps at FF on the tiles' scan inputs, which the top's own timing read at +12.5 ps through the tile's Liberty view; the final top's ECO now keeps 25 ps more hold uncertainty at the tile clock pins); every clock pin reached in every session; both with the constraints that the top's sign-off applied (was: the mode files, whose reference register lay inside the tiles in the flat design, -18.9 ps and -52.9 ps of setup) | `scripts/flat/flat_timing.sh` on the sign-off folders of ppe_tile-route-7, ppe_solver-route-6 and ppe_top-eco-2; final: of ppe_tile-final-eco-1, ppe_solver-route-6 and ppe_top-final-eco-4 | script `d7cf58d`; final top `d4420b8`, runs `4a26f5c` |
| Final revision at sign-off | every level passes | with the RTL of `31e62ec`: open: the final tile gives `SIGNOFF PASS` with 29 checks (ppe_tile-final-route-4, global route with layers assigned by resistance, setup +0.7 ps, hold +10.1 ps; a first run had failed on its routing check alone, whose rule session was killed, exit -9, beside the top's sign-off); the final top's ECO (ppe_top-final-eco-5) had not ended when the session ended; it had stopped twice in its global route stage on DRT-9419 (ppe_tile-final-route-2); without gate cloning it routed to no violation and read -116.7 ps of setup, -78.6 ps after its ECO's first pass, where it was stopped (ppe_tile-final-route-3); before the mends: final tile: `SIGNOFF PASS` with 29 checks passed, setup +0.9 ps (SS), hold +8.0 ps, router, DRC and LVS clean, frozen outline and pins unchanged, 49.0 mW, drop 0.19%; rebuilt by make after the ECO and final scripts changed, with the same figures: `SIGNOFF PASS` with 30 checks, and with `--release`; final top: `SIGNOFF PASS` with 30 checks: setup +6.0 ps at SS (ppe_top-final-eco-2: -9.6 ps, since its constraints kept the clock tree stage's port reference register; ppe_top-final-eco-3: +6.0 ps), hold +7.5 ps (FF), no slew miss (worst 315.9 ps against 320), router, DRC and LVS clean, the final tile's abstract in the database (macros check), port register skew 41.0 ps at FF (at most 50), clock slew 39.6 ps, drop 1.59% VDD and 1.73% VSS, 235.1 mW, frozen outline, ports, pins and pin order unchanged, partitions at the base places (`check-places`); again with `--release` (31 checks) | ppe_tile-final-route-4 (sign-off), ppe_top-final-eco-5 (open), ppe_tile-final-route-2, ppe_tile-final-route-3; ppe_tile-final-eco-1; ppe_top-final-eco-4 | `6c0978b` (final tile sign-off record), `82b865a` (final top run), `dfb02cc`, `1c1f5ae`, `ebaa52a`; `1d8ed47`; final top ECO `d4420b8`, sign-off `4a26f5c`, places check `61ce47b` |
| Final tile placed from the base placement | minimal movement, compared with a placement from scratch | from the signed-off base tile: +5.8 ps against +4.9 ps from scratch, 25,567 cells on their base place, HPWL +1.8%; with crowded kept cells released it routed to no violation, and its ECO (swaps, 6 skew buffers, hold buffers, three passes) took it from -41.9 ps and -13.3 ps to +0.9 ps and +8.0 ps | ppe_tile-final-place-2, ppe_tile-final-route-1, ppe_tile-final-eco-1 | `8604736`, `db8167a`, `1d8ed47` |
| SLVT share | at most 32% of cells | with the RTL of `31e62ec`: top 14.3% (2,730 of 19,142 placed cells, ppe_top-route-9, TARGETS PASS); with the mended RTL of `020dba4`: top 14.2% (2,669 of 18,835 placed cells, ppe_top-route-7) and 13.9% after the hold stage (2,669 of 19,210, ppe_top-eco-3 and again ppe_top-route-8, TARGETS PASS), final tile 28.8% (22,702 of 78,754, ppe_tile-final-route-4, TARGETS PASS), tile 29.2% and solver 19.3% (rebuilt byte for byte); before the mends: tile 29.2%; solver 19.3%; top 15.1% (2,958 of 19,626 cells) | ppe_top-route-9, ppe_top-route-7, ppe_top-eco-3, ppe_top-route-8, ppe_tile-final-route-4 (`scripts/targets/targets.sh`, TARGETS PASS); ppe_tile-route-7, ppe_solver-route-6, ppe_top-eco-2 (`scripts/targets/targets.sh`, TARGETS PASS) | `31e62ec`, `1c1f5ae`, `ebaa52a`, `50d2485`, `dfb02cc`; `0e0c417`, `94daa4a`, `d7bef41` |
| Scan chains | at most 350 flops (400 limit) | with the RTL of `31e62ec`: top 12 chains of 280 to 283 flops, all 3,393 on a chain, and all 88 chains flushed across the hierarchy on the finished base netlists of ppe_top-route-9 (SCAN PASS); the final revision's flush not run on its new top (open); with the mended RTL of `020dba4`: top 12 chains of 280 to 283 flops, all 3,393 on a chain, and all 88 chains flushed across the hierarchy on the finished base netlists (SCAN PASS); final tile 16 chains of 328 to 333 flops, all 5,323 on a chain (ppe_tile-final-route-4, targets script); before the mends: tile 16 of 301 to 305 (final about 333); solver 12 of 234 to 235; top 12 of 283 to 284, all 3,407 flops on a chain; all 88 chains flushed across the hierarchy on the finished netlists of both revisions (SCAN PASS) | ppe_top-route-9 and ppe_top-route-7 (targets script, `scripts/scan/scan.sh ppe_top --full --stage final`); ppe_tile-route-7, ppe_solver-route-6, ppe_top-eco-2 (targets script with its trace through up to 32 repeaters; `scripts/scan/scan.sh ppe_top --full --stage final`); final: ppe_top-final-eco-4 (`make REVISION=final check-scan-final`) | `31e62ec`, `1c1f5ae`; `0e0c417`, `94daa4a`, `d7bef41`; script `ebeac80`; flush `dffce87`; final `d7cf58d`, `d4420b8` |
| Line and branch coverage of the bench | 90% | with the RTL and bench of `31e62ec`, in CI on a clean clone of `6c0978b`: top 99.4% and 98.6%, final top 99.2% and 98.2%, tile and final tile 100% and 100%, solver 99.6% and 98.3% with its unit bench (98.6% and 97.0% by the top bench alone, as a release counts, ppe_solver-bench-1); before the mends: top 99.4% and 98.7% (ppe_top-route-6, again in ppe_top-eco-2; final top 99.2% and 98.3%, again in ppe_top-final-eco-4); tile 100% and 100% (final tile 100% and 100%); solver 98.6% and 97.0% by the top bench alone, as a release counts | CI (`.ci/checks.sh`, sign-off coverage check of every configuration); sign-off coverage check of ppe_top-route-6, ppe_top-eco-2, ppe_top-final-eco-2 and ppe_top-final-eco-4, ppe_tile-route-7, ppe_solver-route-6 and the final tile's configuration | `3e864ab`; `7ba0e42`, `d7bef41`, `ce9ed4e`, `1569c6e`, `94daa4a`, `69d5cd2` |
| Mutants caught | 26 of 30 and 14 of 20 | with the RTL and bench of `31e62ec`, in CI on a clean clone of `6c0978b`: top and final top 30 of 30 and 19 of 20, tile 29 of 30 and 15 of 20, final tile 29 of 30 and 17 of 20, solver 29 of 30 and 19 of 20 with its unit bench; before the mends: tile 29 of 30 and 15 of 20 (final tile 29 of 30 and 17 of 20); top 29 of 30 and 19 of 20 (ppe_top-route-6, `7ba0e42`, again in ppe_top-eco-2; final top 28 of 30 and 18 of 20, ppe_top-final-eco-2, again in ppe_top-final-eco-4); solver 27 of 30 and 19 of 20 by the top bench alone (25 of 30 before the runs `loading` and `iterations`) | CI (sign-off mutants check of every configuration); sign-off mutants check (ppe_tile-route-7, ppe_tile-final-eco-1, ppe_top-route-6, ppe_top-eco-2, ppe_top-final-eco-2); solver: release runs of ppe_solver-bench-1 | `3e864ab`; `1569c6e`, `69d5cd2`, `7ba0e42`, `d7bef41`, `ce9ed4e`, `1569c6e` |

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

The RTL of `31e62ec` holds the three mends of `020dba4` and the framing
key's fixed code. The base tile (ppe_tile-route-7) and the solver
(ppe_solver-route-6), whose layouts that change does not touch, were
signed off again on it, since their bench is the top testbench:
`SIGNOFF PASS` with 28 checks each and every recorded figure unchanged;
they had been rebuilt by make from an empty build folder, byte for byte
equal to their signed-off views, and the targets script passes on both.
The final tile (ppe_tile-final-route-4: global route with layers assigned
by resistance, `dfb02cc`; -14.3 ps after its detailed route, +0.7 ps
after its ECO) gives `SIGNOFF PASS` with 29 checks on the same RTL and
bench, the run with the memory free passing the routing check that a
memory kill had stopped in the session before; the targets script passes
on it (routed utilization 53.3%, SLVT 28.8%, 16 chains of 328 to 333
flops).

The base top was built again from synthesis with the fixed framing code
(ppe_top-route-9), with the flow of ppe_top-route-8: ECO reference
register taken in each pass (`37bd738`), hold stage in a fast-corner
session (`ebaa52a`). Its ECO read hold -4.0 ps and then -5.8 ps, made 319 and 62 new or
resized cells, and its second route needed three sessions, each stopped
on one more scan input pin without access point (DRT-1231) until the
last; the hold stage read +5.8 ps at the fast corner and added 17 cells.
`signoff run signoff/ppe_top.toml --record -j 8` gives `SIGNOFF PASS`
with 29 checks: setup +25.7 ps at SS, hold +8.1 ps at FF, port register
skew 35.1 ps, drop 1.66%, 233.0 mW, DRC, LVS and routing clean. The
targets script passes on it (SLVT 14.3%, 12 chains of 280 to 283 flops,
tap latency 3), and the scan flush across the hierarchy passes on its
finished netlists (88 chains, `SCAN PASS`).

The final top starts from the base top's ECO database (`eco.odb`, from
`82b865a`), before the base's hold stage, and runs its own hold stage
against the final tile's views. Its ECO (ppe_top-final-eco-5) read hold -24.0 ps on the final tile's
views with the tiles' clock pins held to 33 ps of hold uncertainty, made
42 and then 5 new or resized cells, routed them to no violation and read
+6.9 ps in its third pass when the session ended; its hold stage, final
stage and sign-off have not run, so the final top is not signed off.

So every level of the base revision and the final tile are signed off
with the RTL of `31e62ec`, and flat timing passes on the base revision
(setup +0.4 ps at SS, hold +3.5 ps at FF, ppe_top-route-9); the final
top is not signed off, the final
revision's flat timing and scan flush have not run on a new final top,
and `runs/handoff-final.txt` is the final package of the runs before the
mends. v1.0 is not tagged.

Before the mends, every level of both revisions was signed off, also with
the release bars: the base top as ppe_top-eco-2 (29 checks, 30 with
`--release`) and the final top as ppe_top-final-eco-4 (30 checks, 31
with `--release`). Flat timing then passed on the final revision and
failed on the base revision by 0.4 ps of hold inside two tiles.

Closed: the specification and interface specification with the final
revision, the review table (findings R1 to R18, F1 to F5 and L1 to L6),
the reference model for both revisions with its tests, the RTL of all
three levels and the final revision's patch with the three mends, the
self-checking top-level testbench (twelve base runs and two more in the
final revision, all bit-exact against the model, with a test of each
mend), the outlines at the utilization targets, the base tile and the
solver at sign-off, the final tile's placement from the base with its
displacement report, the four-state reset check, the targets script,
line and branch coverage above 90% and the mutant bars at every level of
both revisions in CI, and the hand-off packaging (`make handoff`) with
each level's effective constraints per mode and corner and the top's
own abstract.

Open, and known weaknesses (the items that name a miss stand in
`signoff/pending` with their figures):

- The final top is not signed off with the RTL of `31e62ec` (above).
  The top's ECO makes no edit in a pass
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
- Flat timing was last run before the mends: FLAT FAIL on the base
  revision by 0.4 ps of hold at FF inside `u_tile3` and `u_tile0`, where
  the top drove each tile's `clk` pin from a buffer 10 to 60 um away.
  The base top of ppe_top-route-7 drives every partition's clock pin
  from a buffer 6.1 to 6.2 um away (the trunk's change at `b7c16ed`),
  A flat run on ppe_top-eco-3 had passed at SS and FF in both modes
  (hold +25.6 ps and +3.5 ps) when the machine was shut down, before its
  typical corner; it left no result, so it is not counted.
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
| `make cts-LEVEL`, `grt-LEVEL`, `route-LEVEL`, `eco-LEVEL`, `hold-ppe_top`, `final-LEVEL` | clock tree, global and detailed routing, the ECO on the routed database, the top's hold repair at the fast corner with that corner's port reference, fill and GDS |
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

`make ci` took 20.2 minutes on 15 cores from a clean clone with an empty
home folder (`020dba4` with the present checks, 165 CPU minutes), while
two layout runs and other sign-off runs held about 10 of the cores. The
mutants checks of the two tops take longest, beside the tile's synthesis
and global placement. The build folder `build/` can be a link to a cache
folder; every result is rebuilt from committed files.
