# ===========================================================================
# trunk.tcl  Top level clock trunk
# ===========================================================================
# The stock tree builder spread the top's register arrivals from 625 to
# 967 ps at the slow corner (ppe_top-route-1): the top's registers stand in
# narrow fences in the margins and channels between the tiles and in the
# south band, and the partitions leave no rows between them. Sign-off wants
# the registers on port paths within 30 ps of the mean arrival.
#
# The top's tree is therefore built in two parts:
#  - before the tree, the registers are split into regions (each margin and
#    channel of the tile row in two halves, the south band in 80 um bins),
#    each region gets a tap buffer at the centroid of its registers, and the
#    tree builder builds a tree below each tap and below each clock gate;
#  - after the tree, every sink of the clock port (tap buffers, clock gates,
#    partition clock pins) gets a buffer chain of its own from a root buffer
#    beside the port, along the channel between the south band and the tile
#    row. Chains that arrive early get delay buffers at their start until
#    every sink's mean register arrival matches the latest one. A
#    partition's mean register arrival is its pin arrival plus the mean of
#    its view's minimum and maximum clock tree paths.
#
# Hook scripts are sourced inside a procedure, so shared state is global.

set ::trunk_buffer    BUFx12_ASAP7_75t_L
set ::trunk_pad       BUFx2_ASAP7_75t_L
set ::trunk_pitch     70.0
set ::trunk_tolerance 6.0

# Centre of an instance in um
proc trunk_center { inst } {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set box [$inst getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2.0 / $dbu }] \
    [expr { ([$box yMin] + [$box yMax]) / 2.0 / $dbu }]]
}

# Boxes (um) of the partitions and SRAMs, with a margin, which the trunk's
# buffers stay out of
proc trunk_obstacles { } {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set boxes {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { ![[$inst getMaster] isBlock] } {
      continue
    }
    set box [$inst getBBox]
    lappend boxes [list [expr { [$box xMin] / double($dbu) - 2.0 }] [expr { [$box yMin] / double($dbu) - 2.0 }] \
      [expr { [$box xMax] / double($dbu) + 2.0 }] [expr { [$box yMax] / double($dbu) + 2.0 }]]
  }
  return $boxes
}

proc trunk_blocked { x y } {
  foreach box $::trunk_boxes {
    lassign $box x0 y0 x1 y1
    if { $x > $x0 && $x < $x1 && $y > $y0 && $y < $y1 } {
      return $box
    }
  }
  return {}
}

# Tile row: the band between the lowest and highest tile edge
proc trunk_tile_row { } {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set y0 1e9
  set y1 -1e9
  foreach inst [[ord::get_db_block] getInsts] {
    if { [[$inst getMaster] getName] ne "ppe_tile" } {
      continue
    }
    set box [$inst getBBox]
    set y0 [expr { min($y0, [$box yMin] / double($dbu)) }]
    set y1 [expr { max($y1, [$box yMax] / double($dbu)) }]
  }
  return [list $y0 $y1]
}

# Region of a register at x, y (um)
proc trunk_region { x y } {
  lassign $::trunk_row y0 y1
  if { $y >= $y0 } {
    set half [expr { $y < ($y0 + $y1) / 2.0 ? 0 : 1 }]
    return "row[expr { int(floor($x / 20.0)) }]_$half"
  }
  return "south[expr { int(floor($x / 80.0)) }]"
}

