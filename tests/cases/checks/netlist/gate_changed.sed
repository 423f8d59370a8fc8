# file: other.v
# expect: FAIL  same netlist: differ at line
s/INVx1_ASAP7_75t_R _1_/BUFx2_ASAP7_75t_R _1_/
