# ===========================================================================
# eco_routed.tcl  Top level: the ECO keeps the routing unless timing misses
# ===========================================================================

# After the top's clock tree of ppe_top-route-1, 2,344 endpoints missed
# hold (worst -112.9 ps), and a hold ECO would have added far more cells
# than the tile's, so the top's ECO swapped threshold voltage only. With
# the bus plan, global route read hold -16.0 ps (ppe_top-busplan-4), and
# global route no longer repairs hold (grt.tcl). The top therefore swaps
# first and takes the edits, placed and routed again, only where the routed
# database misses hold, or setup after the swaps. Their global route of
# the whole top uses the stage's reserves and arguments.
set ::eco_route_edits   0
set ::eco_edits_on_miss 1
source $::env(PROJECT_ROOT)/flow/ppe_top/grt_layers.tcl

# The ECO's legalization of new and resized cells takes the level's reach
# (fences.tcl).
source $::env(PROJECT_ROOT)/flow/ppe_top/fences.tcl
fences_wrap_legalizer

# A cell name that no cell and no net of the block has yet, from
# prefix_start on: every ECO pass counts its new cells from 0, and a name
# that an earlier pass had taken made odb return no cell (the second ECO
# pass of ppe_top-eco-1 stopped on it).
proc eco_new_name { prefix start } {
  set block [ord::get_db_block]
  for { set index $start } { 1 } { incr index } {
    set name ${prefix}_$index
    if { [$block findInst $name] eq "NULL" && [$block findNet ${name}_net] eq "NULL" } {
      return $name
    }
  }
}

# ---------------------------------------------------------------------------
# Partition clock skew
# ---------------------------------------------------------------------------
# The block bus runs through planned banks that no repair may touch, from
# the replay to the blk_ pins of each tile, and the tree brought the
# tiles' registers 17 to 56 ps before the top's own at SS: at global route
# the bus missed setup by 54.3 ps into u_tile3, whose outputs had 339.9 ps
# to spare (ppe_top-route-6). A partition that captures a failing path
# therefore takes its clock a buffer later, one step at a time, while the
# paths that it launches keep 40 ps and all its inputs 25 ps of hold; a
# buffer that leaves less than 10 ps of hold is taken out again. The
# partition's own paths keep their timing, since all its registers move
# together. The buffer is made in odb and fixed on a free site beside the
# clock net's driver in the band, whose blockage it opens: insert_buffer's
# own legalization stopped the engine there (floating point exception in
# pointOffMacro).
proc eco_level_skew { } {
  source $::env(PROJECT_ROOT)/flow/ppe_top/plan.tcl
  eco_planned_repeaters
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set master [[ord::get_db] findMaster BUFx4_ASAP7_75t_R]
  set count 0
  set parts {}
  foreach path_end [find_timing_paths -path_delay max -group_path_count 100 \
                      -endpoint_path_count 1 -slack_max 0] {
    set cell [[$path_end pin] instance]
    if { $cell eq "NULL" || $cell eq "" } {
      continue
    }
    set inst [sta::sta_to_db_inst $cell]
    if { $inst ne "NULL" && [[$inst getMaster] getName] in {ppe_tile ppe_solver}
         && [$inst getName] ni $parts } {
      lappend parts [$inst getName]
    }
  }
  foreach name $parts {
    set inst [$block findInst $name]
    set clock_pin [$inst findITerm clk]
    set inputs {}
    set outputs {}
    foreach pin [get_pins -of_objects [get_cells $name]] {
      if { [get_full_name $pin] eq "$name/clk" } {
        continue
      }
      set direction [get_property $pin direction]
      if { $direction eq "input" } {
        lappend inputs $pin
      } elseif { $direction eq "output" } {
        lappend outputs $pin
      }
    }
    for { set step 0 } { $step < 4 } { incr step } {
      lassign [eco_part_slacks $inputs $outputs] setup hold launch
      if { $setup >= 0 } {
        break
      }
      # One buffer adds about 20 ps at SS and 10 ps at FF.
      if { $launch < 40 || $hold < 25 } {
        utl::info FLW 1018 "eco: no more skew for $name: setup [format %.1f $setup],\
          launched paths [format %.1f $launch], hold [format %.1f $hold] ps"
        break
      }
      set clock_net [$clock_pin getNet]
      set driver {}
      foreach iterm [$clock_net getITerms] {
        if { [$iterm isOutputSignal] } {
          set driver $iterm
        }
      }
      if { $driver eq "" } {
        utl::error FLW 1018 "eco: clock net of $name has no driver"
      }
      lassign [$driver getAvgXY] ok x y
      set x [expr { $x / double($dbu) }]
      set y [expr { $y / double($dbu) }]
      set area [list [expr { $x - 10.0 }] [expr { $y - 3.0 }] [expr { $x + 10.0 }] [expr { $y + 3.0 }]]
      set cell [eco_new_name eco_part_skew_${name} $count]
      set buffer [odb::dbInst_create $block $master $cell]
      set net [odb::dbNet_create $block ${cell}_net]
      $net setSigType CLOCK
      $clock_pin disconnect
      [$buffer findITerm A] connect $clock_net
      [$buffer findITerm Y] connect $net
      $clock_pin connect $net
      sites_collect [list $area]
      sites_place $buffer $x $y $area
      channel_open $buffer
      lassign [eco_part_slacks $inputs $outputs] now now_hold now_launch
      if { $now_hold < 10 } {
        $clock_pin disconnect
        [$buffer findITerm A] disconnect
        [$buffer findITerm Y] disconnect
        $clock_pin connect $clock_net
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $net
        utl::info FLW 1018 "eco: skew buffer on $name/clk taken out again: hold [format %.1f $now_hold] ps"
        break
      }
      incr count
      utl::info FLW 1018 "eco: skew buffer [$buffer getName] on $name/clk: setup [format %.1f $setup]\
        -> [format %.1f $now], hold [format %.1f $now_hold], launched paths [format %.1f $now_launch] ps"
    }
  }
  utl::info FLW 1019 "eco: $count partition skew buffers"
  eco_port_balance
}

