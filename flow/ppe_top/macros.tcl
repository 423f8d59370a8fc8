# ===========================================================================
# macros.tcl  Top level partitions, block buffers and tap stages
# ===========================================================================

source $::env(PROJECT_ROOT)/flow/ppe_top/plan.tcl

set tiles   [macros_matching ppe_tile u_tile*]
set solver  [macros_matching ppe_solver u_solver]
set buffers [macros_matching fakeram7_64x256 *block_buffer*]
macros_expect $tiles 4 "tiles"
macros_expect $solver 1 "solver"
macros_expect $buffers 2 "block buffers"

# ---------------------------------------------------------------------------
# Partitions
# ---------------------------------------------------------------------------
foreach tile $tiles x $tile_x {
  macro_place $tile $x $tile_y R0
}
macro_place $solver $solver_x $solver_y R0

# The channel between the solver and the tile row (11 um) carries the buses
# from the hub to the third and fourth tiles. The placer filled its east end
# with logic of the ring stop and the hub, whose pins took the tracks that
# the buses needed, and global route left 112 gcells over by one track in
# x 340 to 400 um (ppe_top-route-3). A soft blockage over that end keeps
# global placement out, and legalization may still put buffers there. The
# global placer counts a blockage as fixed area in every region, the tap
# fences too, and diverged (GPL-0305) with one over the whole channel, so
# the blockage covers only the last 61 um of the solver and 5 um beyond.
set solver_box [[lindex $solver 0] getBBox]
set blockage [odb::dbBlockage_create [ord::get_db_block] \
  [expr { [$solver_box xMax] - round(61.0 * $dbu) }] [$solver_box yMax] \
  [expr { [$solver_box xMax] + round(5.0 * $dbu) }] [expr { round($tile_y * $dbu) }]]
$blockage setSoft

# ---------------------------------------------------------------------------
# Block buffers
# ---------------------------------------------------------------------------
# South-west, facing each other across the capture and replay logic, under
# the block bus pins of u_tile0.
set buffer_w [macro_width [lindex $buffers 0]]
set buffer_gap 14.0
set buffer_x [expr { [lindex $tile_x 0] + 4.0 }]
macro_place [lindex $buffers 0] $buffer_x $core_y0 MY
macro_place [lindex $buffers 1] [expr { $buffer_x + $buffer_w + $buffer_gap }] $core_y0 R0

# ---------------------------------------------------------------------------
# Tap stages
# ---------------------------------------------------------------------------
# Fences hold the three forwarding stages at the west margin, in the channel
# between u_tile1 and u_tile2, and at the east margin, each over the height
# of the tile row.
proc tap_fence { name stage x0 x1 y0 y1 } {
  set block  [ord::get_db_block]
  set dbu    [[ord::get_db_tech] getDbUnitsPerMicron]
  set region [odb::dbRegion_create $block $name]
  odb::dbBox_create $region [expr { round($x0 * $dbu) }] [expr { round($y0 * $dbu) }] \
                            [expr { round($x1 * $dbu) }] [expr { round($y1 * $dbu) }]
  $region setRegionType INCLUSIVE
  set group [odb::dbGroup_create $region $name]
  set count 0
  foreach inst [$block getInsts] {
    if { [string match "$stage/*" [$inst getName]] } {
      $group addInst $inst
      incr count
    }
  }
  if { $count == 0 } {
    utl::error FLW 941 "tap fence $name: no cells of $stage"
  }
}

set keep 1.5
set row_low [expr { $tile_y + 1.0 }]
tap_fence tap_west u_tap_west_stage $core_x0 [expr { [lindex $tile_x 0] - $keep }] \
  $row_low $core_y1
tap_fence tap_middle u_tap_middle_stage [expr { [lindex $tile_x 1] + $tile_w + $keep }] \
  [expr { [lindex $tile_x 2] - $keep }] $row_low $core_y1
tap_fence tap_east u_tap_east_stage [expr { [lindex $tile_x 3] + $tile_w + $keep }] $core_x1 \
  $row_low $core_y1
