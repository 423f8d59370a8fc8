# file: ppe_top/timing/func/SS/effective.sdc
# expect: FAIL  setup
# A 40 ps clock, shorter than any flop-to-flop path
s/-period 1.000000/-period 0.040000/
