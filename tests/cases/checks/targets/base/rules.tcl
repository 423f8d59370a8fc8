# ===========================================================================
# rules.tcl  Targets of the small level for the check's own cases
# ===========================================================================

set target_utilization  {0.05 50.0}
set target_chains       2
set target_chain_limit  3
set target_keepout      1.5

# Pin sides by interface
set target_pin_sides {
  tap_in_*  west
  tap_out_* east
  scan_*    south
  clk       south
}

# Channels between partitions (um)
set target_channel {10.0 12.0}
