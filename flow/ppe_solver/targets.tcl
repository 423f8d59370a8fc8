# ===========================================================================
# targets.tcl  Solver floorplan and scan targets
# ===========================================================================

set target_cells        19000
# Utilization before the clock tree and hold buffers sits below the routed
# figure, and never above it (52% is the routed target).
set target_utilization  {40.0 52.0}
set target_routed_utilization {base {46.0 52.0}}
set target_chains       12
set target_chain_limit  350
set target_top_layer    M5
set target_supply_layer M5
set target_keepout      1.5

# Pin sides by interface
set target_pin_sides {
  col_*     north
  res_*     north
  reg_*     north
  seq_*     north
  scan_*    north
  clk       north
  rst_n     north
}
