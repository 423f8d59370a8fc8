#!/usr/bin/env python3
# ===========================================================================
# gen_top_cases.py  Estimate vectors for the top-level testbench
# ===========================================================================
"""Writes tests/cases/top/<case>/ from the reference model.

beats.hex holds the stored blocks (64 beats each, 176-bit). setup.hex holds
ten 32-bit words: blocks in the estimate, DISP_COEFF of tiles 0 to 3,
LOADING, ITERATIONS as written, the mask of steps that must stand out in
the profile, blocks stored, and the stop reason. profile.hex holds the 17
payload words of the PROFILE packet. The estimate uses the first stored
blocks. The rest are filler beats that the bench must never capture, or
blocks that it captures and the design must drop.
"""

import sys
from pathlib import Path

import numpy as np

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "model"))

from ppe_model import beats, fp32, link, solver, tile  # noqa: E402

OUT = ROOT / "tests" / "cases" / "top"
LOADING = 0x3C23D70A
LOADING_TENTH = 0x3DCCCCCD
LOADING_HUGE = 0x79C00000
LOADING_NEGATIVE = 0xBC23D70A
LOADING_ALPHA_ZERO = 0x73000000
LOADING_FLOOR = 0x70400000
LOADING_X_FLOOR = 0x7B600000
LOADING_INFINITE = 0x7F800000
LOADING_NAN = 0x7F800001
LOADING_SUBNORMAL = 0x00000001
BASE_COEFF = 131072


# ---------------------------------------------------------------------------
# Block sources
# ---------------------------------------------------------------------------

def full_scale_blocks(count, seed):
    """Decided symbols at the outer levels and received counts at either rail."""
    generator = np.random.default_rng(seed)
    blocks = []
    for _ in range(count):
        codes = generator.choice([0, 7], size=(beats.SAMPLES_PER_BLOCK, 4))
        received = generator.choice([-128, 127], size=(beats.SAMPLES_PER_BLOCK, 4))
        blocks.append(beats.block_from_samples(received, codes))
    return blocks


def inner_blocks(count, seed, noise=None):
    """Decided symbols at the two inner levels, received at either rail or near the decided level."""
    generator = np.random.default_rng(seed)
    blocks = []
    for _ in range(count):
        codes = generator.choice([3, 4], size=(beats.SAMPLES_PER_BLOCK, 4))
        if noise is None:
            received = generator.choice([-128, 127], size=(beats.SAMPLES_PER_BLOCK, 4))
        else:
            scatter = np.round(noise * generator.standard_normal((beats.SAMPLES_PER_BLOCK, 4))).astype(np.int64)
            received = 8 * beats.decided_level(codes) + scatter
        blocks.append(beats.block_from_samples(received, codes))
    return blocks


def linked(count, seed, coeffs, steps, noise=1.0):
    """Blocks whose error holds the given steps, one coefficient per tile."""
    return link.make_blocks(count, seed, list(coeffs), steps, noise)


# ---------------------------------------------------------------------------
# Cases
# ---------------------------------------------------------------------------

