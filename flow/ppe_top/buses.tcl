# ===========================================================================
# buses.tcl  Top level repeater banks of the planned buses
# ===========================================================================

source $::env(PROJECT_ROOT)/flow/ppe_top/plan.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set channels [plan_channels]
set bank_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
set row_h 0.27

# A buffer that takes the loads off a net and drives them from a net of its
# own. The buffer and both nets are listed to be kept out of every repair
# (::bank_keep), which is set once every bank stands, because odb refuses a
# new connection to a net that is kept.
set ::bank_keep {}
proc bank_insert { name master net loads } {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block $master $name]
  set out [odb::dbNet_create $block ${name}_net]
  [$inst findITerm A] connect $net
  [$inst findITerm Y] connect $out
  foreach load $loads {
    $load disconnect
    $load connect $out
  }
  lappend ::bank_keep $inst $net $out
  return $inst
}

proc bank_driver { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  utl::error FLW 986 "buses: net [$net getName] has no driver"
}

# Y (um) of the port that a tap stage flop captures (west) or drives (east)
proc bank_tap_port_y { flop side } {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  if { $side eq "in" } {
    set net [[$flop findITerm D] getNet]
  } else {
    set net [[$flop findITerm QN] getNet]
    foreach iterm [$net getITerms] {
      if { [$iterm isInputSignal] } {
        set net [[[$iterm getInst] findITerm Y] getNet]
        break
      }
    }
  }
  set bterms [$net getBTerms]
  if { [llength $bterms] != 1 } {
    utl::error FLW 987 "buses: [$flop getName] reaches no tap port"
  }
  return [expr { double([lindex [[lindex $bterms 0] getFirstPinLocation] 2]) / $dbu }]
}

proc bank_flops { stage } {
  set flops {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [string match "$stage/*" [$inst getName]] && [$inst findITerm QN] != "NULL" } {
      lappend flops $inst
    }
  }
  return $flops
}

proc bank_center { box } {
  lassign $box x0 y0 x1 y1
  return [expr { ($x0 + $x1) / 2.0 }]
}

# The flop of a tap stage that drives a net through the stage's inverter
proc bank_stage_flop { net } {
  set inverter [[bank_driver $net] getInst]
  return [[bank_driver [[$inverter findITerm A] getNet]] getInst]
}

# Free sites in the channels and above the gap between the block buffers
set buffer0 [[lindex [macros_matching fakeram7_64x256 *block_buffer0*] 0] getBBox]
set buffer1 [[lindex [macros_matching fakeram7_64x256 *block_buffer1*] 0] getBBox]
set band [dict get $channels band]
set launch_box [list [expr { [$buffer0 xMax] / double($dbu) + 1.5 }] \
  [expr { [$buffer0 yMax] / double($dbu) + 1.5 }] \
  [expr { [$buffer1 xMin] / double($dbu) - 1.5 }] [expr { [lindex $band 1] - 1.5 }]]
proc fence_box { name } {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set box [lindex [[[[ord::get_db_block] findGroup $name] getRegion] getBoundaries] 0]
  return [list [expr { [$box xMin] / double($dbu) }] [expr { [$box yMin] / double($dbu) }] \
    [expr { [$box xMax] / double($dbu) }] [expr { [$box yMax] / double($dbu) }]]
}
set tap_fences [list [fence_box tap_west] [fence_box tap_middle] [fence_box tap_east]]
sites_collect [concat [dict values $channels] [list $launch_box] $tap_fences]

