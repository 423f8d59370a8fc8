# ===========================================================================
# beats.py  Tap beat packing and decided levels
# ===========================================================================
"""Tap beats: four symbols of both polarizations in 176 bits."""

import numpy as np

SYMBOLS = 4
POLARIZATIONS = 2
FIELD_BITS = 22
BEAT_BITS = SYMBOLS * POLARIZATIONS * FIELD_BITS
BEATS_PER_BLOCK = 64
SAMPLES_PER_BLOCK = SYMBOLS * BEATS_PER_BLOCK


def decided_level(code):
    return 2 * code - 7


def _signed8(value):
    value &= 0xFF
    return value - 256 if value & 0x80 else value


def pack_beat(symbols):
    """symbols[m][p] = (rx_i, rx_q, dec_i, dec_q) for symbol m, polarization p."""
    beat = 0
    for m in range(SYMBOLS):
        for p in range(POLARIZATIONS):
            rx_i, rx_q, dec_i, dec_q = symbols[m][p]
            field = (rx_i & 0xFF) | (rx_q & 0xFF) << 8 | (dec_i & 7) << 16 | (dec_q & 7) << 19
            beat |= field << (FIELD_BITS * (2 * m + p))
    return beat


def unpack_beat(beat):
    symbols = []
    for m in range(SYMBOLS):
        polarizations = []
        for p in range(POLARIZATIONS):
            field = beat >> (FIELD_BITS * (2 * m + p)) & ((1 << FIELD_BITS) - 1)
            polarizations.append((_signed8(field), _signed8(field >> 8), field >> 16 & 7, field >> 19 & 7))
        symbols.append(polarizations)
    return symbols


# ---------------------------------------------------------------------------
# Blocks as sample arrays
# ---------------------------------------------------------------------------

def block_samples(block):
    """Return (received, amplitude), each (256, 4) in the order x_i, x_q, y_i, y_q."""
    if len(block) != BEATS_PER_BLOCK:
        raise ValueError(f"a block holds {BEATS_PER_BLOCK} beats, got {len(block)}")
    received = np.zeros((SAMPLES_PER_BLOCK, 4), dtype=np.int64)
    amplitude = np.zeros((SAMPLES_PER_BLOCK, 4), dtype=np.int64)
    for index, beat in enumerate(block):
        for m, polarizations in enumerate(unpack_beat(beat)):
            n = SYMBOLS * index + m
            for p, (rx_i, rx_q, dec_i, dec_q) in enumerate(polarizations):
                received[n, 2 * p] = rx_i
                received[n, 2 * p + 1] = rx_q
                amplitude[n, 2 * p] = decided_level(dec_i)
                amplitude[n, 2 * p + 1] = decided_level(dec_q)
    return received, amplitude


def block_from_samples(received, codes):
    """Pack (256, 4) received counts and decided codes into 64 beats."""
    received = np.asarray(received)
    codes = np.asarray(codes)
    block = []
    for index in range(BEATS_PER_BLOCK):
        symbols = []
        for m in range(SYMBOLS):
            n = SYMBOLS * index + m
            symbols.append([(int(received[n, 2 * p]), int(received[n, 2 * p + 1]),
                             int(codes[n, 2 * p]), int(codes[n, 2 * p + 1])) for p in range(POLARIZATIONS)])
        block.append(pack_beat(symbols))
    return block
