# ===========================================================================
# tile.py  Step tile: transform, columns, error and row sums
# ===========================================================================
"""Bit-accurate step tile: FFT passes, columns, error spectrum and row sums.

The step tables of the final revision (dispersion offsets and nonlinear
weights, eight a tile) are inputs throughout. Left at their reset values
they give the base revision.
"""

from collections import Counter

import numpy as np

from . import beats
from .tables import COS, SIN

POINTS = 256
STEPS_PER_TILE = 8
TILES = 4
STEPS = STEPS_PER_TILE * TILES
MASK64 = (1 << 64) - 1
GATHER_WORDS = STEPS + TILES * (STEPS_PER_TILE * STEPS + STEPS_PER_TILE)

# Step tables of the final revision at reset
WEIGHT_FRACTION_BITS = 10
WEIGHT_ONE = 1 << WEIGHT_FRACTION_BITS
RESET_OFFSETS = (0,) * STEPS_PER_TILE
RESET_WEIGHTS = (WEIGHT_ONE,) * STEPS_PER_TILE

_COS = np.array(COS, dtype=np.int64)
_SIN = np.array(SIN, dtype=np.int64)

# Saturation events by operator, a coverage aid for the case generator
saturations = Counter()


# ---------------------------------------------------------------------------
# Operators
# ---------------------------------------------------------------------------

def rnd(value, shift):
    return (value + (1 << (shift - 1))) >> shift


def _saturate(value, bits, name):
    low = -(1 << (bits - 1))
    high = (1 << (bits - 1)) - 1
    count = int(np.count_nonzero((value < low) | (value > high)))
    if count:
        saturations[name] += count
    return np.clip(value, low, high)


def sat16(value, name="sat16"):
    return _saturate(value, 16, name)


def sat8(value, name="sat8"):
    return _saturate(value, 8, name)


def rot(real, imag, e, name="rotate"):
    """Multiply by exp(2 pi j e / 1024); e broadcasts against real and imag."""
    e = np.broadcast_to(np.asarray(e, dtype=np.int64), np.broadcast_shapes(np.shape(real), np.shape(e)))
    c = _COS[e]
    s = _SIN[e]
    rotated_real = sat16(rnd(real * c - imag * s, 15), name)
    rotated_imag = sat16(rnd(real * s + imag * c, 15), name)
    exact = e == 0
    return np.where(exact, real, rotated_real), np.where(exact, imag, rotated_imag)


def digit_reverse(k):
    return sum(((k >> (2 * d)) & 3) << (2 * (3 - d)) for d in range(4))


_NATURAL = np.array([digit_reverse(k) for k in range(POINTS)])


# ---------------------------------------------------------------------------
# Transform
# ---------------------------------------------------------------------------

