# ===========================================================================
# macros.tcl  Top level partitions, block buffers and fences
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
# Fences
# ---------------------------------------------------------------------------
# A fence holds every cell of its modules inside its boxes (um, lists of
# corners). The legalizer then keeps every other cell out of it. Box edges
# snap to the nearest row and site, since a cell that a box edge cuts fails
# the placement check on its region.
proc module_fence { name modules x0 x1 y0 y1 } {
  set block  [ord::get_db_block]
  set dbu    [[ord::get_db_tech] getDbUnitsPerMicron]
  set region [odb::dbRegion_create $block $name]
  lassign [core_box] core_x0 core_y0
  foreach left $x0 right $x1 low $y0 high $y1 {
    set corners {}
    foreach x [list $left $right] y [list $low $high] {
      lappend corners [expr { round(($core_x0 + round(($x - $core_x0) / 0.054) * 0.054) * $dbu) }] \
        [expr { round(($core_y0 + round(($y - $core_y0) / 0.27) * 0.27) * $dbu) }]
    }
    lassign $corners box_x0 box_y0 box_x1 box_y1
    odb::dbBox_create $region $box_x0 $box_y0 $box_x1 $box_y1
  }
  $region setRegionType INCLUSIVE
  set group [odb::dbGroup_create $region $name]
  set count 0
  foreach module $modules {
    set count 0
    foreach inst [$block getInsts] {
      if { [string match "$module/*" [$inst getName]] } {
        $group addInst $inst
        incr count
      }
    }
    if { $count == 0 } {
      utl::error FLW 941 "fence $name: no cells of $module"
    }
  }
}

# Tap stages
# The three forwarding stages stand at the west margin, in the channel
# between u_tile1 and u_tile2, and at the east margin, each over the height
# of the tile row.
set keep 1.5
set row_low [expr { $tile_y + 1.0 }]
module_fence tap_west u_tap_west_stage $core_x0 [expr { [lindex $tile_x 0] - $keep }] \
  $row_low $core_y1
module_fence tap_middle u_tap_middle_stage [expr { [lindex $tile_x 1] + $tile_w + $keep }] \
  [expr { [lindex $tile_x 2] - $keep }] $row_low $core_y1
module_fence tap_east u_tap_east_stage [expr { [lindex $tile_x 3] + $tile_w + $keep }] $core_x1 \
  $row_low $core_y1

# South band
# The ring stop stands east of the solver, between the ring pins and the
# solver's res_ pins, and reaches the reg_ pins of every partition. The
# reset control joins it beside the rst_n pin. The hub and the sequencer
# stand west of the solver, near the middle of the col_ and seq_ pins of
# the tiles and the solver's col_in and seq_ pins, the hub in the upper
# half under its launch bank. The local registers, most of whose fields
# the sequencer reads and writes, join the sequencer. The band under the
# tile row (solver_y + solver_h to tile_y) stays clear of them.
set band_y [expr { $solver_y + $solver_h - $keep }]
set solver_x1 [expr { $solver_x + $solver_w }]
module_fence ring_stop {u_ring_stop u_reset_control} [expr { $solver_x1 + $keep }] \
  [expr { $solver_x1 + 95.0 }] $core_y0 $band_y
module_fence hub u_hub [expr { $solver_x - 32.0 }] [expr { $solver_x - $keep }] \
  [expr { $band_y - 28.0 }] $band_y
module_fence sequencer {u_sequencer u_registers} [expr { $solver_x - 62.0 }] \
  [expr { $solver_x - $keep }] $core_y0 [expr { $band_y - 30.0 }]

# The reset register itself (reset_n, the second synchroniser stage) moves
# from the ring stop into the hub's fence. Its loads with the least margin
# are the clock gates of the capture and the replay in the south-west,
# whose clock arrives about 150 ps before the register's own, and from the
# ring stop the reset crossed the solver to reach them: setup -155.1 ps on
# u_capture/u_write_gate/u_icg/ENA, 377 um west (ppe_top-route-5, partial
# sign-off after the ECO's first pass). From the hub it reaches them about
# 150 um west and the ring stop's loads about 160 um east over the solver.
# Its first stage stays beside the rst_n pin.
proc fence_move { inst_name group_name } {
  set block [ord::get_db_block]
  foreach inst [$block getInsts] {
    if { [$inst getName] eq $inst_name } {
      set group [$inst getGroup]
      if { $group != "NULL" } {
        $group removeInst $inst
      }
      [$block findGroup $group_name] addInst $inst
      return
    }
  }
  utl::error FLW 947 "fences: no cell $inst_name"
}
fence_move {u_reset_control/reset_n$_DFF_P_} hub

# The capture and the replay stand in the gap between the block buffers,
# which holds the write and read data pins of both, and in the strip above
# them, where the launch bank of the block bus stands (buses.tcl).
set buffer_y1 [expr { $core_y0 + [macro_height [lindex $buffers 0]] + $keep }]
set gap_x0 [expr { $buffer_x + $buffer_w + $keep }]
module_fence replay {u_replay u_capture} [list $gap_x0 $buffer_x] \
  [list [expr { $buffer_x + $buffer_w + $buffer_gap - $keep }] [expr { $buffer_x + 2 * $buffer_w + $buffer_gap }]] \
  [list $core_y0 $buffer_y1] [list $buffer_y1 $band_y]
