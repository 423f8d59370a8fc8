# file: level.def
# expect: FAIL  pin-sides
# tap_out_first on the north edge
s/+ LAYER M4 ( -100 -24 ) ( 0 24 ) + PLACED ( 100000 20000 ) N ;/+ LAYER M4 ( -24 -100 ) ( 24 0 ) + PLACED ( 50000 40000 ) N ;/