# ---------------------------------------------------------------------------
# Tap
# ---------------------------------------------------------------------------
# One buffer a bit in the channel between u_tile0 and u_tile1 (west to
# middle stage) and in the channel between u_tile2 and u_tile3 (middle to
# east stage), on the row where the bit's track crosses the channel, so
# that each of the four segments runs straight over one tile on M6. The
# west stage also feeds the block capture in the south-west. That branch
# is split off beside the west stage by a buffer of its own, so that the
# segment over u_tile0 carries no branch.
#
# The stage registers stand on their bit's track too, fixed by script at
# the west edge of their fence with their output inverter east of them.
# Placed by the placer, they spread over their fences, and each segment
# climbed to its register on M7, M5 and M3 beside the tiles: the bank nets
# of the east stage kept slews up to 540 ps at global route, with 65 um
# of M7 on the bank net of bit 138 (ppe_top-route-5 clock tree database,
# global route without reserve on M6 and M7). The bit's track is that of
# its tap_in pin for the west and middle stages and that of its tap_out
# pin for the east stage, which the pins place on the same tracks.
proc tap_stage_place { flop y fence } {
  lassign $fence x0 y0 x1 y1
  set moved [sites_place $flop [expr { $x0 + 0.3 }] [expr { $y - 0.27 / 2 }] $fence]
  set inverter {}
  foreach iterm [[[$flop findITerm QN] getNet] getITerms] {
    if { [$iterm isInputSignal] } {
      set inverter [$iterm getInst]
    }
  }
  if { $inverter eq "" } {
    utl::error FLW 948 "buses: [$flop getName] drives no inverter"
  }
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set box [$flop getBBox]
  sites_place $inverter [expr { [$box xMax] / double($dbu) + 0.2 }] \
    [expr { [$box yMin] / double($dbu) }] $fence
  foreach inst [list $flop $inverter] {
    tap_track_keep $inst
  }
  return $moved
}

# The global placer stops on a fence without a movable cell (GPL-0304,
# steplength nan, for the middle and east tap fences), so the stage cells
# stay movable until it is done: each keeps its site in properties, and
# channels.tcl puts it back there, fixed, before repair and legalization.
proc tap_track_keep { inst } {
  set box [$inst getBBox]
  odb::dbIntProperty_create $inst track_x [$box xMin]
  odb::dbIntProperty_create $inst track_y [$box yMin]
  odb::dbStringProperty_create $inst track_orient [$inst getOrient]
  $inst setPlacementStatus PLACED
}

set stage_moved 0.0
foreach stage {u_tap_west_stage u_tap_middle_stage u_tap_east_stage} \
  fence $tap_fences side {in in out} {
  foreach flop [bank_flops $stage] {
    if { $stage eq "u_tap_middle_stage" } {
      set y [bank_tap_port_y [bank_stage_flop [[$flop findITerm D] getNet]] in]
    } else {
      set y [bank_tap_port_y $flop $side]
    }
    set stage_moved [expr { max($stage_moved, [tap_stage_place $flop $y $fence]) }]
  }
}
utl::info FLW 949 [format "buses: tap stage registers on their tracks, largest distance %.2f um" \
  $stage_moved]

set west_group [$block findGroup tap_west]
set west_fence [lindex [[$west_group getRegion] getBoundaries] 0]
set west_x [expr { ([$west_fence xMin] + [$west_fence xMax]) / 2.0 / $dbu }]
set moved 0.0
set index 0
foreach flop [bank_flops u_tap_middle_stage] {
  set net [[$flop findITerm D] getNet]
  set y [bank_tap_port_y [bank_stage_flop $net] in]
  set bank [bank_insert tap_west_bank_$index $bank_master $net [list [$flop findITerm D]]]
  set moved [expr { max($moved, [sites_place $bank [bank_center [dict get $channels 0]] \
    [expr { $y - $row_h / 2 }] [dict get $channels 0]]) }]

  set branch {}
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] && [$iterm getInst] ne $bank } {
      lappend branch $iterm
    }
  }
  if { [llength $branch] > 0 } {
    set split [bank_insert tap_capture_split_$index $bank_master $net $branch]
    set ::bank_keep [lrange $::bank_keep 0 end-1]
    $split setLocation [expr { round($west_x * $dbu) }] [expr { round($y * $dbu) }]
    $split setPlacementStatus PLACED
    $west_group addInst $split
  }
  incr index
}

