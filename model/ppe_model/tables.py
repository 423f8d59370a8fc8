# ===========================================================================
# tables.py  Twiddle and reciprocal seed tables
# ===========================================================================
"""Tables shared with the RTL package, taken from model/gen_tables.py."""

import importlib.util
from pathlib import Path

_source = Path(__file__).resolve().parent.parent / "gen_tables.py"
_spec = importlib.util.spec_from_file_location("gen_tables", _source)
_generator = importlib.util.module_from_spec(_spec)
_spec.loader.exec_module(_generator)

QUARTER_COS = _generator.quarter_cos()
RECIP_SEED = _generator.recip_seed()


def cos_sin(e):
    """COS(e) and SIN(e) of the quadrant table for e in 0 to 1023."""
    quadrant, r = divmod(e, 256)
    if quadrant == 0:
        return QUARTER_COS[r], QUARTER_COS[256 - r]
    if quadrant == 1:
        return -QUARTER_COS[256 - r], QUARTER_COS[r]
    if quadrant == 2:
        return -QUARTER_COS[r], -QUARTER_COS[256 - r]
    return QUARTER_COS[256 - r], -QUARTER_COS[r]


COS = [cos_sin(e)[0] for e in range(1024)]
SIN = [cos_sin(e)[1] for e in range(1024)]
