# ===========================================================================
# pins.tcl  Top level pins
# ===========================================================================

source $::env(PROJECT_ROOT)/flow/lib/pins.tcl
source $::env(PROJECT_ROOT)/flow/ppe_top/plan.tcl

# ---------------------------------------------------------------------------
# Tap
# ---------------------------------------------------------------------------
# West in and east out on M6 within the height of the tile row, so the
# forwarded beat runs straight across the tiles.
set tap_low  [expr { $tile_y + 2.0 }]
set tap_high [expr { $core_y1 - 2.0 }]
place_pin_row [concat [pins_matching tap_in_valid] [pins_matching tap_in_first] \
                      [pins_matching tap_in_data*]] west M6 $tap_low $tap_high
place_pin_row [concat [pins_matching tap_out_valid] [pins_matching tap_out_first] \
                      [pins_matching tap_out_data*]] east M6 $tap_low $tap_high

# ---------------------------------------------------------------------------
# Scan
# ---------------------------------------------------------------------------
# Each partition's slice of the scan bus sits under that partition's own
# scan pins. The top's own chains are stitched in stripes of equal flop
# count from west to east, so their pins stand south of the stripes and
# outside the solver's span: two for the tap's west stage and the block
# buffers, one for the middle of the die, eight for the ring stop and the
# sequencer east of the solver, and one for the tap's east stage.
proc scan_slice { low high } {
  set pins {}
  for { set bit $low } { $bit <= $high } { incr bit } {
    lappend pins "scan_in\[$bit\]" "scan_out\[$bit\]"
  }
  return $pins
}

set own_scan_x [list 25.0 60.0 200.0 505.0 509.0 513.0 517.0 521.0 525.0 529.0 533.0 590.0]
foreach bit {0 1 2 3 4 5 6 7 8 9 10 11} x $own_scan_x {
  place_pin_row [scan_slice $bit $bit] south M5 $x [expr { $x + 1.0 }]
}
foreach index {0 1 2 3} {
  set low  [expr { 12 + 16 * $index }]
  set x0   [partition_pin_x $tile_master "scan_in\[0\]" [lindex $tile_x $index]]
  place_pin_row [scan_slice $low [expr { $low + 15 }]] south M5 $x0 [expr { $x0 + 7.0 }]
}
set x0 [partition_pin_x $solver_master "scan_in\[0\]" $solver_x]
place_pin_row [scan_slice 76 87] south M5 $x0 [expr { $x0 + 6.0 }]

# ---------------------------------------------------------------------------
# Clock, reset and ring
# ---------------------------------------------------------------------------
# Just east of the solver, where the ring stop has rows. Under the solver
# the ring wires could only climb over it on M6 and M7, and the trial route
# overflowed there.
set ring_x [expr { $solver_x + $solver_w + 3.0 }]
place_pin_row [list clk rst_n scan_en] south M5 $ring_x [expr { $ring_x + 1.0 }]
place_pin_row [concat [pins_matching cfg_in_tvalid] [pins_matching cfg_in_tlast] \
                      [pins_matching cfg_in_tready] [pins_matching cfg_in_tdata*]] \
  south M5 [expr { $ring_x + 3.0 }] [expr { $ring_x + 40.0 }]

# The ring output side continues east of u_tile2's scan slice.
set ring_out_x [expr { [partition_pin_x $tile_master "scan_in\[0\]" [lindex $tile_x 2]] + 9.0 }]
place_pin_row [concat [pins_matching cfg_out_tvalid] [pins_matching cfg_out_tlast] \
                      [pins_matching cfg_out_tready] [pins_matching cfg_out_tdata*] \
                      [pins_matching cfg_node_id*]] \
  south M5 $ring_out_x [expr { $ring_out_x + 43.0 }]

pins_check_all_placed
