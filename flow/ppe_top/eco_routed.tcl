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
      set buffer [odb::dbInst_create $block $master eco_part_skew_${name}_$count]
      set net [odb::dbNet_create $block eco_part_skew_${name}_${count}_net]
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
