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

# ---------------------------------------------------------------------------
# Channels and free sites
# ---------------------------------------------------------------------------
# Boxes (um) of the channels as placed: between neighbouring tiles over the
# height of the tile row, named by the tiles on either side (0 for u_tile0
# and u_tile1), and the band between the tile row and the south band over
# the whole core width (band).
proc plan_channels { } {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  lassign [core_box] core_x0 core_y0 core_x1 core_y1
  set boxes {}
  foreach tile [macros_matching ppe_tile u_tile*] {
    set box [$tile getBBox]
    lappend boxes [list [expr { [$box xMin] / double($dbu) }] [expr { [$box yMin] / double($dbu) }] \
      [expr { [$box xMax] / double($dbu) }]]
  }
  set boxes [lsort -real -index 0 $boxes]
  set solver_box [[lindex [macros_matching ppe_solver u_solver] 0] getBBox]
  set row_y [lindex $boxes 0 1]
  set channels [dict create band [list $core_x0 [expr { [$solver_box yMax] / double($dbu) }] \
    $core_x1 $row_y]]
  for { set index 0 } { $index < [llength $boxes] - 1 } { incr index } {
    dict set channels $index [list [lindex $boxes $index 2] $row_y \
      [lindex $boxes [expr { $index + 1 }] 0] $core_y1]
  }
  return $channels
}

# Occupied row intervals (dbu) of every cell that overlaps one of the boxes
# (um), kept in ::site_taken by row
proc sites_collect { boxes } {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set ::site_taken [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if { [[$inst getMaster] isBlock] || ![$inst isPlaced] } {
      continue
    }
    set box [$inst getBBox]
    foreach area $boxes {
      lassign $area x0 y0 x1 y1
      if { [$box xMax] > $x0 * $dbu && [$box xMin] < $x1 * $dbu \
        && [$box yMax] > $y0 * $dbu && [$box yMin] < $y1 * $dbu } {
        sites_take $inst
        break
      }
    }
  }
}

proc sites_take { inst } {
  set box [$inst getBBox]
  dict lappend ::site_taken [$box yMin] [list [$box xMin] [$box xMax]]
}

# Places a cell fixed (FIRM, FIXED in DEF) on the free site nearest to x, y (um) inside the box
# (um), on a row of the core, and returns the distance moved (um).
proc sites_place { inst x y area } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  lassign $area x0 y0 x1 y1
  set width [[$inst getMaster] getWidth]
  set want_x [expr { round($x * $dbu) }]
  set want_y [expr { round($y * $dbu) }]
  set best {}
  set best_cost 1e18
  foreach row [$block getRows] {
    set box [$row getBBox]
    if { [$box yMin] < $y0 * $dbu - 1 || [$box yMax] > $y1 * $dbu + 1 } {
      continue
    }
    set dy [expr { abs([$box yMin] - $want_y) }]
    if { $dy >= $best_cost } {
      continue
    }
    set site [[$row getSite] getWidth]
    set lo [expr { max([$box xMin], int(ceil($x0 * $dbu))) }]
    set hi [expr { min([$box xMax], int(floor($x1 * $dbu))) - $width }]
    set lo [expr { [$box xMin] + int(ceil(double($lo - [$box xMin]) / $site)) * $site }]
    if { $hi < $lo } {
      continue
    }
    set taken {}
    if { [dict exists $::site_taken [$box yMin]] } {
      set taken [dict get $::site_taken [$box yMin]]
    }
    set start [expr { [$box xMin] + round(double($want_x - [$box xMin]) / $site) * $site }]
    set start [expr { min(max($start, $lo), $lo + (($hi - $lo) / $site) * $site) }]
    for { set step 0 } { $step * $site <= $hi - $lo } { incr step } {
      set found 0
      foreach candidate [list [expr { $start + $step * $site }] [expr { $start - $step * $site }]] {
        if { $candidate < $lo || $candidate > $hi } {
          continue
        }
        set free 1
        foreach span $taken {
          if { $candidate < [lindex $span 1] && $candidate + $width > [lindex $span 0] } {
            set free 0
            break
          }
        }
        if { $free } {
          set cost [expr { abs($candidate - $want_x) + $dy }]
          if { $cost < $best_cost } {
            set best_cost $cost
            set best [list $candidate [$box yMin] [$row getOrient]]
          }
          set found 1
        }
      }
      if { $found || $step * $site + $dy > $best_cost } {
        break
      }
    }
  }
  if { [llength $best] == 0 } {
    utl::error FLW 985 "no free site for [$inst getName] in $area"
  }
  lassign $best site_x site_y orient
  $inst setOrient $orient
  $inst setLocation $site_x $site_y
  $inst setPlacementStatus FIRM
  sites_take $inst
  return [expr { double($best_cost) / $dbu }]
}

# Hard blockages over the rows of a box (um), around every fixed cell in it,
# since the placement check counts a cell under a blockage as off its row
proc channel_block { area } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  lassign $area x0 y0 x1 y1
  set x0 [expr { round($x0 * $dbu) }]
  set y0 [expr { round($y0 * $dbu) }]
  set x1 [expr { round($x1 * $dbu) }]
  set y1 [expr { round($y1 * $dbu) }]
  set fixed [dict create]
  foreach inst [$block getInsts] {
    if { ![$inst isFixed] || [[$inst getMaster] isBlock] } {
      continue
    }
    set box [$inst getBBox]
    if { [$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1 } {
      dict lappend fixed [$box yMin] [list [$box xMin] [$box xMax]]
    }
  }
  set count 0
  foreach row [$block getRows] {
    set box [$row getBBox]
    set middle [expr { ([$box yMin] + [$box yMax]) / 2 }]
    set low [expr { max([$box xMin], $x0) }]
    set high [expr { min([$box xMax], $x1) }]
    if { $middle < $y0 || $middle > $y1 || $high <= $low } {
      continue
    }
    set spans {}
    if { [dict exists $fixed [$box yMin]] } {
      set spans [lsort -integer -index 0 [dict get $fixed [$box yMin]]]
    }
    lappend spans [list $high $high]
    set start $low
    foreach span $spans {
      lassign $span left right
      set left [expr { min($left, $high) }]
      if { $left > $start } {
        odb::dbBlockage_create $block $start [$box yMin] $left [$box yMax]
        incr count
      }
      set start [expr { max($start, $right) }]
    }
  }
  return $count
}

# Cuts the blockages under a cell that has just been fixed in a channel
proc channel_open { inst } {
  set block [ord::get_db_block]
  set cell [$inst getBBox]
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if { [$box xMax] <= [$cell xMin] || [$box xMin] >= [$cell xMax] \
      || [$box yMax] <= [$cell yMin] || [$box yMin] >= [$cell yMax] } {
      continue
    }
    lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
    odb::dbBlockage_destroy $blockage
    if { [$cell xMin] > $x0 } {
      odb::dbBlockage_create $block $x0 $y0 [$cell xMin] $y1
    }
    if { [$cell xMax] < $x1 } {
      odb::dbBlockage_create $block [$cell xMax] $y0 $x1 $y1
    }
  }
}
