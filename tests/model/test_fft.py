# ===========================================================================
# test_fft.py  Transform and rotation against floating point
# ===========================================================================
import math

import numpy as np
import pytest

from ppe_model import tile
from ppe_model.tables import COS, QUARTER_COS, SIN

# Worst errors over 40 random inputs were 6.6 LSB (one way) and 13 LSB (round trip)
TRANSFORM_TOLERANCE = 10
ROUND_TRIP_TOLERANCE = 20


def complex_columns(samples):
    return samples[:, 0::2] + 1j * samples[:, 1::2]


def random_samples(seed, limit=4000):
    return np.random.default_rng(seed).integers(-limit, limit, size=(256, 4))


def test_twiddle_table():
    assert QUARTER_COS[0] == 32767 and QUARTER_COS[256] == 0
    for e in range(1024):
        assert abs(COS[e] - 32767 * math.cos(2 * math.pi * e / 1024)) <= 0.5 + 1e-9
        assert abs(SIN[e] - 32767 * math.sin(2 * math.pi * e / 1024)) <= 0.5 + 1e-9


def test_rotation_zero_is_exact():
    real = np.array([32767, -32768, 5])
    imag = np.array([-32768, 32767, -3])
    rotated = tile.rot(real, imag, 0)
    assert np.array_equal(rotated[0], real) and np.array_equal(rotated[1], imag)
    assert tile.rot(np.array([1000]), np.array([0]), 256)[1][0] == 1000


def test_digit_reverse():
    assert tile.digit_reverse(1) == 64
    assert tile.digit_reverse(0b00011011) == 0b11100100
    assert sorted(tile.digit_reverse(k) for k in range(256)) == list(range(256))


@pytest.mark.parametrize("seed", range(8))
def test_forward_matches_dft(seed):
    samples = random_samples(seed)
    expected = np.fft.fft(complex_columns(samples), axis=0) / 16
    assert np.abs(complex_columns(tile.fft(samples)) - expected).max() <= TRANSFORM_TOLERANCE


@pytest.mark.parametrize("seed", range(8))
def test_inverse_matches_idft(seed):
    samples = random_samples(seed + 100)
    expected = np.fft.ifft(complex_columns(samples), axis=0) * 16
    assert np.abs(complex_columns(tile.fft(samples, inverse=True)) - expected).max() <= TRANSFORM_TOLERANCE


@pytest.mark.parametrize("seed", range(8))
def test_round_trip(seed):
    samples = random_samples(seed + 200)
    assert np.abs(tile.fft(tile.fft(samples), inverse=True) - samples).max() <= ROUND_TRIP_TOLERANCE


def test_tone_lands_in_its_bin():
    n = np.arange(256)
    tone = 1000 * np.exp(2j * np.pi * 5 * n / 256)
    samples = np.stack([tone.real, tone.imag, tone.real, -tone.imag], axis=1).round().astype(np.int64)
    spectrum = complex_columns(tile.fft(samples))
    assert np.argmax(np.abs(spectrum[:, 0])) == 5
    assert np.argmax(np.abs(spectrum[:, 1])) == 251
    assert abs(spectrum[5, 0] - 16000) < 8


def test_saturation():
    samples = np.full((256, 4), 3584)
    spectrum = tile.fft(samples)
    assert spectrum[0, 0] == 32767
    assert np.abs(spectrum[1:]).max() == 0


def test_impulse_is_exact():
    """Every stage halves with rnd, so 1000 becomes 63 and -1001 becomes -62 in every bin."""
    samples = np.zeros((256, 4), dtype=np.int64)
    samples[0] = [1000, -1001, 0, 0]
    for inverse in (False, True):
        spectrum = tile.fft(samples, inverse)
        assert (spectrum[:, 0] == 63).all() and (spectrum[:, 1] == -62).all()
        assert not spectrum[:, 2:].any()
