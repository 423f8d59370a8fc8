# ===========================================================================
# ring.py  Management ring packets and register map
# ===========================================================================
"""Ring packet headers, packet builders and the register map."""

# ---------------------------------------------------------------------------
# Opcodes and error codes
# ---------------------------------------------------------------------------

WRITE = 0x1
READ = 0x2
READ_RESP = 0x8
PROFILE = 0x9
ERROR = 0xA
ABORT = 0xF

ERROR_OPCODE = 0x01
ERROR_COUNT = 0x02
ERROR_WRITE_LENGTH = 0x03
ERROR_READ_PAYLOAD = 0x04
ERROR_ADDRESS = 0x05
ERROR_ABORTED = 0x06

BROADCAST_NODE = 0x3F
ABORT_INFO = 0xDEAD
MAX_COUNT = 16
PROFILE_WORDS = 17

# ---------------------------------------------------------------------------
# Register map
# ---------------------------------------------------------------------------

ID = 0x0000
CTRL = 0x0001
STATUS = 0x0002
BLOCKS = 0x0003
PROFILE_DEST = 0x0004
ESTIMATES = 0x0005
BLOCKS_DONE = 0x0006
BLOCKS_LOST = 0x0007
BLOCK_CYCLES = 0x0008
SOLVE_CYCLES = 0x0009

TILE_BASE = 0x0100
TILE_STRIDE = 0x20
TILE_INFO = 0x00
TILE_STATUS = 0x01
DISP_COEFF = 0x02
TILE_MAPPED = 3

# Step tables of the final revision, entry j at the offset plus j
DISP_OFFSET = 0x08
NL_WEIGHT = 0x10
TABLE_ENTRIES = 8
TILE_INFO_TABLES = 1 << 12
NL_WEIGHT_RESET = 0x400

SOLVER_BASE = 0x0200
SOLVER_INFO = 0x00
SOLVER_STATUS = 0x01
ITERATIONS = 0x02
LOADING = 0x03
SOLVER_MAPPED = 4

ID_VALUE = 0x50504531
CTRL_ENABLE = 0x1
SOLVER_INFO_VALUE = 0x00000002

# Reset values
RESET_VALUES = {
    CTRL: 0,
    BLOCKS: 1,
    PROFILE_DEST: 0,
    ESTIMATES: 0,
    BLOCKS_DONE: 0,
    BLOCKS_LOST: 0,
    BLOCK_CYCLES: 0,
    SOLVE_CYCLES: 0,
    TILE_BASE + 0 * TILE_STRIDE + DISP_COEFF: 0,
    TILE_BASE + 1 * TILE_STRIDE + DISP_COEFF: 0,
    TILE_BASE + 2 * TILE_STRIDE + DISP_COEFF: 0,
    TILE_BASE + 3 * TILE_STRIDE + DISP_COEFF: 0,
    SOLVER_BASE + SOLVER_STATUS: 0,
    SOLVER_BASE + ITERATIONS: 32,
    SOLVER_BASE + LOADING: 0x3C23D70A,
}


def tile_register(tile_index, offset):
    return TILE_BASE + TILE_STRIDE * tile_index + offset


def solver_register(offset):
    return SOLVER_BASE + offset


def final_reset_values():
    """Reset values of the final revision: the base ones and both step tables of every tile."""
    values = dict(RESET_VALUES)
    for tile_index in range(4):
        for entry in range(TABLE_ENTRIES):
            values[tile_register(tile_index, DISP_OFFSET + entry)] = 0
            values[tile_register(tile_index, NL_WEIGHT + entry)] = NL_WEIGHT_RESET
    return values


def is_mapped(address, final=False):
    if address <= SOLVE_CYCLES:
        return True
    if TILE_BASE <= address < TILE_BASE + 4 * TILE_STRIDE:
        offset = (address - TILE_BASE) % TILE_STRIDE
        if final and (DISP_OFFSET <= offset < DISP_OFFSET + TABLE_ENTRIES or
                      NL_WEIGHT <= offset < NL_WEIGHT + TABLE_ENTRIES):
            return True
        return offset < TILE_MAPPED
    if SOLVER_BASE <= address < SOLVER_BASE + SOLVER_MAPPED:
        return True
    return False


# ---------------------------------------------------------------------------
# Header words
# ---------------------------------------------------------------------------

_FIELDS = (("dest", 58, 6), ("src", 52, 6), ("opcode", 48, 4), ("tag", 40, 8),
           ("count", 32, 8), ("info", 16, 16), ("addr", 0, 16))


def header(dest, src, opcode, tag, count, info, addr):
    values = {"dest": dest, "src": src, "opcode": opcode, "tag": tag, "count": count, "info": info, "addr": addr}
    word = 0
    for name, low, width in _FIELDS:
        if not 0 <= values[name] < 1 << width:
            raise ValueError(f"{name} {values[name]} does not fit {width} bits")
        word |= values[name] << low
    return word


def decode(word):
    return {name: word >> low & ((1 << width) - 1) for name, low, width in _FIELDS}


def abort_word(node):
    return header(BROADCAST_NODE, node, ABORT, 0, 0, ABORT_INFO, 0)


# ---------------------------------------------------------------------------
# Packets as lists of (tdata, tlast)
# ---------------------------------------------------------------------------

def _frame(words):
    return [(word, index == len(words) - 1) for index, word in enumerate(words)]


def write_packet(dest, src, tag, addr, values):
    words = [header(dest, src, WRITE, tag, len(values), 0, addr)] + [value & 0xFFFFFFFF for value in values]
    return _frame(words)


def read_packet(dest, src, tag, addr, count=1):
    return _frame([header(dest, src, READ, tag, count, 0, addr)])


def read_response(request, node, values):
    fields = decode(request)
    words = [header(fields["src"], node, READ_RESP, fields["tag"], fields["count"], 0, fields["addr"])]
    return _frame(words + [value & 0xFFFFFFFF for value in values])


def error_response(request, node, code):
    fields = decode(request)
    return _frame([header(fields["src"], node, ERROR, fields["tag"], fields["count"], code, fields["addr"])])


def profile_packet(dest, node, estimate, payload):
    if len(payload) != PROFILE_WORDS:
        raise ValueError(f"a profile holds {PROFILE_WORDS} words")
    words = [header(dest, node, PROFILE, estimate & 0xFF, PROFILE_WORDS, estimate & 0xFFFF, 0)]
    return _frame(words + list(payload))
