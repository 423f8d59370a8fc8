# ===========================================================================
# scan_stitch.tcl  Stitch scan chains by location
# ===========================================================================

# A chain is free when its scan_in bit drives nothing and its scan_out bit is
# tied low, as the RTL leaves them. Chains of a partition at the top are
# driven by the partition and are left alone.

set block [ord::get_db_block]
set db    [ord::get_db]
set chain_limit 350

proc stitch_driver { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return "NULL"
}

proc stitch_is_buffer { inst } {
  return [regexp {^BUFx} [[$inst getMaster] getName]]
}

proc stitch_load_count { net } {
  set count [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      incr count
    }
  }
  return $count
}

# Walks back from a scan_out port through port buffers to a tie cell that
# drives nothing else.
proc stitch_tie_of { net } {
  while { $net != "NULL" } {
    if { [stitch_load_count $net] != 1 } {
      return "NULL"
    }
    set driver [stitch_driver $net]
    if { $driver == "NULL" } {
      return "NULL"
    }
    set inst [$driver getInst]
    if { [regexp {^TIELO} [[$inst getMaster] getName]] } {
      return $driver
    }
    if { ![stitch_is_buffer $inst] } {
      return "NULL"
    }
    set net [[$inst findITerm A] getNet]
  }
  return "NULL"
}

# Walks forward from a scan_in port through port buffers to an unloaded net.
proc stitch_head_of { net } {
  while { $net != "NULL" } {
    set loads {}
    foreach iterm [$net getITerms] {
      if { [$iterm isInputSignal] } {
        lappend loads $iterm
      }
    }
    if { [llength $loads] == 0 } {
      return $net
    }
    if { [llength $loads] > 1 || ![stitch_is_buffer [[lindex $loads 0] getInst]] } {
      return "NULL"
    }
    set net [[[lindex $loads 0] getInst] findITerm Y]
    set net [$net getNet]
  }
  return "NULL"
}

proc stitch_net_of { iterm name } {
  set net [$iterm getNet]
  if { $net == "NULL" } {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $iterm connect $net
  }
  return $net
}

