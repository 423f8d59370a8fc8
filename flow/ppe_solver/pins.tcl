# ===========================================================================
# pins.tcl  Solver pins on the north edge
# ===========================================================================

source $::env(PROJECT_ROOT)/flow/lib/pins.tcl

# The solver sits under the tile row, so every pin faces the channel that
# carries the hub, the register bus and the profile path to the ring stop.
# Positions are fractions of the solver width.
set ::pin_edge_width [expr { double([[[ord::get_db_block] getDieArea] dx]) \
                  / [[ord::get_db_tech] getDbUnitsPerMicron] }]
proc at { fraction } {
  return [expr { $fraction * $::pin_edge_width }]
}

place_pin_row [concat [pins_matching scan_in*] [pins_matching scan_out*]] \
  north M5 [at 0.03] [at 0.09]
place_pin_row [concat [pins_matching reg_wr] [pins_matching reg_rd] [pins_matching reg_addr*] \
                      [pins_matching reg_wdata*] [pins_matching reg_rvalid] \
                      [pins_matching reg_rdata*]] north M5 [at 0.11] [at 0.35]
place_pin_row [pins_matching seq_*] north M5 [at 0.36] [at 0.37]
place_pin_row [list clk rst_n scan_en] north M5 [at 0.385] [at 0.395]
place_pin_row [concat [pins_matching col_in_valid] [pins_matching col_in_data*]] \
  north M5 [at 0.41] [at 0.61]
place_pin_row [concat [pins_matching res_ready] [pins_matching res_valid] \
                      [pins_matching res_last] [pins_matching res_data*]] \
  north M5 [at 0.63] [at 0.87]

pins_check_all_placed