# Worst setup and hold slack (ps) at a partition's inputs and worst setup
# slack of the paths from its outputs
proc eco_part_slacks { inputs outputs } {
  set setup 1e9
  set hold 1e9
  set launch 1e9
  foreach pin $inputs {
    set setup [expr { min($setup, [get_property $pin slack_max]) }]
    set hold [expr { min($hold, [get_property $pin slack_min]) }]
  }
  foreach pin $outputs {
    set launch [expr { min($launch, [get_property $pin slack_max]) }]
  }
  return [list $setup $hold $launch]
}

# ---------------------------------------------------------------------------
# Planned bus drivers
# ---------------------------------------------------------------------------
# The planned banks are dont_touch, so no repair sizes them. The global
# route runs some of their segments 100 to 136 um on M2 along the band,
# and sign-off read 17 bank input pins over the 320 ps slew limit at SS
# (worst blk_bank3_125/A at 379.2 ps, ppe_top-route-6). A bank buffer whose
# net reaches a pin within 10% of the limit therefore takes the SLVT
# flavour of its master: same outline, pins and wires, a stronger drive.
# Segments that a partition's output pin drives cannot be helped here and
# are listed.
set ::eco_slew_limit 320.0
set ::eco_planned_slew [expr { 0.9 * $::eco_slew_limit }]

proc eco_pin_slew { iterm } {
  set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  if { $pin eq "NULL" || $pin eq "" } {
    return 0.0
  }
  return [expr { max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall]) }]
}

# Worst load-pin slew (ps) of a net and its driving instance
proc eco_net_slew { net } {
  set worst 0.0
  set driver ""
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      set driver [$iterm getInst]
    } elseif { [$iterm isInputSignal] } {
      set worst [expr { max($worst, [eco_pin_slew $iterm]) }]
    }
  }
  return [list $worst $driver]
}

