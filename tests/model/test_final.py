# ===========================================================================
# test_final.py  Step tables of the final revision
# ===========================================================================
from pathlib import Path

import numpy as np
import pytest

from ppe_model import fp32, link, ring, solver, tile

CASES = Path(__file__).resolve().parents[1] / "cases" / "tile"

# Second fiber: 1.5 times the dispersion and 0.6 times the nonlinear
# coefficient of the first, from step 16 on
FIRST_COEFF = 131072
SECOND_COEFF = 196608
SECOND_WEIGHT = 0.6
GAIN = 8.0


def read_hex(path):
    return [int(line, 16) for line in path.read_text().split()]


def read_case(name):
    folder = CASES / name
    coeffs = [0] * tile.TILES
    count = 0
    for line in (folder / "config.txt").read_text().splitlines():
        fields = line.split()
        if fields and fields[0] == "disp_coeff":
            coeffs[int(fields[1])] = int(fields[2])
        elif fields and fields[0] == "blocks":
            count = int(fields[1])
    beat_words = read_hex(folder / "blocks.hex")
    blocks = [beat_words[64 * index:64 * index + 64] for index in range(count)]
    return folder, coeffs, blocks


def mixed_link():
    cumulative, nonlinear = link.mixed_fiber(FIRST_COEFF, SECOND_COEFF, SECOND_WEIGHT)
    offsets, weights = link.step_tables(FIRST_COEFF, cumulative, nonlinear)
    return cumulative, nonlinear, offsets, weights


def profile(steps, blocks, seed, programmed):
    cumulative, nonlinear, offsets, weights = mixed_link()
    if programmed:
        estimator = tile.Estimator([FIRST_COEFF] * tile.TILES, offsets, weights)
    else:
        estimator = tile.Estimator([FIRST_COEFF] * tile.TILES)
    for index, block in enumerate(link.make_blocks(blocks, seed, FIRST_COEFF, steps, 1.0, cumulative, nonlinear)):
        estimator.add_block(block, index == 0)
    result = solver.solve(estimator.gather_words())
    assert result["reason"] in (solver.REASON_COUNT, solver.REASON_RN_ZERO)
    return np.array([fp32.to_float(value) for value in result["x"]])


# ---------------------------------------------------------------------------
# Reset values give the base revision
# ---------------------------------------------------------------------------

def test_unit_weight_is_exact():
    power = np.arange(65536)
    assert np.array_equal(tile.weighted_power(power, tile.WEIGHT_ONE), power)


def test_weighted_power_rounding():
    assert tile.weighted_power(1000, 0x266) == 600
    assert tile.weighted_power(1, 512) == 1 and tile.weighted_power(1, 511) == 0
    assert tile.weighted_power(3, 0x155) == 1
    assert tile.weighted_power(65535, 0x3FF) == 65471
    with pytest.raises(ValueError):
        tile.weighted_power(1, tile.WEIGHT_ONE + 1)


def test_weight_register_is_taken_as_at_most_one():
    estimator = tile.Estimator(nl_weights=[[0x401, 0xFFFFFFFF, 0x400, 0x3FF, 0, 0x800, 0x1000, 0x7FF]] * tile.TILES)
    assert estimator.nl_weights[2] == [0x400, 0x400, 0x400, 0x3FF, 0, 0x400, 0x400, 0x400]


@pytest.mark.parametrize("name", ["basic", "fullscale"])
def test_reset_tables_reproduce_base_vectors(name):
    """The committed base vectors, computed again with both tables written at their reset values."""
    folder, coeffs, blocks = read_case(name)
    estimator = tile.Estimator(coeffs, [list(tile.RESET_OFFSETS)] * tile.TILES, [list(tile.RESET_WEIGHTS)] * tile.TILES)
    for index, block in enumerate(blocks):
        estimator.add_block(block, index == 0)
    assert estimator.gather_words() == read_hex(folder / "expected_gather.hex")
    for t in range(tile.TILES):
        assert estimator.column_bank_words(t) == read_hex(folder / f"columns_t{t}.hex")