set west_count $index
set index 0
foreach flop [bank_flops u_tap_east_stage] {
  set net [[$flop findITerm D] getNet]
  set y [bank_tap_port_y $flop out]
  set bank [bank_insert tap_east_bank_$index $bank_master $net [list [$flop findITerm D]]]
  set moved [expr { max($moved, [sites_place $bank [bank_center [dict get $channels 2]] \
    [expr { $y - $row_h / 2 }] [dict get $channels 2]]) }]
  incr index
}
utl::info FLW 988 [format "buses: %d and %d tap bank buffers, largest distance to the track %.2f um" \
  $west_count $index $moved]

# ---------------------------------------------------------------------------
# Block bus
# ---------------------------------------------------------------------------
# The replay drives every bit into a launch bank above the gap between the
# block buffers, inside the replay's own fence, which the launch bank joins. From there the bit runs east in the south band, under the
# blk_ pins of each tile, with a bank in the band under each channel of
# the tile row: the launch bank feeds u_tile0 and the first bank, which
# feeds u_tile1 and the second, and so on to u_tile3. Each segment is at
# most one tile and a channel long (150 um).
set tiles [macros_matching ppe_tile u_tile*]
set bits {}
foreach iterm [[lindex $tiles 0] getITerms] {
  set name [[$iterm getMTerm] getName]
  if { [string match blk_* $name] } {
    lassign [$iterm getAvgXY] ok x y
    lappend bits [list $name $x]
  }
}
set bits [lsort -integer -index 1 $bits]
set bit_count [llength $bits]
set pitch 1.0
set replay_group [$block findGroup replay]

# Desired place of bit i in a bank of whole columns centred in the box,
# from its lowest row up
proc bank_slot { i box count pitch } {
  lassign $box x0 y0 x1 y1
  set rows [expr { int(($y1 - $y0 - 3.0) / 0.27) }]
  set columns [expr { int(ceil(double($count) / $rows)) }]
  set column [expr { $i / $rows }]
  set row [expr { $i % $rows }]
  return [list [expr { ($x0 + $x1) / 2.0 + ($column - ($columns - 1) / 2.0) * $pitch }] \
    [expr { $y0 + 1.5 + $row * 0.27 }]]
}

set moved 0.0
set index 0
foreach entry $bits {
  set pin [lindex $entry 0]
  set loads {}
  foreach tile $tiles {
    lappend loads [$tile findITerm $pin]
  }
  set net [[lindex $loads 0] getNet]
  for { set stage 0 } { $stage < 4 } { incr stage } {
    set bank [bank_insert blk_bank${stage}_$index $bank_master $net [lrange $loads $stage end]]
    if { $stage == 0 } {
      set area $launch_box
      set slot [bank_slot $index $launch_box $bit_count $pitch]
    } else {
      set area $band
      set channel [dict get $channels [expr { $stage - 1 }]]
      set slot [bank_slot $index [list [lindex $channel 0] [lindex $band 1] [lindex $channel 2] \
        [lindex $band 3]] $bit_count $pitch]
    }
    set moved [expr { max($moved, [sites_place $bank {*}$slot $area]) }]
    if { $stage == 0 } {
      $replay_group addInst $bank
    }
    set net [[$bank findITerm Y] getNet]
  }
  incr index
}
utl::info FLW 989 [format "buses: %d block bus bits in 4 banks, largest distance to the slot %.2f um" \
  $bit_count $moved]


# ---------------------------------------------------------------------------
# Column broadcast
# ---------------------------------------------------------------------------
# The hub drives every bit into a launch bank in the band above the hub,
# which feeds u_tile1 and two banks: one west of it for u_tile0, and one
# east between the solver's col_in pins and u_tile2's, which feeds both of
# those and a last bank for u_tile3. No segment is longer than 150 um.
set hub_group [$block findGroup hub]
set hub_box [lindex [[$hub_group getRegion] getBoundaries] 0]
set hub_x [expr { ([$hub_box xMin] + [$hub_box xMax]) / 2.0 / $dbu }]
set solver [lindex [macros_matching ppe_solver u_solver] 0]
set bits {}
foreach iterm [[lindex $tiles 0] getITerms] {
  set name [[$iterm getMTerm] getName]
  if { [string match col_in_* $name] } {
    lassign [$iterm getAvgXY] ok x y
    lappend bits [list $name $x]
  }
}
set bits [lsort -integer -index 1 $bits]
set bit_count [llength $bits]

