# ===========================================================================
# check_place.tcl  Placed design against floorplan and scan targets
# ===========================================================================

# Run in OpenROAD with ODB_FILE, CHECK_RULES (the level's targets.tcl) and
# the flow's routing settings in the environment. Exits 1 on any failure,
# and also when an input or an object that a check needs is missing.

set failures 0

proc verdict { name ok detail } {
  if { $ok } {
    puts [format "PASS  %-22s %s" $name $detail]
  } else {
    puts [format "FAIL  %-22s %s" $name $detail]
    incr ::failures
  }
}

proc give_up { message } {
  puts "FAIL  input                  $message"
  exit 1
}

foreach name {ODB_FILE CHECK_RULES MAX_ROUTING_LAYER} {
  if { ![info exists ::env($name)] } {
    give_up "$name is not set"
  }
}
foreach file [list $::env(ODB_FILE) $::env(CHECK_RULES)] {
  if { ![file readable $file] } {
    give_up "cannot read $file"
  }
}
if { [catch { read_db $::env(ODB_FILE) } message] } {
  give_up "read_db: $message"
}
source $::env(CHECK_RULES)
foreach name {target_utilization target_chains target_chain_limit target_top_layer \
              target_keepout target_pin_sides} {
  if { ![info exists $name] } {
    give_up "$name missing from $::env(CHECK_RULES)"
  }
}

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$tech getDbUnitsPerMicron]
if { $block == "NULL" } {
  give_up "no block in $::env(ODB_FILE)"
}
set die  [$block getDieArea]
set core [$block getCoreArea]

proc um { value } {
  return [expr { double($value) / $::dbu }]
}

proc overlaps { a b } {
  return [expr { [$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] \
              && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax] }]
}

set macros {}
set cells  {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    lappend macros $inst
  } else {
    lappend cells $inst
  }
}

# ---------------------------------------------------------------------------
# Utilization
# ---------------------------------------------------------------------------
# Standard cells with buffers, clock tree, taps and ties, without fill or
# decap, over the core minus the macro footprints.
set cell_area 0.0
foreach inst $cells {
  set master [$inst getMaster]
  if { ![regexp {^(FILLER|DECAP)} [$master getName]] } {
    set cell_area [expr { $cell_area + [um [$master getWidth]] * [um [$master getHeight]] }]
  }
}
set macro_area 0.0
foreach inst $macros {
  set box [$inst getBBox]
  set macro_area [expr { $macro_area + [um [$box getDX]] * [um [$box getDY]] }]
}
set free_area [expr { [um [$core dx]] * [um [$core dy]] - $macro_area }]
set utilization [expr { 100.0 * $cell_area / $free_area }]
lassign $target_utilization low high
verdict utilization [expr { [llength $cells] > 0 && $utilization >= $low && $utilization <= $high }] \
  [format "%.1f%% (target %.1f to %.1f), %.0f um2 of cells in %.0f um2" \
     $utilization $low $high $cell_area $free_area]

# ---------------------------------------------------------------------------
# Macros
# ---------------------------------------------------------------------------
set bad {}
foreach inst $macros {
  set box [$inst getBBox]
  set name [$inst getName]
  if { [$inst getOrient] ni {R0 MY} } {
    lappend bad "$name is [$inst getOrient]"
  }
  if { ![$inst isFixed] && [$inst getPlacementStatus] ne "FIRM" } {
    lappend bad "$name is [$inst getPlacementStatus]"
  }
  if { [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] \
       || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax] } {
    lappend bad "$name leaves the core"
  }
  foreach other $macros {
    if { $other ne $inst && [overlaps $box [$other getBBox]] } {
      lappend bad "$name overlaps [$other getName]"
    }
  }
}
verdict macros [expr { [llength $bad] == 0 }] \
  "[llength $macros] macros, R0 or MY, fixed, inside the core [lrange $bad 0 3]"

