# file: other.v
# expect: FAIL  same netlist: cannot read
# remove
