#!/usr/bin/env python3
# ===========================================================================
# gen_final_cases.py  Step-table vectors for the final-revision testbench
# ===========================================================================
"""Writes tests/cases/top_final/<case>/ from the reference model.

beats.hex, setup.hex and profile.hex have the layout of tests/cases/top
(see tests/gen_top_cases.py). tables.hex holds the 64 table registers
written before the estimate: for each tile, DISP_OFFSET0 to 7, then
NL_WEIGHT0 to 7. writes.hex holds the writes made while the first block
runs: the local step during which they must land, their number, then an
address and a value for each. Writes during step 0 must land before the
step's first load ends.
"""

import sys
from pathlib import Path

import numpy as np

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "model"))

from ppe_model import fp32, link, ring, solver, tile  # noqa: E402

OUT = ROOT / "tests" / "cases" / "top_final"
LOADING = solver.DEFAULT_LOADING
ITERATIONS = 32

# Two fiber types: the second, from step 12 on, has 1.5 times the
# dispersion and 0.6 times the nonlinear coefficient of the first. The
# change falls inside tile 1, so one tile holds entries of both fibers.
FIRST_COEFF = 131072
SECOND_COEFF = 196608
SECOND_WEIGHT = 0.6
FIRST_STEPS = 12

# Writes made while the first block runs local step 3 of every tile
WRITE_STEP = 3
WRITES = [
    (2, ring.NL_WEIGHT + 3, 0x100),         # running step: next block
    (2, ring.NL_WEIGHT + 5, 0x7FF),         # later step: this block, taken as 0x400
    (2, ring.DISP_OFFSET + 5, 0x00300000),  # later step: this block
    (1, ring.DISP_OFFSET + 3, 0x00100000),  # running step: next block
    (1, ring.NL_WEIGHT + 1, 0x200),         # earlier step: next block
    (3, ring.NL_WEIGHT + 7, 0x80),          # later step: this block
]

# Writes made early in local step 0, before its first load has ended. Step
# 0 has taken its entries at the block start.
FIRST_STEP_WRITES = [
    (1, ring.DISP_OFFSET + 0, 0x00280000),  # running step: next block
    (2, ring.NL_WEIGHT + 0, 0x180),         # running step: next block
    (0, ring.NL_WEIGHT + 2, 0x240),         # later step: this block
]


# ---------------------------------------------------------------------------
# Link and tables
# ---------------------------------------------------------------------------

def mixed_link():
    cumulative, nonlinear = link.mixed_fiber(FIRST_COEFF, SECOND_COEFF, SECOND_WEIGHT, FIRST_STEPS)
    offsets, weights = link.step_tables(FIRST_COEFF, cumulative, nonlinear)
    return cumulative, nonlinear, offsets, weights


def reset_tables():
    return ([list(tile.RESET_OFFSETS) for _ in range(tile.TILES)],
            [list(tile.RESET_WEIGHTS) for _ in range(tile.TILES)])


def with_writes(offsets, weights, writes):
    offsets = [list(row) for row in offsets]
    weights = [list(row) for row in weights]
    for tile_index, offset, value in writes:
        if offset >= ring.NL_WEIGHT:
            weights[tile_index][offset - ring.NL_WEIGHT] = min(value, tile.WEIGHT_ONE)
        else:
            offsets[tile_index][offset - ring.DISP_OFFSET] = value
    return offsets, weights


def taken_now(write, step):
    """Whether a write made during local step step enters the running block."""
    return (write[1] - ring.DISP_OFFSET) % ring.TABLE_ENTRIES > step


# ---------------------------------------------------------------------------
# Estimates
# ---------------------------------------------------------------------------

def estimate(blocks, block_tables):
    """Profile result of one estimate, with the tables that each block uses."""
    estimator = tile.Estimator([FIRST_COEFF] * tile.TILES)
    for index, (block, (offsets, weights)) in enumerate(zip(blocks, block_tables)):
        estimator.disp_offsets = offsets
        estimator.nl_weights = weights
        estimator.add_block(block, index == 0)
    return solver.solve(estimator.gather_words(), LOADING, ITERATIONS)


def profile_values(result):
    return np.array([fp32.to_float(value) for value in result["x"]])