# ---------------------------------------------------------------------------
# Channels
# ---------------------------------------------------------------------------
# Between hardened partitions, the gap to the nearest partition east and
# north of each one, where their spans overlap.
if { [info exists target_channel] } {
  lassign $target_channel low high
  set partitions {}
  foreach inst $macros {
    if { ![string match fake* [[$inst getMaster] getName]] } {
      lappend partitions $inst
    }
  }
  set gaps {}
  set bad {}
  foreach inst $partitions {
    set a [$inst getBBox]
    set east {}
    set north {}
    foreach other $partitions {
      set b [$other getBBox]
      if { [$b xMin] >= [$a xMax] && [$b yMin] < [$a yMax] && [$a yMin] < [$b yMax] } {
        lappend east [um [expr { [$b xMin] - [$a xMax] }]]
      }
      if { [$b yMin] >= [$a yMax] && [$b xMin] < [$a xMax] && [$a xMin] < [$b xMax] } {
        lappend north [um [expr { [$b yMin] - [$a yMax] }]]
      }
    }
    foreach found [list $east $north] {
      if { [llength $found] > 0 } {
        set gap [tcl::mathfunc::min {*}$found]
        lappend gaps [format %.2f $gap]
        if { $gap < $low || $gap > $high } {
          lappend bad "[$inst getName] [format %.2f $gap]"
        }
      }
    }
  }
  verdict channels [expr { [llength $gaps] > 0 && [llength $bad] == 0 }] \
    "[llength $gaps] channels of [lsort -unique -real $gaps] um (target $low to $high) $bad"
}

# ---------------------------------------------------------------------------
# Keep-outs
# ---------------------------------------------------------------------------
# No row and no standard cell may enter the keep-out ring of a macro. Before
# legalization (CHECK_STAGE global) cells are not yet on rows, so only the
# rows are held to it.
set legal [expr { ![info exists ::env(CHECK_STAGE)] || $::env(CHECK_STAGE) ne "global" }]
set keepout [expr { round($target_keepout * $dbu) - 1 }]
set bad {}
foreach inst $macros {
  set box [$inst getBBox]
  set ring [odb::Rect]
  $ring init [expr { [$box xMin] - $keepout }] [expr { [$box yMin] - $keepout }] \
             [expr { [$box xMax] + $keepout }] [expr { [$box yMax] + $keepout }]
  foreach row [$block getRows] {
    if { [overlaps $ring [$row getBBox]] } {
      lappend bad "row [$row getName] at [$inst getName]"
    }
  }
  foreach cell $cells {
    if { $legal && [$cell isPlaced] && [overlaps $ring [$cell getBBox]] } {
      lappend bad "[$cell getName] at [$inst getName]"
    }
  }
}
verdict keep-outs [expr { [llength $macros] == 0 || [llength $bad] == 0 }] \
  "[format %.2f $target_keepout] um around [llength $macros] macros,\
   [expr { $legal ? {rows and cells} : {rows only} }] [lrange $bad 0 3]"

# ---------------------------------------------------------------------------
# Pin sides
# ---------------------------------------------------------------------------
proc pin_side { bterm } {
  set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  if { $box eq "" } {
    return unplaced
  }
  set die [[ord::get_db_block] getDieArea]
  if { [$box yMin] <= [$die yMin] } { return south }
  if { [$box yMax] >= [$die yMax] } { return north }
  if { [$box xMin] <= [$die xMin] } { return west }
  if { [$box xMax] >= [$die xMax] } { return east }
  return inside
}

set signal_pins 0
set checked 0
set bad {}
foreach bterm [$block getBTerms] {
  if { [$bterm getSigType] in {POWER GROUND} } {
    continue
  }
  incr signal_pins
  set name [$bterm getName]
  set side [pin_side $bterm]
  set rule ""
  foreach {pattern wanted} $target_pin_sides {
    if { [string match $pattern $name] } {
      set rule $wanted
      break
    }
  }
  if { $rule eq "" } {
    lappend bad "$name has no rule"
  } elseif { $side ne $rule } {
    lappend bad "$name on $side, wanted $rule"
  }
  incr checked
}
verdict pin-sides [expr { $signal_pins > 0 && [llength $bad] == 0 }] \
  "$checked pins [lrange $bad 0 3]"