# Bank centres: above the hub, over u_tile0's col_in pins, between the
# solver's and u_tile2's, and short of u_tile3's
proc col_pin_x { inst pin } {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  lassign [[$inst findITerm $pin] getAvgXY] ok x y
  return [expr { double($x) / $dbu }]
}
set first [lindex $bits 0 0]
set last [lindex $bits end 0]
set centres [list $hub_x \
  [expr { [col_pin_x [lindex $tiles 0] $last] + 40.0 }] \
  [expr { ([col_pin_x $solver $last] + [col_pin_x [lindex $tiles 2] $first]) / 2.0 }] \
  [expr { [col_pin_x [lindex $tiles 3] $first] - 40.0 }]]
set moved 0.0
set index 0
foreach entry $bits {
  set pin [lindex $entry 0]
  set tile_loads {}
  foreach tile $tiles {
    lappend tile_loads [$tile findITerm $pin]
  }
  lassign $tile_loads load0 load1 load2 load3
  set net [$load0 getNet]
  set solver_load [$solver findITerm $pin]
  set launch [bank_insert col_bank0_$index $bank_master $net [concat $tile_loads [list $solver_load]]]
  set launch_net [[$launch findITerm Y] getNet]
  set west [bank_insert col_bank1_$index $bank_master $launch_net [list $load0]]
  set east [bank_insert col_bank2_$index $bank_master $launch_net [list $solver_load $load2 $load3]]
  set far [bank_insert col_bank3_$index $bank_master [[$east findITerm Y] getNet] [list $load3]]
  foreach bank [list $launch $west $east $far] centre $centres {
    set slot [bank_slot $index [list [expr { $centre - 2.0 }] [lindex $band 1] [expr { $centre + 2.0 }] \
      [lindex $band 3]] $bit_count $pitch]
    set moved [expr { max($moved, [sites_place $bank {*}$slot $band]) }]
  }
  incr index
}
utl::info FLW 983 [format "buses: %d column broadcast bits in 4 banks, largest distance to the slot %.2f um" \
  $bit_count $moved]

# ---------------------------------------------------------------------------
# Chains along the band
# ---------------------------------------------------------------------------
# Every other crossing bus joins a partition edge to a fence in the south
# band. A chain starts at x0 (um) and serves loads given as pairs of an
# iterm and its x (um). On each side of x0 the farthest load sets the
# number of equal segments, none longer than the reach, and the bank at
# the end of each segment takes over every load beyond it.
set ::bus_reach 150.0
set ::bus_band $band
set ::bus_master $bank_master
proc bus_chain { prefix net x0 loads index count } {
  set band $::bus_band
  set moved 0.0
  foreach side {-1 1} {
    set far 0.0
    foreach load $loads {
      set far [expr { max($far, $side * ([lindex $load 1] - $x0)) }]
    }
    set segments [expr { int(ceil($far / $::bus_reach)) }]
    set step [expr { $far / max(1, $segments) }]
    set in $net
    for { set k 1 } { $k < $segments } { incr k } {
      set beyond {}
      foreach load $loads {
        if { $side * ([lindex $load 1] - $x0) > $k * $step } {
          lappend beyond [lindex $load 0]
        }
      }
      set name ${prefix}[expr { $side < 0 ? "w" : "e" }]${k}_$index
      set bank [bank_insert $name $::bus_master $in $beyond]
      set x [expr { $x0 + $side * $k * $step }]
      set slot [bank_slot $index [list [expr { $x - 2.0 }] [lindex $band 1] [expr { $x + 2.0 }] \
        [lindex $band 3]] $count 1.0]
      set moved [expr { max($moved, [sites_place $bank {*}$slot $band]) }]
      set in [[$bank findITerm Y] getNet]
    }
  }
  return $moved
}

