# ===========================================================================
# test_tile.py  Passes, memory images, accumulation and gather order
# ===========================================================================
import numpy as np
import pytest

from ppe_model import beats, link, tile

MASK64 = (1 << 64) - 1


@pytest.fixture(scope="module")
def block():
    return link.make_blocks(1, 17, 131072, {4: 8.0}, noise=1.0)[0]


def test_phase_index():
    assert tile.phase_index(1 << 22, 0).max() == 0
    e = tile.phase_index(1 << 22, 1)
    assert e[1] == 1 and e[255] == 1 and e[2] == 4 and e[128] == 0
    assert tile.phase_index(1 << 22, 3)[1] == 3
    assert tile.phase_index(0xFFC00000, 1)[1] == 1023
    assert tile.phase_index(0x80000000, 3)[1] == 512


def test_kerr_arithmetic():
    samples = np.array([[1000, -2000, 300, 0], [32767, 32767, 32767, 32767], [-32768] * 4])
    power = np.array([1000 ** 2 + 2000 ** 2 + 300 ** 2, 4 * 32767 ** 2, 1 << 32])
    capped = np.minimum((power + (1 << 15)) >> 16, 65535)
    expected = np.clip((capped[:, None] * samples + 256) >> 9, -32768, 32767)
    assert np.array_equal(tile.kerr(samples), expected)
    assert tile.kerr(samples)[0, 0] == (78 * 1000 + 256) >> 9 == 152


def test_ideal_received_has_no_error():
    generator = np.random.default_rng(2)
    codes = generator.integers(0, 8, size=(256, 4))
    ideal = beats.block_from_samples(8 * (2 * codes - 7), codes)
    assert not tile.error_spectrum(ideal).any()


def test_columns_follow_float_definition(block):
    """The quantized column of each step is the float column of the link model to a few counts."""
    _, amplitude = beats.block_samples(block)
    for tile_index in range(4):
        columns = tile.columns(block, tile_index, 131072)
        for j in (0, 5):
            step = 8 * tile_index + j
            expected = link.float_column(amplitude, 131072, step)
            actual = columns[j][:, 0::2] + 1j * columns[j][:, 1::2]
            inside = np.abs(expected.T) < 100
            assert np.abs(actual - expected.T)[inside].max() < 3
            assert np.abs(expected).std() > 10


def test_column_bank_layout():
    columns = np.zeros((8, 256, 4), dtype=np.int64)
    columns[3, 5] = [1, -1, 2, -128]
    columns[6, 200] = [127, 0, 0, 0]
    words = tile.column_bank_words(columns)
    assert len(words) == 1024
    assert words[256 + 128 + 2] == (0x80020000 | 0xFF01) << 32
    assert words[3 * 256 + 100] == 0x7F
    assert sum(1 for word in words if word) == 2


def test_error_word_layout():
    spectrum = np.zeros((256, 4), dtype=np.int64)
    spectrum[7] = [-1, 2, -32768, 32767]
    words = tile.error_words(spectrum)
    assert words[7] == 0x7FFF800000020000 | 0xFFFF


def test_gather_order():
    estimator = tile.Estimator()
    for t in range(4):
        for k in range(8):
            estimator.row_sums[t][k] = [t << 16 | k << 8 | l for l in range(32)]
            estimator.correlations[t][k] = 0xB000 | t << 8 | k
    words = estimator.gather_words()
    assert len(words) == tile.GATHER_WORDS
    assert words[:32] == [t << 16 | k << 8 | (8 * t + k) for t in range(4) for k in range(8)]
    assert words[32] == 0 and words[32 + 255] == 7 << 8 | 31
    assert words[32 + 256:32 + 264] == [0xB000 | k for k in range(8)]
    assert words[32 + 264] == 1 << 16
    assert words[-1] == 0xB307


def test_accumulation_wraps_and_restarts(block):
    estimator = tile.Estimator([131072] * 4)
    estimator.add_block(block, True)
    single = estimator.gather_words()
    assert all(word < 1 << 63 for word in single[:32])

    estimator.row_sums[0][0] = [MASK64] * 32
    estimator.add_block(block, False)
    assert estimator.row_sums[0][0][0] == (MASK64 + single[32]) & MASK64
    assert estimator.gather_words()[33:64] != single[33:64]
    assert estimator.gather_words()[64 + 1] == 2 * single[64 + 1] & MASK64

    estimator.add_block(block, True)
    assert estimator.gather_words() == single


def test_gram_matches_columns(block):
    estimator = tile.Estimator([131072, 0, 0xFFFE0000, 5])
    estimator.add_block(block, True)
    flat = np.concatenate(estimator.columns).reshape(32, -1)
    words = estimator.gather_words()
    t, k, l = 2, 3, 30
    assert words[32 + 264 * t + 32 * k + l] == int(flat[8 * t + k] @ flat[l])
    assert words[32 + 264 * t + 256 + k] == int(flat[8 * t + k] @ estimator.error.reshape(-1)) & MASK64
    assert np.array_equal(estimator.columns[2], tile.columns(block, 2, 0xFFFE0000))
