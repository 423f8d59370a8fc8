# ===========================================================================
# link.py  Synthetic link data with first-order nonlinear perturbation
# ===========================================================================
"""Synthetic tap blocks whose error holds the nonlinear terms of chosen steps."""

import numpy as np

from . import beats
from .tile import POINTS, STEPS, STEPS_PER_TILE, TILES, WEIGHT_ONE, phase_index


def _complex(samples):
    return np.stack([samples[:, 0] + 1j * samples[:, 1], samples[:, 2] + 1j * samples[:, 3]])


def float_column(amplitude, disp_coeff, step, offset=0):
    """Column of one step in floating point, (2, 256) complex, in column counts."""
    e = phase_index(disp_coeff, step, offset)
    rotation = np.exp(2j * np.pi * e / 1024)
    launch = np.fft.fft(_complex(512.0 * amplitude), axis=1) / 16
    dispersed = np.fft.ifft(launch * rotation, axis=1) * 16
    power = np.sum(np.abs(dispersed) ** 2, axis=0)
    returned = np.fft.fft(power * dispersed / 2 ** 25, axis=1) / 16 / rotation
    return 1j * returned / 64


def _coefficient(disp_coeff, step):
    if np.ndim(disp_coeff) == 0:
        return int(disp_coeff)
    return int(disp_coeff[step // STEPS_PER_TILE])


def mixed_fiber(first_coeff, second_coeff, second_weight, first_steps=STEPS // 2):
    """Two fiber types: cumulative dispersion at the start of each step and relative nonlinear coefficients."""
    cumulative = [first_coeff * min(step, first_steps) + second_coeff * max(step - first_steps, 0)
                  for step in range(STEPS)]
    nonlinear = [1.0 if step < first_steps else second_weight for step in range(STEPS)]
    return cumulative, nonlinear


def step_tables(disp_coeff, cumulative, nonlinear):
    """DISP_OFFSETj and NL_WEIGHTj of every tile for a link, one row of eight a tile.

    nonlinear is relative to the largest coefficient of the link, so no weight exceeds 1.0.
    """
    if max(nonlinear) > 1.0:
        raise ValueError("nonlinear coefficients must be relative to the largest of the link")
    offsets = [[(int(cumulative[STEPS_PER_TILE * t + j]) - disp_coeff * (STEPS_PER_TILE * t + j)) % (1 << 32)
                for j in range(STEPS_PER_TILE)] for t in range(TILES)]
    weights = [[int(round(WEIGHT_ONE * nonlinear[STEPS_PER_TILE * t + j])) for j in range(STEPS_PER_TILE)]
               for t in range(TILES)]
    return offsets, weights


def make_blocks(count, seed, disp_coeff, steps=None, noise=0.0, cumulative=None, nonlinear=None):
    """Blocks of random symbols; the error spectrum approximates sum(gain_s * column_s).

    disp_coeff is one link-wide value or one value per tile. noise is the
    standard deviation of added Gaussian noise in received counts. For a
    link of several fiber types, cumulative gives the dispersion at the
    start of each of the 32 steps in place of disp_coeff times the step,
    and nonlinear scales the term of each step.
    """
    steps = steps or {}
    for step in steps:
        if not 0 <= step < STEPS_PER_TILE * TILES:
            raise ValueError(f"step {step} out of range")
    generator = np.random.default_rng(seed)
    blocks = []
    for _ in range(count):
        codes = generator.integers(0, 8, size=(POINTS, 4))
        amplitude = 2 * codes - 7
        perturbation = np.zeros((2, POINTS), dtype=complex)
        for step, gain in steps.items():
            coefficient = _coefficient(disp_coeff, step)
            offset = 0 if cumulative is None else int(cumulative[step]) - coefficient * step
            weight = 1.0 if nonlinear is None else nonlinear[step]
            perturbation += gain * weight * float_column(amplitude, coefficient, step, offset)

        # The pass E scale is DFT(64 e) / 16, so e = IDFT(E) / 4 in received counts.
        error = np.fft.ifft(perturbation, axis=1) / 4
        received = np.empty((POINTS, 4))
        received[:, 0::2] = error.real.T
        received[:, 1::2] = error.imag.T
        received += 8 * amplitude + noise * generator.standard_normal((POINTS, 4))
        received = np.clip(np.floor(received + 0.5), -128, 127).astype(np.int64)
        blocks.append(beats.block_from_samples(received, codes))
    return blocks