# A broadcast from a fence: a launch bank in the band at x0 takes the
# partition loads, and chains run from it both ways. The net into the
# launch bank keeps its loads in the fence, so it and the bank's input stay
# open to repair: kept, reset_n stopped the placement's repair (ODB-0373,
# RSZ-3006). The bank itself stays, since its output net is kept.
proc bus_launch { prefix net x0 loads index count } {
  set band $::bus_band
  set iterms {}
  foreach load $loads {
    lappend iterms [lindex $load 0]
  }
  set bank [bank_insert ${prefix}0_$index $::bus_master $net $iterms]
  set ::bank_keep [lreplace $::bank_keep end-2 end-1]
  set slot [bank_slot $index [list [expr { $x0 - 2.0 }] [lindex $band 1] [expr { $x0 + 2.0 }] \
    [lindex $band 3]] $count 1.0]
  set moved [sites_place $bank {*}$slot $band]
  return [expr { max($moved, [bus_chain $prefix [[$bank findITerm Y] getNet] $x0 $loads $index $count]) }]
}

# X range (um) of a fence
proc bus_fence_span { name } {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set box [lindex [[[[ord::get_db_block] findGroup $name] getRegion] getBoundaries] 0]
  return [list [expr { [$box xMin] / double($dbu) }] [expr { [$box xMax] / double($dbu) }]]
}

# Nearest x (um) of a fence to a partition pin, 5 um inside its edge
proc bus_fence_x { name x } {
  lassign [bus_fence_span $name] x0 x1
  return [expr { min(max($x, $x0 + 5.0), $x1 - 5.0) }]
}

# Partition pins of a bus on one partition, as iterm and x (um)
proc bus_pins { inst pattern } {
  set pins {}
  foreach iterm [$inst getITerms] {
    if { [string match $pattern [[$iterm getMTerm] getName]] && [$iterm getNet] != "NULL" } {
      lappend pins [list $iterm [col_pin_x $inst [[$iterm getMTerm] getName]]]
    }
  }
  return [lsort -real -index 1 $pins]
}

# A partition output into a fence: the chain runs from the pin to the
# fence's nearest point and carries every load of the net.
proc bus_converge { prefix iterm x fence index count } {
  set net [$iterm getNet]
  set loads {}
  foreach load [$net getITerms] {
    if { [$load isInputSignal] } {
      lappend loads [list $load [bus_fence_x $fence $x]]
    }
  }
  return [bus_chain $prefix $net $x $loads $index $count]
}

# A broadcast from a fence to partition pins: the launch bank stands over
# the fence, as near the middle of the loads as the fence allows.
proc bus_broadcast { prefix net fence index count } {
  set loads {}
  set low 1e9
  set high -1e9
  foreach load [$net getITerms] {
    if { [$load isInputSignal] && [[[$load getInst] getMaster] isBlock] } {
      set x [col_pin_x [$load getInst] [[$load getMTerm] getName]]
      lappend loads [list $load $x]
      set low [expr { min($low, $x) }]
      set high [expr { max($high, $x) }]
    }
  }
  lassign [bus_fence_span $fence] x0 x1
  set launch [expr { min(max(($low + $high) / 2.0, $x0 + 2.0), $x1 - 2.0) }]
  return [bus_launch $prefix $net $launch $loads $index $count]
}

set partitions [concat $tiles [list $solver]]

# ---------------------------------------------------------------------------
# Column buses into the hub
# ---------------------------------------------------------------------------
# Each tile's col_out bits run from its pins along the band into the hub,
# west of the solver. Only u_tile2 and u_tile3 lie more than a segment
# away.
set moved 0.0
set count 0
foreach tile $tiles {
  set pins [bus_pins $tile col_out_*]
  set index 0
  foreach pin $pins {
    lassign $pin iterm x
    set moved [expr { max($moved, [bus_converge col_[$tile getName]_bank $iterm $x hub $index [llength $pins]]) }]
    incr index
  }
  incr count $index
}
utl::info FLW 952 [format "buses: %d column bits into the hub, largest distance to the slot %.2f um" \
  $count $moved]