# ---------------------------------------------------------------------------
# How the entries enter the passes
# ---------------------------------------------------------------------------

@pytest.fixture(scope="module")
def launch():
    block = link.make_blocks(1, 31, FIRST_COEFF, {4: 8.0}, noise=1.0)[0]
    return tile.launch_spectrum(block)


def test_offset_adds_to_the_step_coefficient(launch):
    for j in (0, 3, 7):
        shifted = tile.column_from_spectrum(launch, FIRST_COEFF, 8 + j, offset=FIRST_COEFF)
        assert np.array_equal(shifted, tile.column_from_spectrum(launch, FIRST_COEFF, 9 + j))
    assert tile.step_coefficient(0x80000000, 3, 0x80000001) == 0x00000001


def test_weight_scales_the_column(launch):
    base = tile.column_from_spectrum(launch, FIRST_COEFF, 5)
    assert not tile.column_from_spectrum(launch, FIRST_COEFF, 5, weight=0).any()
    half = tile.column_from_spectrum(launch, FIRST_COEFF, 5, weight=tile.WEIGHT_ONE // 2)
    inside = np.abs(base) < 100
    assert np.abs(2 * half - base)[inside].max() <= 3
    assert np.abs(base).std() > 10


def test_step_tables_of_a_mixed_link():
    _, _, offsets, weights = mixed_link()
    assert offsets[0] == [0] * 8 and offsets[1] == [0] * 8
    assert offsets[2][0] == 0 and offsets[3][7] == 15 * (SECOND_COEFF - FIRST_COEFF)
    assert weights[1] == [tile.WEIGHT_ONE] * 8 and weights[2] == [614] * 8


def test_register_map_of_the_final_revision():
    assert ring.tile_register(2, ring.DISP_OFFSET + 7) == 0x014F
    assert ring.tile_register(3, ring.NL_WEIGHT) == 0x0170
    for address, final in ((0x0108, True), (0x0117, True), (0x0103, False), (0x0107, False), (0x0118, False)):
        assert ring.is_mapped(address, final=True) == final
        assert not ring.is_mapped(address)
    assert ring.is_mapped(0x0162, final=True)
    values = ring.final_reset_values()
    assert values[0x0170] == 0x400 and values[0x0148] == 0 and values[0x0202] == 32


# ---------------------------------------------------------------------------
# Mixed-fiber link
# ---------------------------------------------------------------------------

@pytest.mark.parametrize("blocks", [1, 4])
@pytest.mark.parametrize("step", [0, 15, 16, 17, 24, 31])
def test_mixed_fiber_profile_peaks_at_the_nonlinear_step(step, blocks):
    estimate = profile({step: GAIN}, blocks, 2000 + step, programmed=True)
    assert int(np.argmax(estimate)) == step
    assert 0.7 * GAIN < estimate[step] < 1.2 * GAIN
    assert np.abs(np.delete(estimate, step)).max() < 0.15 * estimate[step]


@pytest.mark.parametrize("step", [16, 20, 27])
def test_mixed_fiber_profile_needs_the_tables(step):
    """Estimated as a base chip, the same link loses the height or the place of its peak."""
    estimate = profile({step: GAIN}, 4, 2000 + step, programmed=False)
    assert int(np.argmax(estimate)) != step or not 0.7 * GAIN < estimate[step] < 1.2 * GAIN


@pytest.mark.parametrize("steps", [{0: 8.0, 16: 8.0}, {3: 6.0, 24: 8.0}])
def test_mixed_fiber_profile_of_two_spans(steps):
    estimate = profile(steps, 4, 6004, programmed=True)
    for step, gain in steps.items():
        assert 0.7 * gain < estimate[step] < 1.2 * gain
    rest = np.delete(estimate, list(steps))
    assert np.abs(rest).max() < 0.15 * min(steps.values())

