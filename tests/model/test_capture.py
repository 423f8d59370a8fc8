# ===========================================================================
# test_capture.py  Block capture rule
# ===========================================================================
from ppe_model.capture import blocks_from_stream

IDLE = (False, False, 0)


def burst(length, label, start=0):
    return [(True, index == start, (label << 16) | index) for index in range(start, length)]


def test_long_burst_gives_a_block_every_64_beats():
    blocks, lost = blocks_from_stream(burst(300, 1) + [IDLE])
    assert len(blocks) == 4 and lost == 1
    for number, block in enumerate(blocks):
        assert block == [(1 << 16) | (64 * number + index) for index in range(64)]


def test_gap_abandons_a_block():
    stream = burst(30, 1) + [IDLE] + [(True, False, 99)] * 80 + [IDLE]
    blocks, lost = blocks_from_stream(stream)
    assert blocks == [] and lost == 1


def test_first_inside_a_block_abandons_it():
    blocks, lost = blocks_from_stream(burst(40, 1) + burst(64, 2))
    assert lost == 1
    assert blocks == [[(2 << 16) | index for index in range(64)]]


def test_back_to_back_bursts_never_share_a_block():
    blocks, lost = blocks_from_stream(burst(96, 1) + burst(64, 2) + [IDLE])
    assert lost == 1
    assert blocks[0] == [(1 << 16) | index for index in range(64)]
    assert blocks[1] == [(2 << 16) | index for index in range(64)]
    assert len(blocks) == 2


def test_beats_outside_a_burst_are_ignored():
    blocks, lost = blocks_from_stream([(True, False, 5)] * 200)
    assert blocks == [] and lost == 0


def test_busy_buffers_skip_a_boundary():
    boundaries = []

    def free(cycle):
        boundaries.append(cycle)
        return cycle != 0

    blocks, lost = blocks_from_stream(burst(192, 1), buffer_free=free)
    assert boundaries == [0, 64, 128]
    assert [block[0] & 0xFFFF for block in blocks] == [64, 128]
    assert lost == 0
