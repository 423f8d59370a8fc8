# file: constraints/ppe_top_func.sdc
# expect: FAIL  hold
# A hold uncertainty of 400 ps, longer than any flop-to-flop path
s/-hold  8 /-hold  400 /
