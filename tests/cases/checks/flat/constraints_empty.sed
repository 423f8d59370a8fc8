# file: ppe_top/timing/func/SS/effective.sdc
# expect: FAIL  input
# The top's sign-off constraints emptied: no clock to time against
d