proc eco_planned_swaps { } {
  set block [ord::get_db_block]
  set swapped 0
  set left {}
  foreach net [$block getNets] {
    if { [$net isSpecial] || ![$net isDoNotTouch] } {
      continue
    }
    lassign [eco_net_slew $net] worst driver
    if { $worst < $::eco_planned_slew || $driver eq "" } {
      continue
    }
    set name [[$driver getMaster] getName]
    if { [[$driver getMaster] isBlock] || ![regsub {_ASAP7_75t_[LR]$} $name _ASAP7_75t_SL twin] } {
      if { $worst > $::eco_slew_limit } {
        lappend left "[$net getName] [format %.1f $worst]"
      }
      continue
    }
    set keep [$driver isDoNotTouch]
    $driver setDoNotTouch 0
    $driver swapMaster [[ord::get_db] findMaster $twin]
    $driver setDoNotTouch $keep
    lassign [eco_net_slew $net] now
    utl::info FLW 1020 "eco: planned driver [$driver getName] to $twin, [$net getName] slew\
      [format %.1f $worst] -> [format %.1f $now] ps"
    incr swapped
    if { $now > $::eco_slew_limit } {
      lappend left "[$net getName] [format %.1f $now]"
    }
  }
  utl::info FLW 1021 "eco: $swapped planned drivers swapped to SLVT; planned nets still over\
    [format %.0f $::eco_slew_limit] ps: [expr { [llength $left] ? [join $left {, }] : {none} }]"
}

# Load pins over the slew limit on nets that repair may change
proc eco_free_slew_misses { } {
  set misses 0
  foreach net [[ord::get_db_block] getNets] {
    if { [$net isSpecial] || [$net isDoNotTouch] } {
      continue
    }
    lassign [eco_net_slew $net] worst
    if { $worst > $::eco_slew_limit } {
      incr misses
    }
  }
  return $misses
}

# Planned segments still over the limit after the swaps: the longest run
# 150 to 250 um (blk_bank2_125_net over M6 and M7 from blk_bank2_125 to
# blk_bank3_125; tile0_rdata[13] from u_tile0's pin to the read bank in
# the channel under u_tile1). Each gets a repeater of its bank's kind
# halfway (eco_planned_repeaters), placed on a free site in the band or
# channel by script like the banks themselves, and the loads beyond it.
proc eco_planned_over { } {
  set nets {}
  foreach net [[ord::get_db_block] getNets] {
    if { [$net isSpecial] || ![$net isDoNotTouch] } {
      continue
    }
    lassign [eco_net_slew $net] worst driver
    if { $worst > $::eco_slew_limit && $driver ne "" } {
      lappend nets $net
    }
  }
  return $nets
}

proc eco_pin_xy { iterm } {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  lassign [$iterm getAvgXY] ok x y
  if { !$ok } {
    set box [[$iterm getInst] getBBox]
    set x [expr { ([$box xMin] + [$box xMax]) / 2 }]
    set y [expr { ([$box yMin] + [$box yMax]) / 2 }]
  }
  return [list [expr { $x / double($dbu) }] [expr { $y / double($dbu) }]]
}

# Whether sites_place (plan.tcl) finds a free site for a cell of the given
# width (dbu) in the box (um), on the sites that sites_collect took. A cell
# is made only where one exists.
proc eco_site_free { width area } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  lassign $area x0 y0 x1 y1
  foreach row [$block getRows] {
    set box [$row getBBox]
    if { [$box yMin] < $y0 * $dbu - 1 || [$box yMax] > $y1 * $dbu + 1 } {
      continue
    }
    set site [[$row getSite] getWidth]
    set lo [expr { max([$box xMin], int(ceil($x0 * $dbu))) }]
    set hi [expr { min([$box xMax], int(floor($x1 * $dbu))) - $width }]
    set lo [expr { [$box xMin] + int(ceil(double($lo - [$box xMin]) / $site)) * $site }]
    set taken {}
    if { [dict exists $::site_taken [$box yMin]] } {
      set taken [dict get $::site_taken [$box yMin]]
    }
    for { set candidate $lo } { $candidate <= $hi } { incr candidate $site } {
      set free 1
      foreach span $taken {
        if { $candidate < [lindex $span 1] && $candidate + $width > [lindex $span 0] } {
          set free 0
          break
        }
      }
      if { $free } {
        return 1
      }
    }
  }
  return 0
}

