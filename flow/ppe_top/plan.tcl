# ===========================================================================
# plan.tcl  Top level floorplan positions
# ===========================================================================

source $::env(PROJECT_ROOT)/flow/lib/macros.tcl

# Tiles in a row along the north edge with equal channels, the solver
# centred under the channel between u_tile1 and u_tile2, one channel lower.
set channel 11.0
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set tile_master   [[ord::get_db] findMaster ppe_tile]
set solver_master [[ord::get_db] findMaster ppe_solver]
set tile_w   [expr { double([$tile_master getWidth]) / $dbu }]
set tile_h   [expr { double([$tile_master getHeight]) / $dbu }]
set solver_w [expr { double([$solver_master getWidth]) / $dbu }]
set solver_h [expr { double([$solver_master getHeight]) / $dbu }]

lassign [core_box] core_x0 core_y0 core_x1 core_y1
set margin [expr { ($core_x1 - $core_x0 - 4 * $tile_w - 3 * $channel) / 2 }]
set tile_y [expr { $core_y1 - $tile_h }]
set tile_x {}
for { set index 0 } { $index < 4 } { incr index } {
  lappend tile_x [expr { $core_x0 + $margin + $index * ($tile_w + $channel) }]
}
set center_x [expr { [lindex $tile_x 2] - $channel / 2 }]
set solver_x [expr { $center_x - $solver_w / 2 }]
set solver_y [expr { $tile_y - $channel - $solver_h }]

# X of a partition pin at the top, from the pin's place in the view.
proc partition_pin_x { master pin origin_x } {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set mterm [$master findMTerm $pin]
  set box [[lindex [$mterm getMPins] 0] getBBox]
  return [expr { $origin_x + double([$box xMin] + [$box xMax]) / 2 / $dbu }]
}
