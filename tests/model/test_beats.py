# ===========================================================================
# test_beats.py  Beat packing and decided levels
# ===========================================================================
import numpy as np

from ppe_model import beats


def test_decided_levels():
    assert [beats.decided_level(code) for code in range(8)] == [-7, -5, -3, -1, 1, 3, 5, 7]


def test_field_positions():
    symbols = [[(0, 0, 0, 0), (0, 0, 0, 0)] for _ in range(4)]
    symbols[0][0] = (-1, 0x12, 5, 3)
    assert beats.pack_beat(symbols) == 0xFF | 0x12 << 8 | 5 << 16 | 3 << 19
    symbols = [[(0, 0, 0, 0), (0, 0, 0, 0)] for _ in range(4)]
    symbols[3][1] = (0, 0, 0, 7)
    assert beats.pack_beat(symbols) == 7 << (19 + 22 * 7)


def test_round_trip():
    generator = np.random.default_rng(3)
    for _ in range(50):
        symbols = [[(int(generator.integers(-128, 128)), int(generator.integers(-128, 128)),
                     int(generator.integers(0, 8)), int(generator.integers(0, 8))) for _ in range(2)]
                   for _ in range(4)]
        beat = beats.pack_beat(symbols)
        assert beat < 1 << beats.BEAT_BITS
        assert [list(map(tuple, symbol)) for symbol in beats.unpack_beat(beat)] == symbols


def test_sample_order():
    received = np.arange(256 * 4).reshape(256, 4) % 200 - 100
    codes = np.arange(256 * 4).reshape(256, 4) % 8
    block = beats.block_from_samples(received, codes)
    back_received, amplitude = beats.block_samples(block)
    assert np.array_equal(back_received, received)
    assert np.array_equal(amplitude, 2 * codes - 7)
    assert beats.unpack_beat(block[1])[2][1] == (int(received[6, 2]), int(received[6, 3]),
                                                 int(codes[6, 2]), int(codes[6, 3]))
