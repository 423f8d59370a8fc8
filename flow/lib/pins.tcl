# ===========================================================================
# pins.tcl  Pin placement along the die edges
# ===========================================================================

# Pin sizes meet the minimum area of each layer.
set ::pin_sizes {
  M4 {0.096 0.024}
  M5 {0.024 0.096}
  M6 {0.096 0.032}
  M7 {0.032 0.096}
}

set ::pin_tracks {
  M4 {0.012 0.048}
  M5 {0.012 0.048}
  M6 {0.016 0.064}
  M7 {0.016 0.064}
}

set ::pins_placed {}

# Port names that match a glob, bus bits in ascending order.
proc pins_matching { pattern } {
  set named {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    if { ![string match $pattern $name] } {
      continue
    }
    if { [regexp {^(.*)\[([0-9]+)\]$} $name -> base bit] } {
      lappend named [list $base $bit $name]
    } else {
      lappend named [list $name -1 $name]
    }
  }
  set names {}
  foreach entry [lsort -index 0 [lsort -integer -index 1 $named]] {
    lappend names [lindex $entry 2]
  }
  return $names
}

# Places the pins evenly between two points of one edge (um), each on a
# routing track of its layer, in the order given.
proc place_pin_row { pins edge layer from to } {
  set count [llength $pins]
  if { $count == 0 } {
    utl::error FLW 921 "place_pin_row: no pins for $edge $from..$to"
  }
  set die  [[ord::get_db_block] getDieArea]
  set dbu  [[ord::get_db_tech] getDbUnitsPerMicron]
  set x_lo [expr { double([$die xMin]) / $dbu }]
  set y_lo [expr { double([$die yMin]) / $dbu }]
  set x_hi [expr { double([$die xMax]) / $dbu }]
  set y_hi [expr { double([$die yMax]) / $dbu }]
  lassign [dict get $::pin_tracks $layer] offset pitch

  set step [expr { $count > 1 ? ($to - $from) / ($count - 1) : 0.0 }]
  if { abs($step) < $pitch && $count > 1 } {
    utl::error FLW 922 "place_pin_row: $count pins do not fit $from..$to on $layer"
  }
  set index 0
  foreach pin $pins {
    set along [expr { $from + $index * $step }]
    set along [expr { $offset + round(($along - $offset) / $pitch) * $pitch }]
    switch $edge {
      south { set location [list $along $y_lo] }
      north { set location [list $along $y_hi] }
      west  { set location [list $x_lo $along] }
      east  { set location [list $x_hi $along] }
    }
    place_pin -pin_name $pin -layer $layer -location $location \
      -pin_size [dict get $::pin_sizes $layer] -force_to_die_boundary -placed_status
    lappend ::pins_placed $pin
    incr index
  }
}

# Every port must have been placed by the level's own pin plan.
proc pins_check_all_placed { } {
  set missing {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if { [$bterm getSigType] in {POWER GROUND} } {
      continue
    }
    if { [lsearch -exact $::pins_placed [$bterm getName]] < 0 } {
      lappend missing [$bterm getName]
    }
  }
  if { [llength $missing] > 0 } {
    utl::error FLW 923 "[llength $missing] ports have no place, first [lrange $missing 0 4]"
  }
}
