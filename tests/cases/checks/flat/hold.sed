# file: ppe_top/timing/func/SS/effective.sdc
# expect: FAIL  hold
# A hold uncertainty of 400 ps, longer than any flop-to-flop path
s/-hold 0.008000/-hold 0.400000/