# ---------------------------------------------------------------------------
# Registers
# ---------------------------------------------------------------------------
# The ring stop drives reg_wr, reg_rd, reg_addr and reg_wdata to every
# partition. The read data comes back through a top-level OR of the five
# partitions (reg_rdata_any). Its gates join the ring stop's fence, so
# that each read data bit runs along the band from its partition into the
# fence and meets the others there.
set ring_group [$block findGroup ring_stop]
set front {}
foreach part $partitions {
  foreach iterm [$part getITerms] {
    if { [string match reg_r* [[$iterm getMTerm] getName]] && [$iterm isOutputSignal] } {
      lappend front [$iterm getNet]
    }
  }
}
set joined 0
while { [llength $front] > 0 } {
  set next {}
  foreach net $front {
    foreach load [$net getITerms] {
      set inst [$load getInst]
      if { ![$load isInputSignal] || [string first / [$inst getName]] >= 0 \
        || [[$inst getMaster] isBlock] || [$inst getGroup] != "NULL" } {
        continue
      }
      $ring_group addInst $inst
      incr joined
      foreach out [$inst getITerms] {
        if { [$out isOutputSignal] && [$out getNet] != "NULL" } {
          lappend next [$out getNet]
        }
      }
    }
  }
  set front $next
}

set moved 0.0
set count 0
set sample [lindex $tiles 0]
set index 0
foreach pin [bus_pins $sample reg_*] {
  set iterm [lindex $pin 0]
  if { [$iterm isInputSignal] } {
    set moved [expr { max($moved, [bus_broadcast reg_bank [$iterm getNet] ring_stop $index 44]) }]
    incr index
  }
}
set count $index
foreach part $partitions {
  set pins {}
  foreach pin [bus_pins $part reg_r*] {
    if { [[lindex $pin 0] isOutputSignal] } {
      lappend pins $pin
    }
  }
  set index 0
  foreach pin $pins {
    lassign $pin iterm x
    set moved [expr { max($moved, [bus_converge read_[$part getName]_bank $iterm $x ring_stop $index [llength $pins]]) }]
    incr index
  }
  incr count $index
}
utl::info FLW 953 [format "buses: %d register bits, %d read gates in the ring stop fence, largest distance to the slot %.2f um" \
  $count $joined $moved]

# ---------------------------------------------------------------------------
# Local registers
# ---------------------------------------------------------------------------
# The ring stop's request engine reads and writes u_registers, which stands
# in the sequencer fence on the other side of the solver. Every bit that
# crosses gets a bank at the facing edge of each fence, at the middle
# height of the sequencer fence. The first stands in the driver's fence and
# is open to repair with its input net, and the second drives the loads in
# the other fence. The 155 um between them run straight over the solver on
# M6, clear of the band under the tile row. Unplanned, the read data was
# detoured through the band on one wire of 915 ps (ppe_top-busplan-2).
proc bank_fence_box { name side low high } {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set box [lindex [[[[ord::get_db_block] findGroup $name] getRegion] getBoundaries] 0]
  if { $side eq "east" } {
    set x1 [expr { [$box xMax] / double($dbu) - 0.5 }]
    return [list [expr { $x1 - 4.0 }] $low $x1 $high]
  }
  set x0 [expr { [$box xMin] / double($dbu) + 0.5 }]
  return [list $x0 $low [expr { $x0 + 4.0 }] $high]
}

