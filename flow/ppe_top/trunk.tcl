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
#    above the port, along the channel between the south band and the tile
#    row. Chains that arrive early get delay buffers at their start until
#    every sink's mean register arrival matches the latest one. A
#    partition's mean register arrival is its pin arrival plus the mean of
#    its view's minimum and maximum clock tree paths.
#
# Hook scripts are sourced inside a procedure, so shared state is global.

source $::env(PROJECT_ROOT)/flow/ppe_top/plan.tcl

set ::trunk_buffer    BUFx12_ASAP7_75t_L
set ::trunk_pad       BUFx4_ASAP7_75t_L
# A spine of 90 um segments is mostly wire delay and the ladders are all
# cells, so the branches balanced at both corners still spread 79 ps at SS
# and 76 ps at FF. At 60 um they spread 35 and 38 ps, at 45 um 51 and 29 ps
# with 100 ps more insertion (ppe_top-route-2, tree stage trials).
set ::trunk_pitch     60.0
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

# Region of a register at x, y (um). In the tile row the registers stand
# in the margins and the channels, which are told apart by the gaps
# between them (::trunk_columns, the x where each column starts); each
# column is split in two halves. The south band is cut into 80 um bins.
proc trunk_region { x y } {
  lassign $::trunk_row y0 y1
  if { $y >= $y0 } {
    set column 0
    foreach start $::trunk_columns {
      if { $x >= $start } {
        set column [lsearch -exact $::trunk_columns $start]
      }
    }
    set half [expr { $y < ($y0 + $y1) / 2.0 ? 0 : 1 }]
    return "column${column}_$half"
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
  set registers {}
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
    lappend registers $iterm
  }

  # Columns of the tile row: a gap of more than 15 um starts a new one
  set xs {}
  foreach iterm $registers {
    lassign [trunk_center [$iterm getInst]] x y
    if { $y >= [lindex $::trunk_row 0] } {
      lappend xs $x
    }
  }
  set ::trunk_columns {}
  set last -1e9
  foreach x [lsort -real $xs] {
    if { $x - $last > 15.0 } {
      lappend ::trunk_columns $x
    }
    set last $x
  }
  foreach iterm $registers {
    lassign [trunk_center [$iterm getInst]] x y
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

# Place of a sink pin (um): a partition's clock pin lies on its edge
proc trunk_pin_xy { iterm } {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  lassign [$iterm getAvgXY] ok x y
  if { !$ok } {
    return [trunk_center [$iterm getInst]]
  }
  return [list [expr { $x / double($dbu) }] [expr { $y / double($dbu) }]]
}

proc trunk_pin_name { iterm } {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Arrival (ps) at a pin: the latest (slow corner) or the earliest (fast)
proc trunk_arrival { iterm { kind max } } {
  set arrival [get_property [sta::find_pin [trunk_pin_name $iterm]] arrival_${kind}_rise]
  if { ![string is double -strict $arrival] || abs($arrival) > 1e6 } {
    utl::error FLW 973 "trunk: no clock arrival at [trunk_pin_name $iterm]"
  }
  return $arrival
}

# Mean clock latency inside a partition (ps) at a corner (WC or BC): the
# mean of its view's minimum and maximum rising clock tree paths
proc trunk_block_latency { master_name corner } {
  foreach lib $::env(ADDITIONAL_LIBS) {
    if { [string match */${master_name}_*.lib $lib] } {
      regsub {_[A-Z]+\.lib$} $lib _${corner}.lib lib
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

# A buffer that falls into a channel, which a hard blockage covers, is
# fixed on the nearest free site of that channel, since the legalizer would
# only move it out.
proc trunk_add_buffer { master name x y in_net } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set inst [odb::dbInst_create $block $master $name]
  $inst setLocation [expr { int($x * $dbu) }] [expr { int($y * $dbu) }]
  $inst setPlacementStatus PLACED
  foreach key {band 0 2} {
    lassign [dict get $::trunk_channels $key] x0 y0 x1 y1
    if { $x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1 } {
      set moved [sites_place $inst $x $y [dict get $::trunk_channels $key]]
      channel_open $inst
      set ::trunk_fixed [expr { $::trunk_fixed + 1 }]
      set ::trunk_fixed_move [expr { max($::trunk_fixed_move, $moved) }]
      break
    }
  }
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$inst findITerm A] connect $in_net
  [$inst findITerm Y] connect $net
  return $net
}

# Delay ladder of a spine node: a chain of delay buffers beside the node,
# whose k-th net is k buffers later than the node. Branches that need the
# same delay hang on the same step, so they share their clock path up to it.
proc trunk_ladder_net { node step } {
  set block [ord::get_db_block]
  if { ![info exists ::trunk_ladder($node)] } {
    set ::trunk_ladder($node) [list $::trunk_node_net($node)]
  }
  lassign $::trunk_node_xy($node) xn yn
  while { [llength $::trunk_ladder($node)] <= $step } {
    set k [llength $::trunk_ladder($node)]
    set name trunk_n[string map {- m} $node]_pad$k
    set net [trunk_add_buffer [[ord::get_db] findMaster $::trunk_pad] $name \
      [expr { $xn + 1.0 + ($k % 12) * 1.0 }] [expr { $yn - 3.0 + ($k / 12) * 1.0 }] \
      [$block findNet [lindex $::trunk_ladder($node) end]]]
    lappend ::trunk_ladder($node) [$net getName]
  }
  return [$block findNet [lindex $::trunk_ladder($node) $step]]
}

# Arrival (ps) at the output of a ladder step's driver
proc trunk_step_arrival { node step { kind max } } {
  set block [ord::get_db_block]
  trunk_ladder_net $node $step
  set net [$block findNet [lindex $::trunk_ladder($node) $step]]
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return [trunk_arrival $iterm $kind]
    }
  }
  utl::error FLW 980 "trunk: no driver on [$net getName]"
}

# Ladder steps that no branch uses are taken off
proc trunk_ladder_trim { node used } {
  set block [ord::get_db_block]
  while { [llength $::trunk_ladder($node)] - 1 > $used } {
    set k [expr { [llength $::trunk_ladder($node)] - 1 }]
    trunk_remove [list trunk_n[string map {- m} $node]_pad$k]
    set ::trunk_ladder($node) [lrange $::trunk_ladder($node) 0 end-1]
  }
}

# A branch: the buffers of its path from its spine node to the sink, driven
# from the node's ladder. Returns the first pin of the branch.
proc trunk_branch { index iterm node } {
  set block [ord::get_db_block]
  lassign $::trunk_node_xy($node) xn yn
  set net [$block findNet $::trunk_node_net($node)]
  set first $iterm
  lassign [trunk_pin_xy $iterm] xs ys
  set points [trunk_path_points $xn $yn $xs $ys]

  # A partition's clock pin gets its last buffer on the spine right beside
  # it. Driven from 10 to 60 um away, the pin's net held 23 to 26 ps of wire
  # that flat timing counts in both the launch and the capture paths inside
  # the tile, and the derates on it took 3 ps of hold inside the tiles
  # (flat timing of ppe_top-eco-2).
  if { [[[$iterm getInst] getMaster] isBlock] } {
    lassign $::trunk_row row_y0
    set spine [expr { $row_y0 - 5.5 }]
    while { [llength $points] } {
      lassign [lrange $points end-1 end] x y
      if { abs($x - $xs) + abs($y - $spine) >= 10.0 } {
        break
      }
      set points [lrange $points 0 end-2]
    }
    lappend points $xs $spine
  }

  set k 0
  foreach {x y} $points {
    set name trunk_s${index}_b$k
    set net [trunk_add_buffer [[ord::get_db] findMaster $::trunk_buffer] $name $x $y $net]
    if { $k == 0 } {
      set first [[$block findInst $name] findITerm A]
    }
    incr k
  }
  $iterm disconnect
  $iterm connect $net
  set ::trunk_branch_buffers($index) $k
  return $first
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

# The trunk: a root buffer above the clock port in the channel below the
# tile row, and a spine along that channel to the west and to the east,
# with a buffer at every pitch (the nodes). Each sink branches off
# the node nearest its x, so sinks that lie close together share most of
# their clock path, which keeps the derates' uncommon part short.
proc trunk_build { } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set root [$block findNet $::trunk_root_name]
  set ::trunk_boxes [trunk_obstacles]
  set ::trunk_channels [plan_channels]
  set ::trunk_fixed 0
  set ::trunk_fixed_move 0.0
  sites_collect [dict values $::trunk_channels]
  set buffer [[ord::get_db] findMaster $::trunk_buffer]
  set ::trunk_core_x1 [expr { [[$block getCoreArea] xMax] / double($dbu) }]

  set pin [lindex [[$block findBTerm clk] getBPins] 0]
  set box [$pin getBBox]
  set xr [expr { ([$box xMin] + [$box xMax]) / 2.0 / $dbu }]

  # The tree builder's wire repair may have buffered the root net: those
  # buffers are taken out, since the trunk replaces them.
  set removed 0
  set again 1
  while { $again } {
    set again 0
    foreach iterm [$root getITerms] {
      set inst [$iterm getInst]
      if { ![$iterm isInputSignal] || [string match trunk_* [$inst getName]] \
        || ![regexp {^(BUF|CLKBUF)} [[$inst getMaster] getName]] } {
        continue
      }
      set out [[$inst findITerm Y] getNet]
      set loads {}
      foreach load [$out getITerms] {
        if { [$load isInputSignal] } {
          lappend loads $load
        }
      }
      foreach other [$inst getITerms] {
        $other disconnect
      }
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $out
      foreach load $loads {
        $load connect $root
      }
      incr removed
      set again 1
      break
    }
  }
  utl::info FLW 978 "trunk: $removed buffers taken off the root net"

  set sinks {}
  set xmin $xr
  set xmax $xr
  foreach iterm [$root getITerms] {
    if { [$iterm isInputSignal] } {
      lappend sinks $iterm
      lassign [trunk_pin_xy $iterm] x y
      set xmin [expr { min($xmin, $x) }]
      set xmax [expr { max($xmax, $x) }]
    }
  }

  # Root and spine
  # The clock port stands under the middle of the core (pins.tcl), and the
  # root buffer in the band right above it is the spine's middle node, so
  # both ends of the spine lie five nodes from the root. The port's net
  # runs straight up over the solver on M7, where no bus crosses, and the
  # trunk has no stub in the band.
  lassign $::trunk_row row_y0
  set spine [expr { $row_y0 - 5.5 }]
  set xm $xr
  set net [trunk_add_buffer $buffer trunk_root $xm $spine $root]
  set ::trunk_node_xy(0) [list $xm $spine]
  set ::trunk_node_net(0) [$net getName]
  set nodes [list 0]
  foreach {side sign limit} [list west -1 $xmin east 1 $xmax] {
    set net [$block findNet $::trunk_node_net(0)]
    for { set k 1 } { 1 } { incr k } {
      set x [expr { $xm + $sign * $k * $::trunk_pitch }]
      if { $sign * ($x - $limit) > $::trunk_pitch / 2.0 || $x < 2.0 || $x > $::trunk_core_x1 - 2.0 } {
        break
      }
      set node [expr { $sign * $k }]
      set net [trunk_add_buffer $buffer trunk_${side}$k $x $spine $net]
      set ::trunk_node_xy($node) [list $x $spine]
      set ::trunk_node_net($node) [$net getName]
      lappend nodes $node
    }
  }

  # Each sink: its node, its registers or its partition's own latency
  set count [llength $sinks]
  for { set i 0 } { $i < $count } { incr i } {
    set iterm [lindex $sinks $i]
    lassign [trunk_pin_xy $iterm] xs ys
    set best 0
    foreach node $nodes {
      if { abs([lindex $::trunk_node_xy($node) 0] - $xs) < abs([lindex $::trunk_node_xy($best) 0] - $xs) } {
        set best $node
      }
    }
    set master [[$iterm getInst] getMaster]

    # A partition's tree is 40 to 60 ps deeper than a region tap's, so at
    # either end of the spine, where the top's own sinks take no ladder
    # step, u_tile0 and u_tile3 came 39 and 28 ps after the target at SS
    # and 44 and 35 ps at FF. A partition more than one node from the root
    # branches off one node nearer the root than its nearest. Moved as
    # well, u_tile1 and u_tile2 crowded the root node, and the top's own
    # sinks there came up to 47 ps late (ppe_top-busplan-2).
    if { [$master isBlock] && abs($best) > 1 } {
      set best [expr { $best > 0 ? $best - 1 : $best + 1 }]
    }
    set sink_node($i) $best
    if { [$master isBlock] } {
      set inner($i,max) [trunk_block_latency [$master getName] WC]
      set inner($i,min) [trunk_block_latency [$master getName] BC]
    } else {
      set registers($i) [trunk_registers $iterm]
    }
    set pads($i) 0
    set step($i) 20.0
    set first($i) [trunk_branch $i $iterm $best]
  }

  # Delay: each sink hangs on the step of its node's ladder that brings its
  # mean register arrival nearest to the target at both corners: the step
  # with the smallest of the larger of the two errors. The ladders' delay is
  # in cells and the spine's largely in wire, so a sink balanced at the slow
  # corner alone came out 51 ps late at the fast one. The target at each
  # corner is the latest arrival of any of the top's own register sinks on
  # its node's own net; the partitions, whose latency is in their views,
  # take the step nearest to it and set no target. Set by the partitions
  # as well, the target rose by 39 ps at SS and 44 ps at FF, and the top's
  # own sinks spread from 582 to 662 ps at SS (ppe_top-busplan-2), since a
  # view's clock tree scales differently between the corners from the
  # top's, and no ladder step meets both corners. A round
  # measures the arrival at every ladder step and each branch's delay below
  # its step, then moves the branches; rounds repeat while loads shift.
  set best_worst 1e9
  for { set round 0 } { $round < 10 } { incr round } {
    array set round_pads [array get pads]
    estimate_parasitics -placement
    # The target is taken in the first two rounds and then held, since a
    # branch that moves changes the load, and so the arrival, of the steps
    # that the others hang on: recomputed every round it swung between
    # 545 and 588 ps at the slow corner.
    set measure_target [expr { $round <= 1 }]
    if { $measure_target } {
      foreach kind {max min} {
        set target($kind) -1e9
      }
    }
    for { set i 0 } { $i < $count } { incr i } {
      set node $sink_node($i)
      foreach kind {max min} {
        set at [trunk_arrival [lindex $sinks $i] $kind]
        if { [info exists inner($i,$kind)] } {
          set mean($i,$kind) [expr { $at + $inner($i,$kind) }]
        } else {
          set sum 0.0
          foreach reg $registers($i) {
            set sum [expr { $sum + [trunk_arrival $reg $kind] }]
          }
          set mean($i,$kind) [expr { $sum / max(1, [llength $registers($i)]) }]
        }
        set below($i,$kind) [expr { $mean($i,$kind) - [trunk_step_arrival $node $pads($i) $kind] }]
        if { $measure_target && ![info exists inner($i,$kind)] } {
          set target($kind) [expr { max($target($kind), [trunk_step_arrival $node 0 $kind] + $below($i,$kind)) }]
        }
      }
    }
    # Ladders long enough for every sink, at 10 ps a step at least
    foreach node $nodes {
      set need 0
      for { set i 0 } { $i < $count } { incr i } {
        if { $sink_node($i) == $node } {
          set gap [expr { $target(max) - [trunk_step_arrival $node 0] - $below($i,max) }]
          set need [expr { max($need, int(ceil($gap / 10.0)) + 1) }]
        }
      }
      if { $need > 0 } {
        trunk_ladder_net $node $need
      }
    }
    estimate_parasitics -placement
    set worst 0.0
    set changed 0
    for { set i 0 } { $i < $count } { incr i } {
      set node $sink_node($i)
      set best $pads($i)
      set best_error 1e9
      for { set k 0 } { $k < [llength $::trunk_ladder($node)] } { incr k } {
        set error 0.0
        foreach kind {max min} {
          set error [expr { max($error, abs([trunk_step_arrival $node $k $kind] + $below($i,$kind) - $target($kind))) }]
        }
        if { $error < $best_error } {
          set best_error $error
          set best $k
        }
      }
      foreach kind {max min} {
        set worst [expr { max($worst, abs($mean($i,$kind) - $target($kind))) }]
      }
      set mean($i) $mean($i,max)
      if { $best != $pads($i) } {
        set pads($i) $best
        $first($i) disconnect
        $first($i) connect [trunk_ladder_net $node $best]
        incr changed
      }
    }
    utl::info FLW 976 [format "trunk: round %d, target mean arrival %.1f ps slow, %.1f ps fast, worst error before it %.1f ps, %d branches moved" \
      $round $target(max) $target(min) $worst $changed]
    if { $worst < $best_worst } {
      set best_worst $worst
      array set best_pads [array get round_pads]
      array set best_mean [array get mean]
    }
    if { !$changed } {
      break
    }
  }

  # A few branches can swing between two steps from round to round, since
  # each move shifts the load of the others' steps: the last round then
  # left a state with 92 ps of error, against 43 ps in the round before
  # (ppe_top-busplan-3). The branches go back to the round with the
  # smallest error.
  if { $changed } {
    for { set i 0 } { $i < $count } { incr i } {
      if { $pads($i) != $best_pads($i) } {
        set pads($i) $best_pads($i)
        $first($i) disconnect
        $first($i) connect [trunk_ladder_net $sink_node($i) $pads($i)]
      }
    }
    array set mean [array get best_mean]
    utl::info FLW 965 [format "trunk: branches set back to the round with %.1f ps of worst error" $best_worst]
  }
  set total 0
  foreach node $nodes {
    set used 0
    for { set i 0 } { $i < $count } { incr i } {
      if { $sink_node($i) == $node } {
        set used [expr { max($used, $pads($i)) }]
      }
    }
    if { [info exists ::trunk_ladder($node)] } {
      trunk_ladder_trim $node $used
      incr total [expr { [llength $::trunk_ladder($node)] - 1 }]
    }
  }
  for { set i 0 } { $i < $count } { incr i } {
    set iterm [lindex $sinks $i]
    incr total $::trunk_branch_buffers($i)
    utl::info FLW 977 [format "trunk: sink %s, node %d, ladder step %d, %d path buffers, mean register arrival %.1f ps slow, %.1f ps fast" \
      [trunk_pin_name $iterm] $sink_node($i) $pads($i) $::trunk_branch_buffers($i) $mean($i,max) $mean($i,min)]
  }
  utl::info FLW 979 "trunk: [llength $nodes] spine nodes, $total delay and branch buffers"
  utl::info FLW 984 [format "trunk: %d buffers fixed on channel sites, at most %.2f um from their place" \
    $::trunk_fixed $::trunk_fixed_move]
}
