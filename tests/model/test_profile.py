# ===========================================================================
# test_profile.py  Profile peaks at the nonlinear step
# ===========================================================================
import numpy as np
import pytest

from ppe_model import fp32, link, solver, tile

DISP_COEFF = 131072
GAIN = 8.0


def estimate(step, blocks, seed):
    estimator = tile.Estimator([DISP_COEFF] * 4)
    for index, block in enumerate(link.make_blocks(blocks, seed, DISP_COEFF, {step: GAIN}, noise=1.0)):
        estimator.add_block(block, index == 0)
    return estimator


@pytest.mark.parametrize("blocks", [1, 4])
@pytest.mark.parametrize("step", [0, 2, 13, 22, 31])
def test_profile_peaks_at_the_nonlinear_step(step, blocks):
    result = solver.solve(estimate(step, blocks, 1000 + step).gather_words())
    profile = np.array([fp32.to_float(value) for value in result["x"]])
    assert result["reason"] in (solver.REASON_COUNT, solver.REASON_RN_ZERO)
    assert int(np.argmax(profile)) == step
    assert 0.7 * GAIN < profile[step] < 1.2 * GAIN
    assert np.abs(np.delete(profile, step)).max() < 0.15 * profile[step]


def test_error_correlation_is_gram_times_profile():
    """b = g G p: the correlation of every column follows the Gram row of the nonlinear step."""
    words = estimate(0, 2, 77).gather_words()
    gram = np.zeros((32, 32))
    correlation = np.zeros(32)
    for t in range(4):
        base = 32 + 264 * t
        for k in range(8):
            gram[8 * t + k] = [solver.signed64(word) for word in words[base + 32 * k:base + 32 * k + 32]]
            correlation[8 * t + k] = solver.signed64(words[base + 256 + k])
    assert np.corrcoef(correlation, GAIN * gram[:, 0])[0, 1] > 0.99
    assert correlation[0] > 0