# ---------------------------------------------------------------------------
# Before the tree
# ---------------------------------------------------------------------------
proc trunk_split { } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set root [[$block findBTerm clk] getNet]
  set ::trunk_root_name [$root getName]
  set ::trunk_row [trunk_tile_row]
  set master [[ord::get_db] findMaster $::trunk_buffer]

  set regions [dict create]
  set ::trunk_gated_nets {}
  set blocks 0
  foreach iterm [$root getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    set name [[$inst getMaster] getName]
    if { [[$inst getMaster] isBlock] } {
      incr blocks
      continue
    }
    if { [string match ICG* $name] } {
      lappend ::trunk_gated_nets [[[$inst findITerm GCLK] getNet] getName]
      continue
    }
    if { ![string match SDF* $name] && ![string match DFF* $name] && ![string match DLL* $name] } {
      utl::error FLW 970 "trunk: clock sink [$inst getName] ($name) is no register, gate or partition"
    }
    lassign [trunk_center $inst] x y
    dict lappend regions [trunk_region $x $y] $iterm
  }

  set ::trunk_tap_nets {}
  set count 0
  dict for {region iterms} $regions {
    set sx 0.0
    set sy 0.0
    foreach iterm $iterms {
      lassign [trunk_center [$iterm getInst]] x y
      set sx [expr { $sx + $x }]
      set sy [expr { $sy + $y }]
    }
    set n [llength $iterms]
    set tap [odb::dbInst_create $block $master trunk_tap_$count]
    $tap setLocation [expr { int($sx / $n * $dbu) }] [expr { int($sy / $n * $dbu) }]
    $tap setPlacementStatus PLACED
    set net [odb::dbNet_create $block trunk_tap_${count}_net]
    $net setSigType CLOCK
    [$tap findITerm A] connect $root
    [$tap findITerm Y] connect $net
    foreach iterm $iterms {
      $iterm disconnect
      $iterm connect $net
    }
    lappend ::trunk_tap_nets [$net getName]
    utl::info FLW 971 [format "trunk: tap %d for %s, %d registers at %.1f, %.1f" \
      $count $region $n [expr { $sx / $n }] [expr { $sy / $n }]]
    incr count
  }
  utl::info FLW 972 "trunk: $count taps, [llength $::trunk_gated_nets] clock gates, $blocks partition clock pins"
}

# ---------------------------------------------------------------------------
# After the tree
# ---------------------------------------------------------------------------
# Register clock pins below a sink pin, through buffers, inverters and gates
proc trunk_registers { iterm } {
  set inst [$iterm getInst]
  set name [[$inst getMaster] getName]
  if { [string match ICG* $name] } {
    set out [$inst findITerm GCLK]
  } elseif { [regexp {^(BUF|INV|CLKBUF|HB)} $name] } {
    set out [$inst findITerm Y]
  } else {
    return [list $iterm]
  }
  set pins {}
  set net [$out getNet]
  if { $net == "NULL" } {
    return {}
  }
  foreach load [$net getITerms] {
    if { [$load isInputSignal] } {
      lappend pins {*}[trunk_registers $load]
    }
  }
  return $pins
}