# Clock root of a flop, traced back through clock gates and buffers.
proc stitch_clock_root { inst } {
  set net [[$inst findITerm CLK] getNet]
  while { $net != "NULL" } {
    if { [llength [$net getBTerms]] > 0 } {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver [stitch_driver $net]
    if { $driver == "NULL" } {
      return "undriven"
    }
    set driver_inst [$driver getInst]
    set master_name [[$driver_inst getMaster] getName]
    if { [regexp {^ICG} $master_name] } {
      set net [[$driver_inst findITerm CLK] getNet]
    } elseif { [regexp {^(BUF|INV)} $master_name] } {
      set net [[$driver_inst findITerm A] getNet]
    } else {
      return [$driver_inst getName]
    }
  }
  return "undriven"
}

# A flop that captures an input port directly must not end a chain.
proc stitch_takes_port { inst } {
  set net [[$inst findITerm D] getNet]
  while { $net != "NULL" } {
    if { [llength [$net getBTerms]] > 0 } {
      return 1
    }
    set driver [stitch_driver $net]
    if { $driver == "NULL" || ![stitch_is_buffer [$driver getInst]] } {
      return 0
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return 0
}

proc stitch_center { inst } {
  set box [$inst getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] \
               [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

# ---------------------------------------------------------------------------
# Free chains
# ---------------------------------------------------------------------------
set chains {}
foreach bterm [$block getBTerms] {
  if { ![regexp {^scan_in\[([0-9]+)\]$} [$bterm getName] -> index] } {
    continue
  }
  set out_bterm [$block findBTerm "scan_out\[$index\]"]
  if { $out_bterm == "NULL" } {
    continue
  }
  set head [stitch_head_of [$bterm getNet]]
  set tie  [stitch_tie_of [$out_bterm getNet]]
  if { $head == "NULL" || $tie == "NULL" } {
    continue
  }
  set pin_x [lindex [$bterm getFirstPinLocation] 1]
  lappend chains [list $index $pin_x $head $tie]
}
set chains [lsort -real -index 1 $chains]
set chain_count [llength $chains]
if { $chain_count == 0 } {
  utl::error FLW 911 "scan_stitch: no free scan_in/scan_out pair"
}

# ---------------------------------------------------------------------------
# Flops by clock root
# ---------------------------------------------------------------------------
set roots [dict create]
foreach inst [$block getInsts] {
  if { [regexp {^SDFH} [[$inst getMaster] getName]] } {
    dict lappend roots [stitch_clock_root $inst] $inst
  }
}
set flop_count 0
dict for {root flops} $roots {
  incr flop_count [llength $flops]
}
if { [dict size $roots] > $chain_count } {
  utl::error FLW 912 "scan_stitch: [dict size $roots] clock roots for $chain_count chains"
}

# Each clock root gets its own chains, so no chain mixes clocks and no lockup
# latch is needed. Clock gates count as their source clock.
set groups {}
set chains_left $chain_count
set roots_left  [dict size $roots]
set flops_left  $flop_count
dict for {root flops} $roots {
  set share [expr { max(1, round(double($chains_left) * [llength $flops] / $flops_left)) }]
  set share [expr { min($share, $chains_left - $roots_left + 1) }]
  incr chains_left -$share
  incr roots_left -1
  incr flops_left -[llength $flops]

  set placed {}
  foreach inst $flops {
    lappend placed [concat [list $inst] [stitch_center $inst]]
  }
  set placed [lsort -integer -index 1 $placed]
  set per_chain [expr { int(ceil(double([llength $placed]) / $share)) }]
  for { set k 0 } { $k < $share } { incr k } {
    lappend groups [lrange $placed [expr { $k * $per_chain }] [expr { ($k + 1) * $per_chain - 1 }]]
  }
}

# ---------------------------------------------------------------------------
# Order and stitch
# ---------------------------------------------------------------------------
# A chain climbs the west half of its stripe and returns down the east half,
# so it starts and ends near the edge that holds the scan pins.
set report [open $::env(REPORTS_DIR)/scan_chains.txt w]
set longest 0
foreach chain $chains group $groups {
  lassign $chain index pin_x head tie
  set middle [expr { [llength $group] / 2 }]
  set west   [lsort -integer -index 2 [lrange $group 0 [expr { $middle - 1 }]]]
  set east   [lsort -integer -decreasing -index 2 [lrange $group $middle end]]
  set order  {}
  foreach entry [concat $west $east] {
    lappend order [lindex $entry 0]
  }

  if { [llength $order] > 1 && [stitch_takes_port [lindex $order end]] } {
    set order [lreplace $order end-1 end [lindex $order end] [lindex $order end-1]]
  }

  set net $head
  foreach inst $order {
    [$inst findITerm SI] connect $net
    set net [stitch_net_of [$inst findITerm QN] "[$inst getName]__scan_q"]
  }

  set tie_net  [$tie getNet]
  set tie_inst [$tie getInst]
  $tie disconnect
  set buffer [odb::dbInst_create $block [$db findMaster BUFx2_ASAP7_75t_L] "scan_out_buffer_$index"]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $tie_net
  set last [lindex $order end]
  $buffer setLocation [[$last getBBox] xMin] [[$last getBBox] yMin]
  $buffer setPlacementStatus PLACED
  set tie_used 0
  foreach iterm [$tie_inst getITerms] {
    if { [$iterm getSigType] ni {POWER GROUND} && [$iterm getNet] != "NULL" } {
      set tie_used 1
    }
  }
  if { !$tie_used } {
    odb::dbInst_destroy $tie_inst
  }

  set longest [expr { max($longest, [llength $order]) }]
  puts $report "chain $index length [llength $order]"
  foreach inst $order {
    puts $report "  [$inst getName]"
  }
}
close $report

# A chain over the limit is stitched all the same and left to the placement
# check, so the level can still be placed and judged.
utl::info FLW 913 "scan_stitch: $flop_count flops on $chain_count chains, longest $longest"
if { $longest > $chain_limit } {
  utl::warn FLW 914 "scan_stitch: a chain of $longest flops exceeds $chain_limit"
}

# Buffers from timing-driven placement and the chain buffers above join the
# supply nets only through the stored global connections.
global_connect