def _transform(real, imag, inverse):
    """Radix-4 DIF stages on (2, 256) arrays, result in digit-reversed order."""
    real = real.copy()
    imag = imag.copy()
    for stage in range(4):
        length = POINTS >> (2 * stage)
        quarter = length // 4
        shape = (real.shape[0], POINTS // length, 4, quarter)
        a_real = real.reshape(shape)
        a_imag = imag.reshape(shape)

        # butterfly
        t0r = a_real[:, :, 0] + a_real[:, :, 2]
        t0i = a_imag[:, :, 0] + a_imag[:, :, 2]
        t1r = a_real[:, :, 0] - a_real[:, :, 2]
        t1i = a_imag[:, :, 0] - a_imag[:, :, 2]
        t2r = a_real[:, :, 1] + a_real[:, :, 3]
        t2i = a_imag[:, :, 1] + a_imag[:, :, 3]
        t3r = a_real[:, :, 1] - a_real[:, :, 3]
        t3i = a_imag[:, :, 1] - a_imag[:, :, 3]
        minus_j = (t1r + t3i, t1i - t3r)
        plus_j = (t1r - t3i, t1i + t3r)
        odd = (plus_j, minus_j) if inverse else (minus_j, plus_j)
        outputs = [(t0r + t2r, t0i + t2i), odd[0], (t0r - t2r, t0i - t2i), odd[1]]

        # scale and twiddle
        n = np.arange(quarter, dtype=np.int64)
        new_real = np.empty(shape, dtype=np.int64)
        new_imag = np.empty(shape, dtype=np.int64)
        for m, (u_real, u_imag) in enumerate(outputs):
            v_real = sat16(rnd(u_real, 1), "butterfly")
            v_imag = sat16(rnd(u_imag, 1), "butterfly")
            w = (4 * n * m * 4 ** stage) % 1024
            e = w if inverse else (1024 - w) % 1024
            new_real[:, :, m], new_imag[:, :, m] = rot(v_real, v_imag, e, "twiddle")
        real = new_real.reshape(real.shape)
        imag = new_imag.reshape(imag.shape)
    return real, imag


def fft(samples, inverse=False):
    """Transform a (256, 4) array [x_i, x_q, y_i, y_q]; bins come back in natural order."""
    data = np.asarray(samples, dtype=np.int64).reshape(POINTS, 4)
    real, imag = _transform(data[:, 0::2].T, data[:, 1::2].T, inverse)
    result = np.empty((POINTS, 4), dtype=np.int64)
    result[:, 0::2] = real[:, _NATURAL].T
    result[:, 1::2] = imag[:, _NATURAL].T
    return result


# ---------------------------------------------------------------------------
# Passes
# ---------------------------------------------------------------------------

def signed_bin(k):
    return np.where(k < POINTS // 2, k, k - POINTS)


def step_coefficient(disp_coeff, step, offset=0):
    """D_s of a global step, with the step's dispersion offset."""
    return (int(disp_coeff) * step + int(offset)) % (1 << 32)


def phase_index(disp_coeff, step, offset=0):
    """e_k of every bin for a global step."""
    step_coeff = step_coefficient(disp_coeff, step, offset)
    kk = signed_bin(np.arange(POINTS, dtype=np.int64))
    phase = (step_coeff * kk * kk) % (1 << 32)
    return phase >> 22


def _rotate_bins(spectrum, e):
    result = np.empty_like(spectrum)
    for p in range(2):
        result[:, 2 * p], result[:, 2 * p + 1] = rot(spectrum[:, 2 * p], spectrum[:, 2 * p + 1], e, "dispersion")
    return result


def weighted_power(power, weight):
    """P'' = rnd(W P', 10) for a weight of at most 1.0, exact at 1.0."""
    if not 0 <= int(weight) <= WEIGHT_ONE:
        raise ValueError(f"weight {weight} outside 0 to {WEIGHT_ONE}")
    return rnd(np.asarray(power, dtype=np.int64) * int(weight), WEIGHT_FRACTION_BITS)


def kerr(samples, weight=WEIGHT_ONE):
    power = rnd(np.sum(samples * samples, axis=1), 16)
    capped = int(np.count_nonzero(power > 65535))
    if capped:
        saturations["power"] += capped
    power = weighted_power(np.minimum(power, 65535), weight)
    return sat16(rnd(power[:, None] * samples, 9), "kerr")


def column_from_spectrum(launch, disp_coeff, step, offset=0, weight=WEIGHT_ONE):
    """Passes 1 to 3 for one global step, from the forward transform of 512 a."""
    e = phase_index(disp_coeff, step, offset)
    dispersed = fft(_rotate_bins(launch, e), inverse=True)
    returned = _rotate_bins(fft(kerr(dispersed, weight)), (1024 - e) % 1024)
    column = np.empty_like(returned)
    column[:, 0::2] = -returned[:, 1::2]
    column[:, 1::2] = returned[:, 0::2]
    return sat8(rnd(column, 6), "column")


def launch_spectrum(block):
    _, amplitude = beats.block_samples(block)
    return fft(512 * amplitude)


def columns(block, tile_index, disp_coeff, offsets=RESET_OFFSETS, weights=RESET_WEIGHTS):
    """The tile's eight columns, (8, 256, 4) signed 8-bit values."""
    launch = launch_spectrum(block)
    return np.stack([column_from_spectrum(launch, disp_coeff, STEPS_PER_TILE * tile_index + j, offsets[j], weights[j])
                     for j in range(STEPS_PER_TILE)])


def error_spectrum(block):
    received, amplitude = beats.block_samples(block)
    return fft(64 * (received - 8 * amplitude))


# ---------------------------------------------------------------------------
# Memory images
# ---------------------------------------------------------------------------

def pack_sample(values, bits):
    mask = (1 << bits) - 1
    return sum((int(value) & mask) << (bits * index) for index, value in enumerate(values))


def column_bank_words(tile_columns):
    """Four column banks of 256 words each, bank 0 word 0 first."""
    words = []
    for bank in range(4):
        for word in range(256):
            column = tile_columns[2 * bank + word // 128]
            bin_index = 2 * (word % 128)
            words.append(pack_sample(column[bin_index], 8) | pack_sample(column[bin_index + 1], 8) << 32)
    return words


def error_words(spectrum):
    return [pack_sample(spectrum[k], 16) for k in range(POINTS)]


# ---------------------------------------------------------------------------
# Estimator
# ---------------------------------------------------------------------------

def _tables(values, reset, limit=None):
    """Register values as the tile holds them: 32 bits, or a weight taken as at most 1.0."""
    if values is None:
        return [list(reset) for _ in range(TILES)]
    tables = [[int(value) & 0xFFFFFFFF for value in row] for row in values]
    if limit is not None:
        tables = [[min(value, limit) for value in row] for row in tables]
    if len(tables) != TILES or any(len(row) != STEPS_PER_TILE for row in tables):
        raise ValueError(f"a step table holds {STEPS_PER_TILE} entries for each of {TILES} tiles")
    return tables


class Estimator:
    """Four tiles in lockstep, accumulating row sums and error correlations.

    disp_offsets and nl_weights are the final revision's register values,
    one row of eight a tile; None leaves them at reset, as in the base.
    """

    def __init__(self, disp_coeffs=(0, 0, 0, 0), disp_offsets=None, nl_weights=None):
        self.disp_coeffs = [int(value) % (1 << 32) for value in disp_coeffs]
        self.disp_offsets = _tables(disp_offsets, RESET_OFFSETS)
        self.nl_weights = _tables(nl_weights, RESET_WEIGHTS, WEIGHT_ONE)
        self.row_sums = [[[0] * STEPS for _ in range(STEPS_PER_TILE)] for _ in range(TILES)]
        self.correlations = [[0] * STEPS_PER_TILE for _ in range(TILES)]
        self.columns = None
        self.error = None
        self.blocks = 0

    def add_block(self, block, first):
        launch = launch_spectrum(block)
        self.columns = [np.stack([column_from_spectrum(launch, self.disp_coeffs[t], STEPS_PER_TILE * t + j,
                                                       self.disp_offsets[t][j], self.nl_weights[t][j])
                                  for j in range(STEPS_PER_TILE)]) for t in range(TILES)]
        self.error = error_spectrum(block)

        # accumulation
        flat = np.concatenate(self.columns).reshape(STEPS, -1)
        gram = flat @ flat.T
        correlation = flat @ self.error.reshape(-1)
        for t in range(TILES):
            for k in range(STEPS_PER_TILE):
                g = STEPS_PER_TILE * t + k
                for l in range(STEPS):
                    base = 0 if first else self.row_sums[t][k][l]
                    self.row_sums[t][k][l] = (base + int(gram[g, l])) & MASK64
                base = 0 if first else self.correlations[t][k]
                self.correlations[t][k] = (base + int(correlation[g])) & MASK64
        self.blocks = 1 if first else self.blocks + 1

    def gather_words(self):
        words = [self.row_sums[t][k][STEPS_PER_TILE * t + k] for t in range(TILES) for k in range(STEPS_PER_TILE)]
        for t in range(TILES):
            words += [self.row_sums[t][k][l] for k in range(STEPS_PER_TILE) for l in range(STEPS)]
            words += list(self.correlations[t])
        return words

    def column_bank_words(self, tile_index):
        return column_bank_words(self.columns[tile_index])

    def error_words(self):
        return error_words(self.error)
