# ===========================================================================
# test_ring.py  Ring headers and register map
# ===========================================================================
import pytest

from ppe_model import ring


def test_header_fields():
    word = ring.header(dest=0x2A, src=0x15, opcode=ring.WRITE, tag=0xC3, count=16, info=0, addr=0x0203)
    assert word == 0x2A << 58 | 0x15 << 52 | 1 << 48 | 0xC3 << 40 | 16 << 32 | 0x0203
    assert ring.decode(word) == {"dest": 0x2A, "src": 0x15, "opcode": 1, "tag": 0xC3, "count": 16,
                                 "info": 0, "addr": 0x0203}


def test_abort_word():
    assert ring.abort_word(5) == 0xFC5F0000DEAD0000


def test_field_overflow_rejected():
    with pytest.raises(ValueError):
        ring.header(64, 0, 1, 0, 1, 0, 0)


def test_register_map():
    assert ring.tile_register(3, ring.DISP_COEFF) == 0x0162
    assert ring.solver_register(ring.LOADING) == 0x0203
    assert ring.is_mapped(0x0009) and not ring.is_mapped(0x000A)
    assert ring.is_mapped(0x0122) and not ring.is_mapped(0x0123)
    assert ring.is_mapped(0x0203) and not ring.is_mapped(0x0204) and not ring.is_mapped(0x0300)


def test_packets():
    packet = ring.write_packet(7, 1, 9, ring.CTRL, [1, 0x1FFFFFFFF])
    assert [last for _, last in packet] == [False, False, True]
    assert packet[2][0] == 0xFFFFFFFF
    request = ring.read_packet(7, 1, 9, ring.ID)[0][0]
    response = ring.read_response(request, 7, [ring.ID_VALUE])
    assert ring.decode(response[0][0])["dest"] == 1 and ring.decode(response[0][0])["opcode"] == ring.READ_RESP