# ---------------------------------------------------------------------------
# Scan chains
# ---------------------------------------------------------------------------
# Each chain is traced from its scan_in port through SI and QN of the scan
# flops, and through buffers, to its scan_out port.
# Next element of a chain after a net: a scan flop on SI, or the scan_out
# port, searched through buffers that repair may have put on the way.
proc chain_next { net depth } {
  foreach bterm [$net getBTerms] {
    if { [string match scan_out* [$bterm getName]] } {
      return [list port [$bterm getName]]
    }
  }
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "SI" } {
      return [list flop [$iterm getInst]]
    }
  }
  if { $depth > 8 } {
    return {}
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if { [$iterm isInputSignal] && [regexp {^(BUF|HB)} [[$inst getMaster] getName]] } {
      set found [chain_next [[$inst findITerm Y] getNet] [expr { $depth + 1 }]]
      if { $found ne {} } {
        return $found
      }
    }
  }
  return {}
}

set on_chain [dict create]
set lengths {}
set bad {}
foreach bterm [$block getBTerms] {
  if { ![regexp {^scan_in\[([0-9]+)\]$} [$bterm getName] -> index] } {
    continue
  }
  set net [$bterm getNet]
  set length 0
  set end ""
  while { $net != "NULL" && $length <= 100000 } {
    set found [chain_next $net 0]
    if { $found eq {} } {
      break
    }
    lassign $found kind item
    if { $kind eq "port" } {
      set end $item
      break
    }
    dict incr on_chain [$item getName]
    incr length
    set net [[$item findITerm QN] getNet]
  }
  if { $length == 0 } {
    continue
  }
  lappend lengths $length
  if { $end ne "scan_out\[$index\]" } {
    lappend bad "scan_in\[$index\] ends at '$end'"
  }
}
set scan_flops 0
set plain_flops 0
foreach inst $cells {
  set master [[$inst getMaster] getName]
  if { [regexp {^SDF} $master] } {
    incr scan_flops
    if { [dict exists $on_chain [$inst getName]] && [dict get $on_chain [$inst getName]] > 1 } {
      lappend bad "[$inst getName] on two chains"
    }
  } elseif { [regexp {^DFF} $master] } {
    incr plain_flops
  }
}
set chained [dict size $on_chain]
set longest [expr { [llength $lengths] ? [tcl::mathfunc::max {*}$lengths] : 0 }]
set shortest [expr { [llength $lengths] ? [tcl::mathfunc::min {*}$lengths] : 0 }]
verdict scan-chains [expr { [llength $lengths] == $target_chains && $longest <= $target_chain_limit \
                            && $chained == $scan_flops && $plain_flops == 0 && $scan_flops > 0 \
                            && [llength $bad] == 0 }] \
  "[llength $lengths] chains (target $target_chains), $shortest to $longest flops (limit\
   $target_chain_limit), $chained of $scan_flops scan flops chained, $plain_flops plain\
   flops [lrange $bad 0 3]"

# ---------------------------------------------------------------------------
# Routing layers
# ---------------------------------------------------------------------------
# The flow's top signal layer and the pin layers. Wires of a routed
# database are held to the same layer by sign-off.
set top_level [[$tech findLayer $target_top_layer] getRoutingLevel]
set bad {}
if { $::env(MAX_ROUTING_LAYER) ne $target_top_layer } {
  lappend bad "MAX_ROUTING_LAYER is $::env(MAX_ROUTING_LAYER)"
}
foreach bterm [$block getBTerms] {
  if { [$bterm getSigType] in {POWER GROUND} } {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if { [[$box getTechLayer] getRoutingLevel] > $top_level } {
        lappend bad "pin [$bterm getName] on [[$box getTechLayer] getName]"
      }
    }
  }
}
verdict routing-layers [expr { [llength $bad] == 0 }] \
  "signals and pins up to $target_top_layer [lrange $bad 0 3]"

if { [info exists target_supply_layer] } {
  set supply_level [[$tech findLayer $target_supply_layer] getRoutingLevel]
  set bad {}
  set shapes 0
  foreach net [$block getNets] {
    if { ![$net isSpecial] } {
      continue
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        incr shapes
        set layer [$box getTechLayer]
        if { $layer ne "NULL" && [$layer getRoutingLevel] > $supply_level } {
          lappend bad "[$net getName] on [$layer getName]"
        }
      }
    }
  }
  verdict supply-layers [expr { $shapes > 0 && [llength $bad] == 0 }] \
    "$shapes grid shapes up to $target_supply_layer [lrange [lsort -unique $bad] 0 3]"
}

puts ""
if { $failures > 0 } {
  puts "check_place: $failures checks failed"
  exit 1
}
puts "check_place: all checks passed"
exit 0