proc trunk_pin_name { iterm } {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc trunk_arrival { iterm } {
  set arrival [get_property [sta::find_pin [trunk_pin_name $iterm]] arrival_max_rise]
  if { ![string is double -strict $arrival] || abs($arrival) > 1e6 } {
    utl::error FLW 973 "trunk: no clock arrival at [trunk_pin_name $iterm]"
  }
  return $arrival
}

# Mean clock latency inside a partition (ps): the mean of its slow view's
# minimum and maximum rising clock tree paths
proc trunk_block_latency { master_name } {
  foreach lib $::env(ADDITIONAL_LIBS) {
    if { [string match */${master_name}_*.lib $lib] } {
      set text [read [set file [open $lib]]]
      close $file
      set values {}
      foreach kind {min max} {
        if { ![regexp "timing_type : ${kind}_clock_tree_path;\\s*cell_rise\\(scalar\\) \{\\s*values\\(\"(\[0-9.eE+-\]+)\"\\)" \
          $text -> value] } {
          utl::error FLW 974 "trunk: no ${kind}_clock_tree_path in $lib"
        }
        lappend values $value
      }
      return [expr { ([lindex $values 0] + [lindex $values 1]) / 2.0 }]
    }
  }
  utl::error FLW 975 "trunk: no view of $master_name in ADDITIONAL_LIBS"
}

# Points (um) at the trunk pitch along the path from x0, y0 to x1, y1 that
# keeps its buffers out of the partitions: up to the channel below the tile
# row, across, and on to the sink, or the two plain L-shaped paths, which
# ever crosses no obstacle and is the shortest.
proc trunk_path_points { x0 y0 x1 y1 } {
  lassign $::trunk_row row_y0
  set spine [expr { $row_y0 - 5.5 }]
  set candidates [list \
    [list $x0 $y0 $x0 $spine $x1 $spine $x1 $y1] \
    [list $x0 $y0 $x1 $y0 $x1 $y1] \
    [list $x0 $y0 $x0 $y1 $x1 $y1]]
  set best {}
  set best_cost 1e18
  foreach corners $candidates {
    set length 0.0
    set blocked 0
    set points {}
    set next $::trunk_pitch
    foreach {xa ya} [lrange $corners 0 end-2] {xb yb} [lrange $corners 2 end] {
      set segment [expr { abs($xb - $xa) + abs($yb - $ya) }]
      for { set s 0.0 } { $s < $segment } { set s [expr { $s + 2.0 }] } {
        set f [expr { $s / $segment }]
        set x [expr { $xa + $f * ($xb - $xa) }]
        set y [expr { $ya + $f * ($yb - $ya) }]
        if { [llength [trunk_blocked $x $y]] } {
          incr blocked
        }
        if { $length + $s >= $next } {
          lappend points $x $y
          set next [expr { $next + $::trunk_pitch }]
        }
      }
      set length [expr { $length + $segment }]
    }
    # No buffer within 10 um of the sink
    while { [llength $points] } {
      lassign [lrange $points end-1 end] x y
      if { abs($x - $x1) + abs($y - $y1) >= 10.0 } {
        break
      }
      set points [lrange $points 0 end-2]
    }
    set cost [expr { $blocked * 1e6 + $length }]
    if { $cost < $best_cost } {
      set best_cost $cost
      set best $points
    }
  }
  return $best
}

proc trunk_add_buffer { master name x y in_net } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set inst [odb::dbInst_create $block $master $name]
  $inst setLocation [expr { int($x * $dbu) }] [expr { int($y * $dbu) }]
  $inst setPlacementStatus PLACED
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$inst findITerm A] connect $in_net
  [$inst findITerm Y] connect $net
  return $net
}

# Chain i: pads delay buffers beside the root, then the path buffers, then
# the sink
proc trunk_chain { index iterm pads } {
  set block [ord::get_db_block]
  set buffer [[ord::get_db] findMaster $::trunk_buffer]
  set pad [[ord::get_db] findMaster $::trunk_pad]
  set names {}
  set net [$block findNet trunk_root_net]
  lassign $::trunk_root_xy xr yr
  for { set k 0 } { $k < $pads } { incr k } {
    set name trunk_c${index}_pad$k
    set net [trunk_add_buffer $pad $name [expr { $xr + 1.0 + ($k % 12) * 1.0 }] [expr { $yr + 2.0 + ($index % 8) * 1.0 }] $net]
    lappend names $name
  }
  lassign [trunk_center [$iterm getInst]] xs ys
  set k 0
  foreach {x y} [trunk_path_points $xr $yr $xs $ys] {
    set name trunk_c${index}_b$k
    set net [trunk_add_buffer $buffer $name $x $y $net]
    lappend names $name
    incr k
  }
  $iterm disconnect
  $iterm connect $net
  return $names
}

