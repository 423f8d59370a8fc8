# file: constraints/ppe_top_func.sdc
# expect: FAIL  setup
# A 40 ps clock, shorter than any flop-to-flop path
s/-period 1000/-period 40/