proc bank_pair { prefix net loads from_fence from_box to_fence to_box index count } {
  set block [ord::get_db_block]
  set first [bank_insert ${prefix}0_$index $::bus_master $net $loads]
  set ::bank_keep [lreplace $::bank_keep end-2 end-1]
  set moved [sites_place $first {*}[bank_slot $index $from_box $count 1.0] $from_box]
  [$block findGroup $from_fence] addInst $first
  set second [bank_insert ${prefix}1_$index $::bus_master [[$first findITerm Y] getNet] $loads]
  set moved [expr { max($moved, [sites_place $second {*}[bank_slot $index $to_box $count 1.0] $to_box]) }]
  [$block findGroup $to_fence] addInst $second
  return $moved
}

set sequencer_span [lindex [[[$block findGroup sequencer] getRegion] getBoundaries] 0]
set middle [expr { ([$sequencer_span yMin] + [$sequencer_span yMax]) / 2.0 / $dbu }]
set ring_box [bank_fence_box ring_stop west [expr { $middle - 12.0 }] [expr { $middle + 12.0 }]]
set sequencer_box [bank_fence_box sequencer east [expr { $middle - 12.0 }] [expr { $middle + 12.0 }]]
sites_collect [concat [dict values $channels] [list $launch_box $ring_box $sequencer_box]]
set writes {}
set reads {}
foreach net [$block getNets] {
  if { ![regexp {^local_(write|address|write_data|read_data)(\\?\[[0-9]+\\?\])?$} [$net getName] -> kind] } {
    continue
  }
  set far {}
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    set inside [string match u_registers/* [[$iterm getInst] getName]]
    if { ($kind eq "read_data") != $inside } {
      lappend far $iterm
    }
  }
  if { [llength $far] == 0 } {
    continue
  }
  if { $kind eq "read_data" } {
    lappend reads [list $net $far]
  } else {
    lappend writes [list $net $far]
  }
}
set moved 0.0
set count [expr { [llength $writes] + [llength $reads] }]
set index 0
foreach entry $writes {
  set moved [expr { max($moved, [bank_pair local_write_bank {*}$entry ring_stop $ring_box \
    sequencer $sequencer_box $index $count]) }]
  incr index
}
foreach entry $reads {
  set moved [expr { max($moved, [bank_pair local_read_bank {*}$entry sequencer $sequencer_box \
    ring_stop $ring_box $index $count]) }]
  incr index
}
utl::info FLW 957 [format "buses: %d local register bits to and %d from u_registers, largest distance to the slot %.2f um" \
  [llength $writes] [llength $reads] $moved]

# ---------------------------------------------------------------------------
# Sequencer and reset
# ---------------------------------------------------------------------------
# The sequencer's starts go to every tile (seq_solve_start to the solver)
# from a launch bank over the sequencer fence, and each tile's and the
# solver's status bits come back into it. The reset control drives rst_n
# of every partition from a launch bank over the ring stop fence. The
# seq_tile_index straps are tie cells and are left alone.
set moved 0.0
set count 0
set index 0
foreach pin [concat [bus_pins $sample seq_*] [bus_pins $solver seq_solve_start]] {
  set iterm [lindex $pin 0]
  if { [$iterm isInputSignal] && ![string match seq_tile_index* [[$iterm getMTerm] getName]] } {
    set moved [expr { max($moved, [bus_broadcast seq_bank [$iterm getNet] sequencer $index 8]) }]
    incr index
  }
}
incr count $index
foreach part $partitions {
  set index 0
  foreach pin [bus_pins $part seq_*] {
    lassign $pin iterm x
    if { [$iterm isOutputSignal] } {
      set moved [expr { max($moved, [bus_converge status_[$part getName]_bank $iterm $x sequencer $index 4]) }]
      incr index
    }
  }
  incr count $index
}
set moved [expr { max($moved, [bus_broadcast reset_bank [[$sample findITerm rst_n] getNet] ring_stop 0 1]) }]
incr count
utl::info FLW 954 [format "buses: %d sequencer and reset bits, largest distance to the slot %.2f um" \
  $count $moved]

# Every new cell goes on the supplies before it is kept, since a cell that
# is dont_touch takes no global connection later (PDN-0189).
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

foreach object [lsort -unique $::bank_keep] {
  $object setDoNotTouch 1
}