def largest(result, count):
    return sorted(int(step) for step in np.argsort(-np.abs(profile_values(result)))[:count])


# ---------------------------------------------------------------------------
# Output
# ---------------------------------------------------------------------------

def write_lines(path, values, digits):
    path.write_text("".join(f"{value:0{digits}X}\n" for value in values))


def write_case(name, blocks, result, standout, tables=None, writes=None, write_step=None):
    folder = OUT / name
    folder.mkdir(parents=True, exist_ok=True)
    write_lines(folder / "beats.hex", [beat for block in blocks for beat in block], 44)
    mask = sum(1 << step for step in standout)
    setup = [len(blocks), *[FIRST_COEFF] * tile.TILES, LOADING, ITERATIONS, mask, len(blocks), result["reason"]]
    write_lines(folder / "setup.hex", setup, 8)
    write_lines(folder / "profile.hex", solver.profile_words(result), 16)
    if tables is not None:
        offsets, weights = tables
        write_lines(folder / "tables.hex", [value for t in range(tile.TILES) for value in offsets[t] + weights[t]], 8)
    if writes is not None:
        words = [write_step, len(writes)]
        for tile_index, offset, value in writes:
            words += [ring.tile_register(tile_index, offset), value]
        write_lines(folder / "writes.hex", words, 8)
    values = profile_values(result)
    peak = int(np.argmax(np.abs(values)))
    print(f"{name:12s} blocks {len(blocks)} reason {result['reason']} iterations {result['iterations']:2d} "
          f"largest {largest(result, max(len(standout), 1))} peak {peak} ({values[peak]:.3f})")


def main():
    cumulative, nonlinear, offsets, weights = mixed_link()

    # Mixed link: right with the tables programmed, wrong at their reset values
    steps = {3: 8.0, 14: 8.0, 26: 8.0}
    blocks = link.make_blocks(2, 41, FIRST_COEFF, steps, 1.0, cumulative, nonlinear)
    programmed = estimate(blocks, [(offsets, weights)] * len(blocks))
    if largest(programmed, len(steps)) != sorted(steps):
        raise SystemExit(f"mixed_link: steps {sorted(steps)} do not stand out with the tables programmed")
    write_case("mixed_link", blocks, programmed, sorted(steps), (offsets, weights))
    at_reset = estimate(blocks, [reset_tables()] * len(blocks))
    wrong = largest(at_reset, len(steps))
    if wrong == sorted(steps):
        raise SystemExit("mixed_link: the tables at reset still give the right steps")
    write_case("mixed_base", blocks, at_reset, wrong)

    # Table writes during the first block of a two-block estimate
    table_write_case("table_write", {5: 8.0, 18: 8.0, 29: 8.0}, 42, offsets, weights, WRITES, WRITE_STEP,
                     cumulative, nonlinear)
    table_write_case("first_step_write", {0: 8.0, 8: 8.0, 16: 8.0}, 43, offsets, weights, FIRST_STEP_WRITES, 0,
                     cumulative, nonlinear)


def table_write_case(name, steps, seed, offsets, weights, writes, write_step, cumulative, nonlinear):
    blocks = link.make_blocks(2, seed, FIRST_COEFF, steps, 1.0, cumulative, nonlinear)
    now = [write for write in writes if taken_now(write, write_step)]
    expected = estimate(blocks, [with_writes(offsets, weights, now), with_writes(offsets, weights, writes)])

    # Every other reading of the writes' timing must give another profile.
    readings = {"none taken": [(offsets, weights)] * 2,
                "all at once": [with_writes(offsets, weights, writes)] * 2,
                "all at the next block": [(offsets, weights), with_writes(offsets, weights, writes)]}
    for write in writes:
        moved = [other for other in now if other != write] if write in now else now + [write]
        readings[f"{write} moved"] = [with_writes(offsets, weights, moved), with_writes(offsets, weights, writes)]
    for reading, tables in readings.items():
        if solver.profile_words(estimate(blocks, tables)) == solver.profile_words(expected):
            raise SystemExit(f"{name}: the reading '{reading}' gives the same profile")
    write_case(name, blocks, expected, largest(expected, len(steps)), (offsets, weights), writes, write_step)


if __name__ == "__main__":
    main()
