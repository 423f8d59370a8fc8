# ===========================================================================
# pins.tcl  Step tile pins on the south edge
# ===========================================================================

source $::env(PROJECT_ROOT)/flow/lib/pins.tcl

# Every tile pin faces the channel under the tile row, west to east in the
# order of the top's buses: block bus from the block buffers (south-west),
# sequencer, broadcast hub and register bus (centre), clock and scan.
# Positions are fractions of the tile width.
set ::pin_edge_width [expr { double([[[ord::get_db_block] getDieArea] dx]) \
                  / [[ord::get_db_tech] getDbUnitsPerMicron] }]
proc at { fraction } {
  return [expr { $fraction * $::pin_edge_width }]
}

place_pin_row [concat [pins_matching blk_valid] [pins_matching blk_index*] \
                      [pins_matching blk_data*]] south M5 [at 0.02] [at 0.38]
place_pin_row [pins_matching seq_*] south M5 [at 0.39] [at 0.42]
place_pin_row [concat [pins_matching col_in_valid] [pins_matching col_in_data*]] \
  south M5 [at 0.43] [at 0.56]
place_pin_row [list clk rst_n scan_en] south M5 [at 0.57] [at 0.58]
place_pin_row [concat [pins_matching col_out_valid] [pins_matching col_out_data*]] \
  south M5 [at 0.59] [at 0.72]
place_pin_row [concat [pins_matching reg_wr] [pins_matching reg_rd] [pins_matching reg_addr*] \
                      [pins_matching reg_wdata*] [pins_matching reg_rvalid] \
                      [pins_matching reg_rdata*]] south M5 [at 0.73] [at 0.89]
place_pin_row [concat [pins_matching scan_in*] [pins_matching scan_out*]] \
  south M5 [at 0.90] [at 0.97]

pins_check_all_placed