# Driver pin, load pins and run (um, from the driver to the furthest load)
# of a net
proc eco_net_run { net } {
  set driver ""
  set loads {}
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      set driver $iterm
    } elseif { [$iterm isInputSignal] } {
      lappend loads $iterm
    }
  }
  if { $driver eq "" || [llength $loads] == 0 } {
    return [list $driver $loads 0.0]
  }
  lassign [eco_pin_xy $driver] x0 y0
  set far 0.0
  foreach load $loads {
    lassign [eco_pin_xy $load] x y
    set far [expr { max($far, abs($x - $x0) + abs($y - $y0)) }]
  }
  return [list $driver $loads $far]
}

# A repeater (master) halfway along the net's run towards the centre of its
# far loads (those beyond half the run), on a free site within 20, 40 or
# 80 um, which takes those loads; fixed and dont_touch, so that no repair
# moves or sizes it. Returns the new cell, or "" where no site was free.
proc eco_repeater { net master prefix start } {
  set block [ord::get_db_block]
  lassign [eco_net_run $net] driver loads far
  lassign [eco_pin_xy $driver] x0 y0
  set moved {}
  set sum_x 0.0
  set sum_y 0.0
  foreach load $loads {
    lassign [eco_pin_xy $load] x y
    if { abs($x - $x0) + abs($y - $y0) > $far / 2.0 } {
      lappend moved $load
      set sum_x [expr { $sum_x + $x }]
      set sum_y [expr { $sum_y + $y }]
    }
  }
  set xm [expr { ($x0 + $sum_x / [llength $moved]) / 2.0 }]
  set ym [expr { ($y0 + $sum_y / [llength $moved]) / 2.0 }]
  set name [$net getName]
  set placed 0
  foreach reach {20.0 40.0 80.0} {
    set area [list [expr { $xm - $reach }] [expr { $ym - $reach / 4.0 }] \
      [expr { $xm + $reach }] [expr { $ym + $reach / 4.0 }]]
    sites_collect [list $area]
    if { [eco_site_free [$master getWidth] $area] } {
      set placed 1
      break
    }
  }
  if { !$placed } {
    utl::info FLW 1025 "eco: no site for a repeater of $name near\
      [format %.1f $xm], [format %.1f $ym] um"
    return ""
  }
  set cell [eco_new_name $prefix $start]
  set buffer [odb::dbInst_create $block $master $cell]
  set out [odb::dbNet_create $block ${cell}_net]
  sites_place $buffer $xm $ym $area
  channel_open $buffer
  # dont_touch keeps the engine's repairs off the planned nets and banks,
  # and odb refuses this edit under it, so it is lifted for the edit.
  set keep_net [$net isDoNotTouch]
  $net setDoNotTouch 0
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $out
  foreach load $moved {
    set inst [$load getInst]
    set keep [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    $load disconnect
    $load connect $out
    $inst setDoNotTouch $keep
  }
  if { [$net getWire] ne "NULL" } {
    odb::dbWire_destroy [$net getWire]
  }
  $net setDoNotTouch $keep_net
  $out setDoNotTouch $keep_net
  $buffer setDoNotTouch 1
  lassign [$buffer getLocation] bx by
  utl::info FLW 1025 "eco: repeater [$buffer getName] on $name at [format %.1f [expr { $bx / 1000.0 }]],\
    [format %.1f [expr { $by / 1000.0 }]] um, [llength $moved] of [llength $loads] loads,\
    run [format %.0f $far] um"
  return $buffer
}

proc eco_planned_repeaters { } {
  set master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
  set count 0
  foreach net $::eco_planned_nets {
    if { [eco_repeater $net $master eco_planned_rep $count] ne "" } {
      incr count
    }
  }
  utl::info FLW 1026 "eco: $count repeaters on planned segments"
}

# ---------------------------------------------------------------------------
# Long nets that repair may change
# ---------------------------------------------------------------------------
# After the three passes of ppe_top-eco-1, sign-off read setup -12.5 ps at
# SS and ten slew misses (worst 395.5 ps), all on nets that repair may
# change and that run 110 to 160 um between the south band's blocks or from
# a tile's pin (the capture's blocks_lost[23] from x 88 um to the local
# registers at x 211 um; tile_load_req[2] from u_tile2's pin to the
# sequencer). Each pass's slew repair had put its buffer next to the far
# load, since the channels and the band take planned cells only, so the
# long wire stayed, and the next pass added another buffer beside the
# first: the worst path ran through six such buffers within 2 um of each
# other (u_registers/wire7076 to place2122, 77 ps).
#
# Before any repair, therefore:
# - the nets that repair may change, that come within 10% of the slew
#   limit at a load and that run 60 um or more are named while their
#   extracted parasitics stand (the fourth pass of ppe_top-eco-2 left a
#   status bit of 150 um at 327.8 ps that had been within the limit at
#   the pass's start);
# - a repair buffer that drives a single buffer within 10 um, on a path
#   with less than 50 ps of setup slack, is taken out and its load hangs on
#   its input net (hold buffers, dont_touch cells and clock nets aside; a
#   trial that took out every such buffer took out 441);
# - each named net gets a repeater halfway along its run, placed and fixed
#   by script on a free site, in the band or a channel too, and both its
#   halves become planned nets, as the planned banks' repeaters are
#   (eco_repeater).
set ::eco_long_run 60.0
set ::eco_chain_slack 50.0

# The load pin of a repair buffer that drives a single buffer within 10 um,
# or "" for any other cell
proc eco_chain_load { inst } {
  set leaf [lindex [split [$inst getName] /] end]
  if { [$inst isDoNotTouch] || ![regexp {^(wire|place|rebuffer|split)[0-9]+$} $leaf]
       || ![string match BUF* [[$inst getMaster] getName]] } {
    return ""
  }
  set in [[$inst findITerm A] getNet]
  set out [[$inst findITerm Y] getNet]
  if { $in eq "NULL" || $out eq "NULL" || [$in isDoNotTouch] || [$out isDoNotTouch]
       || [$in getSigType] ne "SIGNAL" || [$out getSigType] ne "SIGNAL"
       || [llength [$out getBTerms]] > 0 } {
    return ""
  }
  set loads {}
  foreach iterm [$out getITerms] {
    if { [$iterm isInputSignal] } {
      lappend loads $iterm
    }
  }
  if { [llength $loads] != 1 } {
    return ""
  }
  set load [lindex $loads 0]
  set next [$load getInst]
  if { [$next isDoNotTouch] || ![string match BUF* [[$next getMaster] getName]] } {
    return ""
  }
  lassign [eco_pin_xy [$inst findITerm Y]] x0 y0
  lassign [eco_pin_xy $load] x1 y1
  if { abs($x1 - $x0) + abs($y1 - $y0) >= 10.0 } {
    return ""
  }
  return $load
}

proc eco_buffer_chains { } {
  set block [ord::get_db_block]
  set chain {}
  foreach inst [$block getInsts] {
    if { [eco_chain_load $inst] eq "" } {
      continue
    }
    set pin [sta::find_pin "[$inst getName]/Y"]
    if { $pin ne "NULL" && $pin ne "" && [get_property $pin slack_max] < $::eco_chain_slack } {
      lappend chain [$inst getName]
    }
  }
  set removed 0
  foreach name $chain {
    # Each buffer is judged again as the chain now stands
    set inst [$block findInst $name]
    set load [eco_chain_load $inst]
    if { $load eq "" } {
      continue
    }
    set in [[$inst findITerm A] getNet]
    set out [[$inst findITerm Y] getNet]
    utl::info FLW 1027 "eco: buffer $name ([[$inst getMaster] getName]) taken out before\
      [[$load getInst] getName] ([[[$load getInst] getMaster] getName])"
    foreach net [list $in $out] {
      if { [$net getWire] ne "NULL" } {
        odb::dbWire_destroy [$net getWire]
      }
    }
    $load disconnect
    [$inst findITerm A] disconnect
    [$inst findITerm Y] disconnect
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $out
    $load connect $in
    incr removed
  }
  utl::info FLW 1027 "eco: $removed buffers of repair chains taken out"
}

# Names of the nets that repair may change, that come within 10% of the
# slew limit at a load and run eco_long_run or more, read before any edit
# takes wires off
proc eco_free_long_nets { } {
  set names {}
  foreach net [[ord::get_db_block] getNets] {
    if { [$net isSpecial] || [$net isDoNotTouch] || [$net getSigType] ne "SIGNAL" } {
      continue
    }
    lassign [eco_net_slew $net] worst
    if { $worst < $::eco_planned_slew } {
      continue
    }
    lassign [eco_net_run $net] driver loads far
    if { $driver ne "" && $far >= $::eco_long_run } {
      lappend names [$net getName]
    } else {
      utl::info FLW 1028 "eco: [$net getName] reaches [format %.1f $worst] ps of slew over\
        [format %.0f $far] um, left to repair"
    }
  }
  return $names
}

proc eco_free_repeaters { names } {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
  set count 0
  foreach name $names {
    set net [$block findNet $name]
    if { $net eq "NULL" } {
      continue
    }
    # Both halves become planned nets, which no repair changes: the
    # engine's slew repair stopped on the first such net while it was free,
    # with one load on the dont_touch repeater (RSZ-3006).
    $net setDoNotTouch 1
    set buffer [eco_repeater $net $master eco_free_rep $count]
    if { $buffer ne "" } {
      incr count
    } else {
      $net setDoNotTouch 0
    }
  }
  utl::info FLW 1028 "eco: $count repeaters on [llength $names] long nets that repair may change"
}

eco_planned_swaps
set ::eco_planned_nets [eco_planned_over]
if { !$::eco_route_edits && [llength $::eco_planned_nets] > 0 } {
  set ::eco_route_edits 1
  utl::info FLW 1015 "eco: [llength $::eco_planned_nets] planned nets miss the slew limit, so cells are placed and routed again"
}
# Slew misses that repair can reach are a reason to take the edits, as
# hold and setup misses are (the last pass of ppe_top-route-6 kept three
# repair nets over the limit, worst 355.3 ps, since it met timing).
set eco_slew_misses [eco_free_slew_misses]
if { !$::eco_route_edits && $eco_slew_misses > 0 } {
  set ::eco_route_edits 1
  utl::info FLW 1015 "eco: $eco_slew_misses nets miss the slew limit, so cells are placed and routed again"
}
# With the edits taken, the chains and long nets are handled first, on the
# fillers' sites too: the ECO takes the fillers out before its other edits
# and fills again at the end.
if { $::eco_route_edits && $eco_slew_misses > 0 } {
  remove_fillers
  source $::env(PROJECT_ROOT)/flow/ppe_top/plan.tcl
  set eco_long_nets [eco_free_long_nets]
  eco_buffer_chains
  eco_free_repeaters $eco_long_nets
}

# ---------------------------------------------------------------------------
# Port register balance
# ---------------------------------------------------------------------------
# The trunk balances its branches at the clock tree stage on placement
# parasitics. Routed, the west half of the spine came out slower than the
# east (62.6, 51.3, 46.4 and 63.8 ps a segment at SS against 37.5 to
# 26.9 ps), and the port registers spread from the east tap stage at
# 478.2 ps to the west tap stage at 590.8 ps at SS, mean 536.1 ps: sign-off
# read 60.3 ps of port register skew against 50 ps (ppe_top-route-6). Here
# the registers on port paths are grouped by the region tap buffer that
# clocks them, and the group of the register furthest from the mean moves
# a step at a time: a late group's tap hangs one ladder step nearer the
# spine, an early group's tap gets one more ladder buffer before it. A
# step is kept where it narrows the spread at both corners and leaves
# setup where it was.
set ::eco_port_steps 8

# Registers on paths from the data inputs and to the outputs in the
# functional mode (scan, reset and clock ports aside)
proc eco_port_registers { } {
  set inputs {}
  foreach port [all_inputs] {
    set name [get_full_name $port]
    if { $name in {clk scan_clk scan_en rst_n} || [string match scan_in* $name] } {
      continue
    }
    lappend inputs $port
  }
  set outputs {}
  foreach port [all_outputs] {
    if { ![string match scan_out* [get_full_name $port]] } {
      lappend outputs $port
    }
  }
  set registers [dict create]
  foreach path_end [find_timing_paths -from $inputs -path_delay max -group_path_count 100000 \
                      -endpoint_path_count 1 -unique_paths_to_endpoint] {
    eco_port_register_add registers [$path_end pin]
  }
  foreach path_end [find_timing_paths -to $outputs -path_delay max -group_path_count 100000 \
                      -endpoint_path_count 100000] {
    eco_port_register_add registers [get_property $path_end startpoint]
  }
  return [dict keys $registers]
}

proc eco_port_register_add { dict_name pin } {
  upvar 1 $dict_name registers
  set cell [$pin instance]
  if { $cell eq "NULL" || $cell eq "" } {
    return
  }
  set inst [sta::sta_to_db_inst $cell]
  if { $inst ne "NULL" && ![[$inst getMaster] isBlock] && [$inst findITerm CLK] ne "NULL" } {
    dict set registers [$inst getName] 1
  }
}

# The region tap buffer above a register's clock pin
proc eco_port_tap { inst } {
  set iterm [$inst findITerm CLK]
  for { set depth 0 } { $depth < 12 } { incr depth } {
    set net [$iterm getNet]
    if { $net eq "NULL" } {
      return ""
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if { [$candidate isOutputSignal] } {
        set driver [$candidate getInst]
      }
    }
    if { $driver eq "" } {
      return ""
    }
    if { [string match trunk_tap_* [$driver getName]] } {
      return $driver
    }
    set iterm [$driver findITerm A]
    if { $iterm eq "NULL" } {
      return ""
    }
  }
  return ""
}

# Arrivals (ps) of the registers at the slow (max) and fast (min) corner,
# and the largest distance from the mean: {spread worst_register sign}
proc eco_port_spread { registers } {
  set worst 0.0
  set worst_register ""
  set sign 0
  set extreme(1) {0.0 ""}
  set extreme(-1) {0.0 ""}
  foreach kind {max min} {
    set sum 0.0
    foreach name $registers {
      set at($name) [get_property [sta::find_pin $name/CLK] arrival_${kind}_rise]
      set sum [expr { $sum + $at($name) }]
    }
    set mean [expr { $sum / [llength $registers] }]
    foreach name $registers {
      set distance [expr { $at($name) - $mean }]
      set side [expr { $distance > 0 ? 1 : -1 }]
      if { abs($distance) > [lindex $extreme($side) 0] } {
        set extreme($side) [list [expr { abs($distance) }] $name]
      }
      if { abs($distance) > $worst } {
        set worst [expr { abs($distance) }]
        set worst_register $name
        set sign $side
      }
    }
  }
  return [list $worst $worst_register $sign [lindex $extreme(1) 1] [lindex $extreme(-1) 1]]
}

proc eco_port_driver { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return [$iterm getInst]
    }
  }
  return ""
}

