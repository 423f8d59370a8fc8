# file: rules.tcl
# expect: FAIL  input
# The chain limit left out of the level's targets
/^set target_chain_limit/d
