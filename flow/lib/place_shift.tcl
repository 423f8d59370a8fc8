# ===========================================================================
# place_shift.tcl  Cell moves, wire length and slack of a placement
# ===========================================================================

proc shift_movable { inst } {
  return [expr { ![$inst isFixed] && ![[$inst getMaster] isBlock] }]
}

proc shift_center { inst } {
  set box [$inst getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

# Lower-left corner of every movable instance of a block, by name
proc shift_places { block } {
  set places [dict create]
  foreach inst [$block getInsts] {
    if { [shift_movable $inst] } {
      dict set places [$inst getName] [$inst getLocation]
    }
  }
  return $places
}

# Cells that moved between two sets of places, with their mean and largest
# move (um, Manhattan). Only names found in both sets count.
proc shift_moves { before after } {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set moved 0
  set sum 0.0
  set largest 0.0
  dict for {name place} $after {
    if { ![dict exists $before $name] } {
      continue
    }
    lassign [dict get $before $name] x0 y0
    lassign $place x1 y1
    set move [expr { double(abs($x1 - $x0) + abs($y1 - $y0)) / $dbu }]
    if { $move > 0 } {
      incr moved
      set sum [expr { $sum + $move }]
      set largest [expr { max($largest, $move) }]
    }
  }
  return [list $moved [expr { $moved > 0 ? $sum / $moved : 0.0 }] $largest]
}

# Half-perimeter wire length (um) of the signal nets, each pin taken at the
# centre of its cell
proc shift_hpwl { } {
  set block [ord::get_db_block]
  set total 0
  foreach net [$block getNets] {
    if { [$net isSpecial] || [$net getSigType] ne "SIGNAL" } {
      continue
    }
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
      lassign [shift_center [$iterm getInst]] x y
      lappend xs $x
      lappend ys $y
    }
    foreach bterm [$net getBTerms] {
      lassign [$bterm getFirstPinLocation] found x y
      if { $found } {
        lappend xs $x
        lappend ys $y
      }
    }
    if { [llength $xs] > 1 } {
      set xs [lsort -integer $xs]
      set ys [lsort -integer $ys]
      incr total [expr { [lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0] }]
    }
  }
  return [expr { double($total) / [$block getDbUnitsPerMicron] }]
}

# Worst setup slack and its total (ps) at the loaded corner on placement
# parasitics
proc shift_timing { } {
  estimate_parasitics -placement
  return [list [expr { [sta::worst_slack_cmd max] * 1e12 }] \
               [expr { [sta::total_negative_slack_cmd max] * 1e12 }]]
}