def case_list():
    flat = [BASE_COEFF] * 4
    mixed = [BASE_COEFF, 140000, 125000, 150000]
    cases = {}

    def add(name, blocks, used, coeffs, iterations, loading=LOADING, standout=(), dropped=()):
        cases[name] = dict(blocks=blocks, used=used, coeffs=coeffs, iterations=iterations,
                           loading=loading, standout=standout, dropped=dropped)

    # one step at the launch, then a step in every tile
    add("step_launch", linked(2, 11, flat, {0: 8.0}), 2, flat, 8, standout=(0,))
    add("step_tiles", linked(1, 12, mixed, {5: 8.0, 13: 7.0, 22: 6.5, 30: 6.0}), 1, mixed, 10,
        loading=LOADING_TENTH, standout=(5, 13, 22, 30))

    # full-scale data over a longer estimate, and error-free data
    add("full_scale", full_scale_blocks(4, 13), 4, mixed, 6)
    add("zero_error", linked(1, 14, flat, {}, noise=0.0), 1, flat, 4)
    add("zero_beats", [[0] * beats.BEATS_PER_BLOCK], 1, flat, 6)
    add("loading_overflow", linked(1, 27, flat, {20: 8.0}), 1, flat, 4, loading=LOADING_HUGE)

    # capture: A0 and B0, then a block of the long burst and a last one
    first = linked(3, 15, flat, {9: 8.0})
    add("capture_first", first, 2, flat, 5)
    add("capture_second", linked(2, 16, flat, {17: 8.0}), 2, flat, 0)

    # single-block estimates for resets, cuts and ordering
    add("after_reset", linked(1, 17, mixed, {3: 8.0}), 1, mixed, 6)
    add("cut", linked(1, 18, flat, {20: 8.0}), 1, flat, 2)
    add("held_1", linked(1, 19, flat, {1: 8.0}), 1, flat, 3)
    add("held_2", linked(1, 20, flat, {12: 8.0}), 1, flat, 3)
    add("held_3", linked(1, 21, flat, {27: 8.0}), 1, flat, 3)
    add("held_4", linked(1, 26, flat, {6: 8.0}), 1, flat, 3)
    add("enable_drop", linked(1, 22, mixed, {7: 8.0}), 1, mixed, 4)

    # Blocks 2 and 3 are captured before ENABLE is cleared and still held
    # when it is set again, so the estimate is of blocks 0 and 1 alone.
    # Each listed estimate that takes in a held block must differ from it.
    held = linked(2, 28, flat, {11: 8.0}) + linked(2, 29, flat, {24: 8.0})
    add("enable_held", held, 2, flat, 6, standout=(11,), dropped=([3, 0], [2, 3], [3, 0, 1]))

    # solver settings that no other run writes, on all-zero and full-scale data
    add("loading_negative", [[0] * beats.BEATS_PER_BLOCK], 1, flat, 0xFFFFFFFF, loading=LOADING_NEGATIVE)
    add("loading_infinite", full_scale_blocks(1, 13), 1, mixed, 32, loading=LOADING_INFINITE)
    add("loading_nan", full_scale_blocks(1, 13), 1, mixed, 7, loading=LOADING_NAN)

    # Inner decided levels against full-scale received data give converted
    # correlations above 1,024. A loading near 2^103 then puts the first
    # p.Ap above 2^126, where the reciprocal seed is zero, so alpha is zero
    # and the second p.Ap overflows. Near 2^97 the residual decays instead
    # until its dot product underflows to zero.
    add("loading_alpha_zero", inner_blocks(1, 1), 1, flat, 0x40, loading=LOADING_ALPHA_ZERO)
    add("loading_floor", inner_blocks(1, 1), 1, flat, 0x21, loading=LOADING_FLOOR)

    # Received data within a count of the inner levels gives correlations
    # of 2 and 3, whose most significant one is bit 1. With a loading near
    # 2^119 one iteration leaves elements of x just below 2^-126 in both
    # lanes, which must be sent as zero.
    quiet = inner_blocks(1, 36, noise=0.6)
    add("loading_x_floor", quiet, 1, flat, 1, loading=LOADING_X_FLOOR)
    add("iterations_above", quiet, 1, flat, 0x41)
    add("iterations_wide", full_scale_blocks(1, 13), 1, mixed, 0x80000001, loading=LOADING_SUBNORMAL)

    # workload: full solves
    add("workload_1", linked(2, 23, mixed, {2: 8.0, 25: 5.0}), 2, mixed, 45)
    add("workload_2", linked(1, 24, mixed, {10: 8.0, 19: 6.0}), 1, mixed, 32)
    add("workload_3", linked(2, 25, mixed, {14: 7.0, 31: 8.0}), 2, mixed, 45)
    return cases


# ---------------------------------------------------------------------------
# Output
# ---------------------------------------------------------------------------

def write_lines(path, values, digits):
    path.write_text("".join(f"{value:0{digits}X}\n" for value in values))


def solve_blocks(spec, blocks):
    estimator = tile.Estimator(spec["coeffs"])
    for index, block in enumerate(blocks):
        estimator.add_block(block, index == 0)
    return solver.solve(estimator.gather_words(), spec["loading"], spec["iterations"])


def run_case(name, spec):
    result = solve_blocks(spec, spec["blocks"][:spec["used"]])
    profile = np.array([fp32.to_float(value) for value in result["x"]])
    for order in spec["dropped"]:
        wrong = solve_blocks(spec, [spec["blocks"][index] for index in order])
        if solver.profile_words(wrong) == solver.profile_words(result):
            raise SystemExit(f"{name}: the estimate of blocks {order} gives the same profile")

    # The steps that must stand out are the largest by magnitude.
    standout = sorted(spec["standout"])
    if standout:
        largest = sorted(int(step) for step in np.argsort(-np.abs(profile))[:len(standout)])
        if largest != standout:
            raise SystemExit(f"{name}: steps {standout} do not stand out, largest are {largest}")
    mask = sum(1 << step for step in standout)

    folder = OUT / name
    folder.mkdir(parents=True, exist_ok=True)
    write_lines(folder / "beats.hex", [beat for block in spec["blocks"] for beat in block], 44)
    setup = [spec["used"], *[value % (1 << 32) for value in spec["coeffs"]], spec["loading"],
             spec["iterations"], mask, len(spec["blocks"]), result["reason"]]
    write_lines(folder / "setup.hex", setup, 8)
    write_lines(folder / "profile.hex", solver.profile_words(result), 16)
    peak = int(np.argmax(np.abs(profile)))
    print(f"{name:18s} blocks {spec['used']}/{len(spec['blocks'])} iterations {result['iterations']:2d} "
          f"reason {result['reason']} exponent {result['exponent']:2d} peak {peak:2d} ({profile[peak]:.3f})")


def main():
    names = sys.argv[1:]
    for name, spec in case_list().items():
        if not names or name in names:
            run_case(name, spec)


if __name__ == "__main__":
    main()