proc eco_port_on_ladder { driver } {
  return [expr { $driver ne "" && [regexp {^trunk_n.*_pad[0-9]+$|^eco_port_pad_} [$driver getName]] }]
}

proc eco_port_undo { undo } {
  lassign $undo pin old new buffer
  $pin disconnect
  $pin connect $old
  if { $buffer ne "" } {
    [$buffer findITerm A] disconnect
    [$buffer findITerm Y] disconnect
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $new
  }
}

proc eco_port_balance { } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set pad [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
  set registers [eco_port_registers]
  set taps [dict create]
  foreach name $registers {
    set tap [eco_port_tap [$block findInst $name]]
    if { $tap ne "" } {
      dict lappend taps [$tap getName] $name
    }
  }
  lassign [eco_port_spread $registers] spread worst sign late early
  utl::info FLW 1022 "eco: [llength $registers] port registers under [dict size $taps] region taps,\
    spread [format %.1f $spread] ps at $worst"
  set count 0
  for { set step 0 } { $step < $::eco_port_steps } { incr step } {
    set tap [eco_port_tap [$block findInst $worst]]
    if { $tap eq "" } {
      utl::info FLW 1023 "eco: $worst has no region tap"
      break
    }
    set input [$tap findITerm A]
    set net [$input getNet]
    set driver [eco_port_driver $net]
    # A late tap that hangs on no ladder step cannot move earlier: the
    # earliest register's tap moves later instead.
    if { $sign > 0 && ![eco_port_on_ladder $driver] } {
      utl::info FLW 1023 "eco: [$tap getName] is late and hangs on no ladder step,\
        so the tap of $early moves later"
      set sign -1
      set tap [eco_port_tap [$block findInst $early]]
      if { $tap eq "" } {
        utl::info FLW 1023 "eco: $early has no region tap"
        break
      }
      set input [$tap findITerm A]
      set net [$input getNet]
      set driver [eco_port_driver $net]
    }
    set setup [worst_slack -max]
    if { $sign > 0 } {
      # Late: the tap hangs on the net before its ladder step.
      set earlier [[$driver findITerm A] getNet]
      $input disconnect
      $input connect $earlier
      set undo [list $input $net $earlier ""]
      set what "[$tap getName] one step earlier, off [$driver getName]"
    } else {
      # Early: one more ladder buffer before the tap
      lassign [$input getAvgXY] ok x y
      set x [expr { $x / double($dbu) }]
      set y [expr { $y / double($dbu) }]
      set area [list [expr { $x - 10.0 }] [expr { $y - 3.0 }] [expr { $x + 10.0 }] [expr { $y + 3.0 }]]
      sites_collect [list $area]
      if { ![eco_site_free [$pad getWidth] $area] } {
        utl::info FLW 1023 "eco: no site for a ladder buffer before [$tap getName]"
        break
      }
      set cell [eco_new_name eco_port_pad $count]
      set buffer [odb::dbInst_create $block $pad $cell]
      set out [odb::dbNet_create $block ${cell}_net]
      $out setSigType CLOCK
      $input disconnect
      [$buffer findITerm A] connect $net
      [$buffer findITerm Y] connect $out
      $input connect $out
      set undo [list $input $net $out $buffer]
      sites_place $buffer $x $y $area
      channel_open $buffer
      set what "[$tap getName] one step later, behind [$buffer getName]"
    }
    lassign [eco_port_spread $registers] now now_worst now_sign now_late now_early
    set now_setup [worst_slack -max]
    if { $now > $spread - 1.0 || $now_setup < min($setup, 0.0) } {
      eco_port_undo $undo
      utl::info FLW 1023 "eco: $what taken back: spread [format %.1f $spread] -> [format %.1f $now] ps,\
        setup [format %.1f $setup] -> [format %.1f $now_setup] ps"
      break
    }
    # A tap that hangs one step earlier keeps its cells, so the wires of
    # both nets are taken off here for the route of the edits; a new
    # buffer's nets lose theirs with the other new cells.
    lassign $undo pin old new buffer
    if { $buffer eq "" } {
      foreach changed [list $old $new] {
        if { [$changed getWire] ne "NULL" } {
          odb::dbWire_destroy [$changed getWire]
        }
      }
      # The ladder buffer that the tap left stays, without loads if nothing
      # else hangs on it: the ECO destroys no cell that was there before it.
    }
    utl::info FLW 1022 "eco: $what: spread [format %.1f $spread] -> [format %.1f $now] ps at $now_worst,\
      setup [format %.1f $setup] -> [format %.1f $now_setup] ps"
    set spread $now
    set worst $now_worst
    set sign $now_sign
    set late $now_late
    set early $now_early
    incr count
  }
  utl::info FLW 1024 "eco: $count port balance steps, spread [format %.1f $spread] ps"
}
