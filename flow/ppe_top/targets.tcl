# ===========================================================================
# targets.tcl  Top level floorplan and scan targets
# ===========================================================================

set target_cells        11000
set target_utilization  {2.0 30.0}
set target_chains       12
set target_chain_limit  350
set target_top_layer    M7
set target_supply_layer M9
set target_keepout      1.5

# Pin sides by interface
set target_pin_sides {
  tap_in_*  west
  tap_out_* east
  cfg_*     south
  scan_*    south
  clk       south
  rst_n     south
}

# Channels between partitions (um)
set target_channel {10.0 12.0}
