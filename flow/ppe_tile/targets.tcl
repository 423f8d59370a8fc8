# ===========================================================================
# targets.tcl  Step tile floorplan and scan targets
# ===========================================================================

set target_cells        22000
# Utilization before the clock tree and hold buffers sits below the routed
# figure, and never above it (54% is the routed limit with the final netlist).
set target_utilization  {40.0 54.0}

# Routed, by revision: about 50% with the base netlist, at most 54% with
# the final one
set target_routed_utilization {base {47.0 53.0} final {50.0 54.0}}
set target_chains       16
set target_chain_limit  350
set target_top_layer    M5
set target_supply_layer M5
set target_keepout      1.5

# Pin sides by interface
set target_pin_sides {
  blk_*     south
  col_*     south
  reg_*     south
  seq_*     south
  scan_*    south
  clk       south
  rst_n     south
}
