# ===========================================================================
# test_solver.py  Conversion and conjugate gradient
# ===========================================================================
import numpy as np
import pytest

from ppe_model import beats, fp32, solver, tile


def floats(patterns):
    return np.array([fp32.to_float(pattern) for pattern in patterns])


def test_converges_to_numpy_solution():
    generator = np.random.default_rng(21)
    samples = generator.integers(-50, 51, size=(32, 200))
    gram = samples @ samples.T
    target = generator.integers(-1000, 1001, size=32)
    words = solver.gather_from_matrix(gram.tolist(), (gram @ target).tolist())
    result = solver.solve(words, loading_bits=0, iterations=32)
    assert result["reason"] in (solver.REASON_COUNT, solver.REASON_RN_ZERO)

    matrix = np.array([[fp32.to_float(value) for value in row] for row in result["matrix"]], dtype=float)
    expected = np.linalg.solve(matrix, floats(result["b"]))
    assert np.abs(floats(result["x"]) - expected).max() <= 1e-4 * np.abs(expected).max()
    assert np.abs(floats(result["x"]) - target).max() <= 1e-3 * np.abs(target).max()


def test_conversion_scale_and_loading():
    diagonal = [3 << 40] + [1 << 40] * 31
    matrix = [[diagonal[g] if g == l else -(1 << 39) for l in range(32)] for g in range(32)]
    words = solver.gather_from_matrix(matrix, list(range(32)))
    a, b, exponent = solver.convert(words, fp32.from_float(0.5))
    assert exponent == 41
    mean = sum(diagonal) // 32
    assert fp32.to_float(a[0][0]) == pytest.approx(1.5 + 0.5 * mean / 2 ** 41, rel=1e-7)
    assert fp32.to_float(a[0][1]) == -0.25
    assert fp32.to_float(b[5]) == 5 * 2.0 ** -41


def test_negative_diagonal_gives_zero_exponent():
    words = solver.gather_from_matrix([[-(1 << 20) - g if g == l else 0 for l in range(32)] for g in range(32)], [0] * 32)
    assert solver.convert(words, solver.DEFAULT_LOADING)[2] == 0


def test_all_zero_data():
    result = solver.solve([0] * tile.GATHER_WORDS)
    assert result["reason"] == solver.REASON_RR_ZERO
    assert result["iterations"] == 0 and result["exponent"] == 0
    assert solver.profile_words(result) == [0] * 16 + [1 << 8]


def test_iteration_limit():
    generator = np.random.default_rng(4)
    samples = generator.integers(-50, 51, size=(32, 64))
    gram = samples @ samples.T
    words = solver.gather_from_matrix(gram.tolist(), generator.integers(-10 ** 6, 10 ** 6, size=32).tolist())
    assert solver.solve(words, iterations=3)["iterations"] == 3
    assert solver.solve(words, iterations=0)["iterations"] == 1
    assert solver.solve(words, iterations=40)["iterations"] <= 32


def test_profile_word_layout():
    result = {"x": list(range(1, 33)), "iterations": 32, "reason": 5, "exponent": 63}
    words = solver.profile_words(result)
    assert words[0] == 1 | 2 << 32 and words[15] == 31 | 32 << 32
    assert words[16] == 32 | 5 << 8 | 63 << 16


def test_long_full_scale_estimate():
    """A long estimate of full-scale blocks stays finite after conversion and solve."""
    received = np.full((256, 4), -128)
    codes = np.full((256, 4), 7)
    codes[::3] = 0
    estimator = tile.Estimator([0x00020000] * 4)
    estimator.add_block(beats.block_from_samples(received, codes), True)
    largest = max(solver.signed64(word) for word in estimator.gather_words()[:32])
    assert largest > 1 << 20

    for blocks in (1024, 65535):
        words = [(word * blocks) & ((1 << 64) - 1) for word in estimator.gather_words()]
        result = solver.solve(words)
        assert result["exponent"] == (largest * blocks).bit_length() - 1
        assert all(fp32.is_finite(value) for row in result["matrix"] for value in row)
        assert all(fp32.is_finite(value) for value in result["b"] + result["x"])
        assert result["reason"] in (solver.REASON_COUNT, solver.REASON_RN_ZERO)
        assert result["iterations"] >= 1


def test_stop_reasons():
    zeros = [0] * 32
    singular = solver.gather_from_matrix([[0] * 32 for _ in range(32)], list(range(1, 33)))
    assert solver.solve(singular)["reason"] == solver.REASON_PQ_ZERO

    huge = solver.gather_from_matrix([[0] * 32 for _ in range(32)], [1 << 62] * 32)
    assert solver.solve(huge)["reason"] == solver.REASON_RR_NOT_FINITE

    exact_matrix = [[0] * 32 for _ in range(32)]
    exact_matrix[9][9] = 1 << 20
    correlations = list(zeros)
    correlations[9] = 3 << 18
    result = solver.solve(solver.gather_from_matrix(exact_matrix, correlations), loading_bits=0)
    assert (result["reason"], result["iterations"]) == (solver.REASON_RN_ZERO, 1)
    assert fp32.to_float(result["x"][9]) == 0.75