proc trunk_remove { names } {
  set block [ord::get_db_block]
  foreach name $names {
    set inst [$block findInst $name]
    set net [[$inst findITerm Y] getNet]
    foreach iterm [$inst getITerms] {
      $iterm disconnect
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
  }
}

proc trunk_build { } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set root [$block findNet $::trunk_root_name]
  set ::trunk_boxes [trunk_obstacles]

  # Root buffer beside the clock port, inside the core
  set pin [lindex [[$block findBTerm clk] getBPins] 0]
  set box [$pin getBBox]
  set xr [expr { ([$box xMin] + [$box xMax]) / 2.0 / $dbu }]
  set yr [expr { max(3.0, [$box yMin] / double($dbu) + 3.0) }]
  set ::trunk_root_xy [list $xr $yr]
  set sinks {}
  foreach iterm [$root getITerms] {
    if { [$iterm isInputSignal] } {
      lappend sinks $iterm
    }
  }
  set root_net [odb::dbNet_create $block trunk_root_net]
  $root_net setSigType CLOCK
  set root_buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::trunk_buffer] trunk_root]
  $root_buffer setLocation [expr { int($xr * $dbu) }] [expr { int($yr * $dbu) }]
  $root_buffer setPlacementStatus PLACED
  [$root_buffer findITerm A] connect $root
  [$root_buffer findITerm Y] connect $root_net

  # Each sink: its registers, or its partition's own latency
  set count [llength $sinks]
  for { set i 0 } { $i < $count } { incr i } {
    set iterm [lindex $sinks $i]
    set master [[$iterm getInst] getMaster]
    if { [$master isBlock] } {
      set inner($i) [trunk_block_latency [$master getName]]
    } else {
      set registers($i) [trunk_registers $iterm]
    }
    set pads($i) 0
    set chain($i) [trunk_chain $i $iterm 0]
  }

  # Pads until every sink's mean register arrival is within the tolerance
  # of the latest. A pad's delay is learned from the first round.
  set pad_delay 12.0
  for { set round 0 } { $round < 8 } { incr round } {
    estimate_parasitics -placement
    set latest -1e9
    for { set i 0 } { $i < $count } { incr i } {
      set at [trunk_arrival [lindex $sinks $i]]
      if { [info exists inner($i)] } {
        set mean($i) [expr { $at + $inner($i) }]
      } else {
        set sum 0.0
        foreach reg $registers($i) {
          set sum [expr { $sum + [trunk_arrival $reg] }]
        }
        set mean($i) [expr { $sum / max(1, [llength $registers($i)]) }]
      }
      if { $round > 0 && $pads($i) != $last_pads($i) } {
        set step [expr { ($mean($i) - $last_mean($i)) / ($pads($i) - $last_pads($i)) }]
        if { $step > 2.0 } {
          set pad_delay $step
        }
      }
      set latest [expr { max($latest, $mean($i)) }]
    }
    set worst 0.0
    set changed 0
    for { set i 0 } { $i < $count } { incr i } {
      set last_mean($i) $mean($i)
      set last_pads($i) $pads($i)
      set deficit [expr { $latest - $mean($i) }]
      set worst [expr { max($worst, $deficit) }]
      set add [expr { int(floor($deficit / $pad_delay + 0.5)) }]
      if { $deficit > $::trunk_tolerance && $add > 0 } {
        set pads($i) [expr { $pads($i) + $add }]
        trunk_remove [lsearch -all -inline -glob $chain($i) *_pad*]
        set path [lsearch -all -inline -glob $chain($i) *_b*]
        set first [expr { [llength $path] ? [[$block findInst [lindex $path 0]] findITerm A] : [lindex $sinks $i] }]
        # Rebuild: pads between the root and the first element
        set names {}
        set net $root_net
        lassign $::trunk_root_xy xr yr
        for { set k 0 } { $k < $pads($i) } { incr k } {
          set name trunk_c${i}_pad$k
          set net [trunk_add_buffer [[ord::get_db] findMaster $::trunk_pad] $name \
            [expr { $xr + 1.0 + ($k % 12) * 1.0 }] [expr { $yr + 2.0 + ($i % 8) * 1.0 }] $net]
          lappend names $name
        }
        $first disconnect
        $first connect $net
        set chain($i) [concat $names $path]
        incr changed
      }
    }
    utl::info FLW 976 [format "trunk: round %d, latest mean arrival %.1f ps, worst deficit %.1f ps, %d chains padded, pad %.1f ps" \
      $round $latest $worst $changed $pad_delay]
    if { !$changed } {
      break
    }
  }
  for { set i 0 } { $i < $count } { incr i } {
    set iterm [lindex $sinks $i]
    utl::info FLW 977 [format "trunk: sink %s, %d buffers, %d pads, mean register arrival %.1f ps" \
      [trunk_pin_name $iterm] [llength $chain($i)] $pads($i) $mean($i)]
  }
}
