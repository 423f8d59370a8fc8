# ===========================================================================
# macros.tcl  Macro queries and placement
# ===========================================================================

# Macro instances of one master whose name matches a glob, in name order.
proc macros_matching { master pattern } {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]] } {
      lappend found [list [$inst getName] $inst]
    }
  }
  set insts {}
  foreach entry [lsort -dictionary -index 0 $found] {
    lappend insts [lindex $entry 1]
  }
  return $insts
}

proc macros_expect { insts count what } {
  if { [llength $insts] != $count } {
    set names {}
    foreach inst $insts {
      lappend names [$inst getName]
    }
    utl::error FLW 931 "expected $count $what, found [llength $insts]: $names"
  }
}

proc macro_width { inst } {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  return [expr { double([[$inst getMaster] getWidth]) / $dbu }]
}

proc macro_height { inst } {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  return [expr { double([[$inst getMaster] getHeight]) / $dbu }]
}

# Places a macro by its lower-left corner in um and fixes it. Every pin of
# these SRAMs is on the west edge, so R0 faces them west and MY east.
# The corner is rounded down to the 0.048 um pitch of M4 and M5, which puts
# the pins of the SRAMs and of the partitions on their routing tracks.
proc macro_place { inst x y orient } {
  if { $orient ni {R0 MY} } {
    utl::error FLW 932 "macro [$inst getName]: orientation $orient is not R0 or MY"
  }
  lassign [core_box] core_x0 core_y0
  set x [expr { floor($x / 0.048 + 1e-6) * 0.048 }]
  set y [expr { floor($y / 0.048 + 1e-6) * 0.048 }]
  if { $x < $core_x0 } {
    set x [expr { $x + 0.048 }]
  }
  if { $y < $core_y0 } {
    set y [expr { $y + 0.048 }]
  }
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
  $inst setPlacementStatus FIRM
}

proc core_box { } {
  set core [[ord::get_db_block] getCoreArea]
  set dbu  [[ord::get_db_tech] getDbUnitsPerMicron]
  return [list [expr { double([$core xMin]) / $dbu }] [expr { double([$core yMin]) / $dbu }] \
               [expr { double([$core xMax]) / $dbu }] [expr { double([$core yMax]) / $dbu }]]
}
