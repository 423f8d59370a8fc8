# ===========================================================================
# eco.tcl  Repair on the routed database
# ===========================================================================

# Runs in three sessions of the engine with both corners loaded, and the
# Makefile repeats them (ECO_PASSES) so that the second pass times the nets
# that the first routed again on extracted parasitics. The first session
# (ECO_STEP time) extracts the routed database and times it at each corner.
# Extraction drops the router's patches from the database in memory, so the
# second (ECO_STEP repair) reads the database afresh with that SPEF and
# repairs it: the SRAM clock pins get a driver of their own, ports without a
# buffer get one, slew and capacitance misses are repaired, then setup and
# hold. Unchanged cells stay where they are, new and resized cells are
# legalized around them, and the database is handed to the third session
# (ECO_STEP route), which routes the nets that lost their wires. A database
# that needs none of this is written unchanged.
source $::env(SCRIPTS_DIR)/load.tcl
set edited $::env(RESULTS_DIR)/5_eco_edited.odb
if { $::env(ECO_STEP) eq "route" } {
  if { ![file exists $edited] } {
    utl::info FLW 999 "eco: no edits, nothing to route"
    exit
  }
  load_design 5_eco_edited.odb 5_route.sdc
} else {
  load_design 5_route.odb 5_route.sdc
}
# The engine's stages set the cells that repair may not use themselves, and
# this session must too: without it, slew repair drove long nets with
# HB1xp67 hold buffers (wire5650 in ppe_solver-route-4, 496 ps of slew).
set_dont_use $::env(DONT_USE_CELLS)
set_propagated_clock [all_clocks]
set spef $::env(RESULTS_DIR)/5_eco.spef
set verdict $::env(RESULTS_DIR)/5_eco.slack

# Hold is repaired to a margin of 8 ps: sign-off read the solver's worst
# hold 2.7 ps below the flow's extracted figure (ppe_solver-route-2), and
# flat timing reads hold inside a partition a few ps worse than the
# partition alone. The stages before routing keep 15 ps, but a trial at
# 20 ps found 1,281 endpoints below it on the solver's routed database and
# was adding a buffer an iteration.
set eco_hold_margin 8

# ---------------------------------------------------------------------------
# Extracted parasitics
# ---------------------------------------------------------------------------
# One extraction corner, read for each timing corner, since a single read
# leaves the fast corner on the slow corner's annotation.
proc eco_read_spef { spef } {
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
}

proc eco_slack { } {
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  report_tns -digits 1
  report_check_types -max_slew -max_capacitance -violators
  return [expr { min([worst_slack -max], [worst_slack -min]) }]
}

if { $::env(ECO_STEP) eq "time" } {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  eco_read_spef $spef
  set before [eco_slack]
  utl::info FLW 991 "eco: worst slack before repair [format %.1f $before] ps"
  set channel [open $verdict w]
  puts $channel $before
  close $channel
  exit
}

# ---------------------------------------------------------------------------
# Routing of what changed
# ---------------------------------------------------------------------------
# The detailed router can stop in its first pass on a pin of a net that no
# edit touched (DRT-1231, a pin without access point, ppe_tile-eco-1), and
# the same session cannot run it again. The pins' nets are then written to
# a list and the session fails with a retry file beside it. The Makefile
# starts a fresh session, which destroys the wires of the listed nets too,
# up to ECO_ROUTE_ATTEMPTS sessions.
set access_nets $::env(RESULTS_DIR)/5_eco_access.nets
set retry $::env(RESULTS_DIR)/5_eco_route.retry

proc eco_unrouted_nets { } {
  set nets {}
  foreach net [[ord::get_db_block] getNets] {
    if { ![$net isSpecial] && [$net getWire] == "NULL"
         && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1 } {
      lappend nets $net
    }
  }
  return $nets
}

proc eco_detailed_route { } {
  set ::eco_route_failed [catch { detailed_route -output_drc $::env(REPORTS_DIR)/5_eco_drc.rpt \
    -verbose 1 -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) } ::eco_route_message]
}

if { $::env(ECO_STEP) eq "route" } {
  set block [ord::get_db_block]

  set listed {}
  if { [file exists $access_nets] } {
    set channel [open $access_nets]
    set listed [split [string trim [read $channel]] "\n"]
    close $channel
  }
  foreach name $listed {
    set net [$block findNet $name]
    if { $net != "NULL" && [$net getWire] != "NULL" } {
      odb::dbWire_destroy [$net getWire]
    }
  }
  set unrouted [llength [eco_unrouted_nets]]
  utl::info FLW 992 "eco: $unrouted nets to route, [llength $listed] of them for pin access"

  set trace $::env(LOG_DIR)/$::env(RUN_LOG_NAME_STEM).route
  tee -file $trace eco_detailed_route
  if { $::eco_route_failed } {
    set channel [open $trace]
    set pins [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} [read $channel]]
    close $channel
    set added {}
    foreach {line pin} $pins {
      set iterm [$block findITerm $pin]
      if { $iterm == "NULL" } {
        set iterm [$block findITerm [string map {\\ {}} $pin]]
      }
      if { $iterm == "NULL" } {
        set inst [$block findInst [file dirname $pin]]
        if { $inst != "NULL" } {
          set iterm [$inst findITerm [file tail $pin]]
        }
      }
      if { $iterm == "NULL" || [$iterm getNet] == "NULL" } {
        continue
      }
      set name [[$iterm getNet] getName]
      if { $name ni $listed && $name ni $added } {
        lappend added $name
      }
    }
    if { [llength $added] == 0 } {
      utl::error FLW 982 "eco: detailed route failed ($::eco_route_message) with no new pin to free"
    }
    set channel [open $access_nets a]
    puts $channel [join $added "\n"]
    close $channel
    close [open $retry w]
    utl::error FLW 982 "eco: detailed route stopped on pin access, nets [join $added] listed for a fresh session"
  }

  set open [llength [eco_unrouted_nets]]
  if { $open > 0 } {
    utl::error FLW 998 "eco: $open nets without wire after detailed route"
  }
  filler_placement $::env(FILL_CELLS)
  global_connect
  utl::info FLW 998 "eco: route of the edits done, [llength $listed] nets added for pin access"
  orfs_write_db $::env(RESULTS_DIR)/5_route.odb
  orfs_write_sdc $::env(RESULTS_DIR)/5_route.sdc
  file delete $edited $access_nets
  exit
}

file delete $edited $access_nets $retry
eco_read_spef $spef
set block [ord::get_db_block]

# A level may keep its routing as it is (flow/LEVEL/eco_routed.tcl sets
# ::eco_route_edits to 0). Setup is then repaired by threshold-voltage
# swaps alone, which keep each cell's outline and pins, and nothing is
# placed or routed again. Such a level may let the swaps take flops too
# (::eco_swap_flops 1).
set ::eco_route_edits 1
set ::eco_setup_buffering 0
set ::eco_swap_flops 0
set ::eco_edits_on_miss 0
set ::eco_flop_swaps {}
set eco_settings $::env(PROJECT_ROOT)/flow/$::env(DESIGN_NAME)/eco_routed.tcl
if { [file exists $eco_settings] } {
  source $eco_settings
}

# A level that keeps its routing may still take the edits
# (::eco_edits_on_miss) when the routed database misses hold, which no
# swap repairs, or, further below, setup after the swaps. The final tile
# missed hold by 13.3 ps at the SRAMs' write data, and setup by 32.9 ps after the swaps
# (ppe_tile-final-route-1); the base tile met hold before its ECO (+6.7 ps),
# so it keeps to swaps.
if { !$::eco_route_edits && $::eco_edits_on_miss && [worst_slack -min] < 0 } {
  set ::eco_route_edits 1
  utl::info FLW 1015 "eco: hold misses by [format %.1f [expr { -[worst_slack -min] }]] ps, so cells are placed and routed again"
}

# ---------------------------------------------------------------------------
# Edits
# ---------------------------------------------------------------------------
# SRAM clock pins hang on a leaf net of the register tree after the tree is
# built. Each pin is 25 fF, so the leaf's other sinks and the SRAM pin itself
# saw clock slews over 60 ps (ppe_tile-route-2, ppe_solver-route-2). Each
# SRAM's clock pins get a clock buffer of their own beside them, which the
# leaf net drives.
proc eco_sram_clock_buffers { } {
  set block [ord::get_db_block]
  set count 0
  foreach inst [$block getInsts] {
    if { ![string match fake* [[$inst getMaster] getName]] } {
      continue
    }
    set nets [dict create]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { [[$iterm getMTerm] getName] in {clk wclk rclk} && $net != "NULL" } {
        dict lappend nets [$net getName] [$inst getName]/[[$iterm getMTerm] getName]
      }
    }
    dict for {net pins} $nets {
      # A net that a buffer drives to this SRAM's clock pins alone already
      # has its own buffer (from the clock tree stage or an earlier pass)
      set loads 0
      set driver ""
      foreach iterm [[$block findNet $net] getITerms] {
        if { [$iterm isOutputSignal] } {
          set driver [[[$iterm getInst] getMaster] getName]
        } else {
          incr loads
        }
      }
      if { $loads == [llength $pins] && [regexp {^BUF} $driver] } {
        continue
      }
      lassign [[$block findITerm [lindex $pins 0]] getAvgXY] ok x y
      set dbu [$block getDbUnitsPerMicron]
      set name eco_sram_clk_$count
      insert_buffer -buffer_cell BUFx12_ASAP7_75t_L -net $net -load_pins $pins \
        -location [list [expr { $x / double($dbu) - 3.0 }] [expr { $y / double($dbu) }]] \
        -buffer_name $name -net_name ${name}_net
      incr count
    }
  }
  utl::info FLW 994 "eco: $count SRAM clock buffers"
}

# Each input port meets a buffer first. Timing repair before routing may
# remove a port buffer, and sign-off's electrical check names such ports
# (ppe_solver-route-2: scan_in[7] to scan_in[10]). Clock ports are left to
# the tree.
proc eco_port_buffers { } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }
  set count 0
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if { $net == "NULL" || [$bterm getIoType] ne "INPUT"
         || [$bterm getSigType] in {POWER GROUND} || [$bterm getName] in $clock_ports } {
      continue
    }
    set buffered 1
    foreach iterm [$net getITerms] {
      if { ![regexp {^BUF} [[[$iterm getInst] getMaster] getName]] } {
        set buffered 0
      }
    }
    if { $buffered } {
      continue
    }
    # Made in odb at the pin, inside the core, and legalized with the other
    # new cells: insert_buffer with one load stopped in its own
    # legalization on signal 8 (dpl pointOffMacro, ppe_solver-route-5).
    set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
    set core [$block getCoreArea]
    set x [expr { min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - 2 * $dbu) }]
    set y [expr { min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - $dbu) }]
    set name eco_port_[regsub -all {[^A-Za-z0-9_]} [$bterm getName] _]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] $name]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set out [odb::dbNet_create $block ${name}_net]
    set sinks [$net getITerms]
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $out
    foreach iterm $sinks {
      $iterm disconnect
      $iterm connect $out
    }
    utl::info FLW 995 "eco: port buffer $name"
    incr count
  }
  utl::info FLW 995 "eco: $count port buffers"
}

# Useful skew. An endpoint that still misses setup after the swaps and the
# sizing may sit on a leaf of the clock tree that arrives well before its
# launch flop's: the final tile's worst path (u_unit_x real_low[25], -32.9
# ps) is captured at 294 ps and launched at 382 ps at SS, while the paths
# that the capture flop launches have 648 ps to spare and its data input
# 151 ps of hold (ppe_tile-final-route-1). Such a flop's clock pin gets a
# buffer of its own, then a second and a third, while its setup misses, the
# paths that it launches keep 20 ps beyond the delay so far and its data
# input keeps 10 ps of hold beyond it. Hold at the scan input is left to
# the hold repair that follows.
proc eco_useful_skew { } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set count 0
  # The failing flops are named first: a path end found before an edit
  # points into the timing graph as it was, and reading it after the first
  # buffer stopped the engine (signal 6 in the edge table).
  set flops {}
  foreach path_end [find_timing_paths -path_delay max -group_path_count 100 \
                      -endpoint_path_count 1 -slack_max 0] {
    set cell [[$path_end pin] instance]
    if { $cell eq "NULL" || $cell eq "" } {
      continue
    }
    set inst [sta::sta_to_db_inst $cell]
    if { $inst eq "NULL" || ![[$inst getMaster] isSequential]
         || [$inst findITerm CLK] eq "NULL" || [$inst findITerm D] eq "NULL" } {
      continue
    }
    if { [$inst getName] ni $flops } {
      lappend flops [$inst getName]
    }
  }
  foreach name $flops {
    set inst [$block findInst $name]
    set data [get_pins -quiet "$name/D"]
    set outputs [get_pins -quiet "$name/QN $name/Q"]
    for { set step 0 } { $step < 3 } { incr step } {
      set setup [get_property $data slack_max]
      if { $setup >= 0 } {
        break
      }
      set launch 1e9
      foreach pin $outputs {
        set launch [expr { min($launch, [get_property $pin slack_max]) }]
      }
      set hold [get_property $data slack_min]
      set need [expr { -$setup }]
      if { $launch < $need + 20 || $hold < $need + 10 } {
        utl::info FLW 1016 "eco: no skew for $name: setup [format %.1f $setup], launched paths [format %.1f $launch], hold [format %.1f $hold] ps"
        break
      }
      set clock_net [[$inst findITerm CLK] getNet]
      lassign [[$inst findITerm CLK] getAvgXY] ok x y
      set buffer eco_skew_$count
      # With one load pin the engine ignores -net (RSZ-0069) and takes the
      # names given as base names, so the new buffer is found as the driver
      # of the flop's clock pin.
      insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -net [$clock_net getName] \
        -load_pins [list $name/CLK] -location [list [expr { $x / double($dbu) }] [expr { $y / double($dbu) }]] \
        -buffer_name $buffer
      set new_net [[$inst findITerm CLK] getNet]
      set skew_inst "NULL"
      foreach iterm [$new_net getITerms] {
        if { [$iterm isOutputSignal] } {
          set skew_inst [$iterm getInst]
        }
      }
      if { $new_net == $clock_net || $skew_inst == "NULL"
           || [[$skew_inst getMaster] getName] ne "BUFx2_ASAP7_75t_R" } {
        utl::error FLW 1016 "eco: skew buffer $buffer for $name was not made"
      }
      $new_net setSigType CLOCK
      incr count
      utl::info FLW 1016 "eco: skew buffer [$skew_inst getName] on $name: setup was [format %.1f $setup], now [format %.1f [get_property $data slack_max]] ps"
    }
  }
  utl::info FLW 1017 "eco: $count skew buffers"
}

# Threshold-voltage swaps by odb alone: each combinational cell on a path
# that misses setup takes the SLVT flavour of its master, which has the same
# outline and pins, so its wires stay as routed and keep their extracted
# parasitics. The resizer's own swaps go through the global router, whose
# incremental pass took the routing off the swapped cells' nets (153 open
# nets in the tile's sign-off of this stage's earlier form). With
# flops set, the capture flop of such a path is swapped too, which takes
# about 8 ps of setup time off an SDFHx1. Launch flops keep their flavour,
# since a faster clock-to-output shortens the scan path to the next flop.
proc eco_vt_swaps { flops } {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set total 0
  for { set pass 0 } { $pass < 30 && [worst_slack -max] < 0 } { incr pass } {
    set swapped 0
    foreach path_end [find_timing_paths -path_delay max -group_path_count 1000 \
                        -endpoint_path_count 1 -slack_max 0] {
      set endpoint [get_full_name [$path_end pin]]
      foreach pin [[$path_end path] pins] {
        set cell [$pin instance]
        if { $cell eq "NULL" || $cell eq "" } {
          continue
        }
        set inst [sta::sta_to_db_inst $cell]
        if { $inst eq "NULL" || $inst eq "" } {
          continue
        }
        # Planned bus banks are dont_touch and keep their masters
        # (ODB-0368 on blk_bank3_102, ppe_top-route-5).
        if { [$inst isDoNotTouch] } {
          continue
        }
        set master [$inst getMaster]
        set name [$master getName]
        set flop [$master isSequential]
        if { ($flop && (!$flops || [get_full_name $pin] ne $endpoint))
             || ![regexp {^(.*_ASAP7_75t_)(L|R)$} $name -> stem] } {
          continue
        }
        # Clock buffers and gates keep their flavour
        set on_clock 0
        foreach iterm [$inst getITerms] {
          set net [$iterm getNet]
          if { !$flop && $net != "NULL" && [$net getSigType] eq "CLOCK" } {
            set on_clock 1
          }
        }
        set fast [$db findMaster ${stem}SL]
        if { $on_clock || $fast eq "NULL" || [$fast getWidth] != [$master getWidth] } {
          continue
        }
        if { $flop } {
          lappend ::eco_flop_swaps [list $inst $master]
        }
        $inst swapMaster $fast
        incr swapped
      }
    }
    utl::info FLW 997 "eco: pass $pass, $swapped cells swapped to SLVT, worst setup [format %.1f [worst_slack -max]] ps"
    if { $swapped == 0 } {
      break
    }
    incr total $swapped
  }
  return $total
}

if { !$::eco_route_edits } {
  set hold_before [worst_slack -min]
  set total [eco_vt_swaps $::eco_swap_flops]

  # Nothing repairs hold in this mode, so the flops go back to their old
  # flavour if their faster clock-to-output took hold below its margin.
  set hold_floor [expr { min($hold_before, $eco_hold_margin) }]
  if { [llength $::eco_flop_swaps] > 0 && [worst_slack -min] < $hold_floor } {
    foreach entry $::eco_flop_swaps {
      lassign $entry inst master
      $inst swapMaster $master
    }
    utl::info FLW 988 "eco: [llength $::eco_flop_swaps] flop swaps undone, hold [format %.1f [worst_slack -min]] ps"
    incr total -[llength $::eco_flop_swaps]
  } elseif { [llength $::eco_flop_swaps] > 0 } {
    utl::info FLW 988 "eco: [llength $::eco_flop_swaps] of the swaps are flops, hold [format %.1f [worst_slack -min]] ps"
  }
  set after [eco_slack]
  utl::info FLW 993 "eco: swaps only, $total cells; worst slack after repair [format %.1f $after] ps, on the routed parasitics"
  # Such a level also takes the edits where setup still misses after the
  # swaps: the final tile's second pass read -1.8
  # ps on one endpoint, where no cell of the path could be swapped
  # (ppe_tile-final-eco-1).
  if { $::eco_edits_on_miss && [worst_slack -max] < 0 } {
    set ::eco_route_edits 1
    utl::info FLW 1015 "eco: setup misses by [format %.1f [expr { -[worst_slack -max] }]] ps after the swaps, so cells are placed and routed again"
  } else {
    orfs_write_db $::env(RESULTS_DIR)/5_route.odb
    orfs_write_sdc $::env(RESULTS_DIR)/5_route.sdc
    exit
  }
}

# Swaps that keep the wires come first, before the global router is
# started, so that they keep their routing and parasitics.
set swapped [eco_vt_swaps 1]
utl::info FLW 989 "eco: $swapped cells swapped to SLVT, worst setup [format %.1f [worst_slack -max]] ps"

# Every cell's master before the other edits, to tell new and resized cells
# from unchanged ones afterwards
set eco_masters [dict create]
foreach inst [$block getInsts] {
  dict set eco_masters [$inst getName] [[$inst getMaster] getName]
}

remove_fillers

# Port buffers are made in odb, so they join the global route below
eco_port_buffers

# The repairs build their buffer trees from the global router's routes. On
# a database read from disk the router has none of its own, and buffering
# stopped on a net that no edit had touched (RSZ-0074, found route to 1
# pins, expected 2, ppe_tile-eco-1). The router also skips every net that
# has a wire. The wires are therefore set aside
# while the whole tile is routed globally again. Nets that the repairs
# change are then estimated from their global routes, and every other net
# keeps its extracted parasitics.
set eco_wires {}
foreach net [$block getNets] {
  set wire [$net getWire]
  if { ![$net isSpecial] && $wire != "NULL" } {
    $wire detach
    lappend eco_wires $net $wire
  }
}
global_route {*}$::env(GLOBAL_ROUTE_ARGS)
foreach {net wire} $eco_wires {
  $wire attach $net
}
estimate_parasitics -global_routing
eco_read_spef $spef
utl::info FLW 981 "eco: [expr { [llength $eco_wires] / 2 }] nets routed globally again, worst setup [format %.1f [worst_slack -max]] ps"

# The global router follows every edit once it is started, and an edit
# crashes it otherwise (signal 11 in addDirtyNet).
global_route -start_incremental

eco_sram_clock_buffers

# Slew and capacitance, then setup and hold. Threshold-voltage swaps were
# made above and would only take the wires off more nets here.
# Slew is repaired to 10% inside the limit: sign-off read one solver pin at
# 332.6 ps against 320 (ppe_solver-route-2) where the flow's extraction
# read it within the limit.
repair_design -slew_margin 10 -verbose
if { [worst_slack -max] < 0 } {
  # Buffering works on the worst path alone. Each move puts the nets that it
  # touches on estimates, and with every failing endpoint in view the tile's
  # repair took its worst slack from -4.6 to -6.8 ps (-5.9 ps once routed and
  # extracted, ppe_tile-eco-2). Pin swaps took it to -23.9 ps.
  if { $::eco_setup_buffering } {
    repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) \
      -repair_tns 0 -skip_vt_swap -skip_crit_vt_swap \
      -skip_buffer_removal -skip_gate_cloning -skip_pin_swap -skip_last_gasp -verbose
  } else {
    repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) \
      -repair_tns $::env(TNS_END_PERCENT) -sequence sizeup -skip_buffering \
      -skip_buffer_removal -skip_gate_cloning -skip_pin_swap -skip_last_gasp -verbose
  }
}
eco_useful_skew
# A level may add skew of its own where the flops' buffers cannot reach:
# flow/LEVEL/eco_routed.tcl then defines eco_level_skew.
if { [info procs eco_level_skew] ne "" } {
  eco_level_skew
}
if { [worst_slack -min] < $eco_hold_margin } {
  repair_timing -hold -hold_margin $eco_hold_margin -verbose
}
# A trial left 15 tile pins up to 2.5 ps over the slew limit after the
# setup repair, so slew is repaired once more at the end.
repair_design -slew_margin 10 -verbose

# ---------------------------------------------------------------------------
# Legalization of what changed
# ---------------------------------------------------------------------------
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [dict exists $eco_masters $name]
       && [dict get $eco_masters $name] eq [[$inst getMaster] getName] } {
    if { [$inst getPlacementStatus] eq "PLACED" } {
      $inst setPlacementStatus LOCKED
    }
  } else {
    lappend changed $inst
  }
}
utl::info FLW 996 "eco: [llength $changed] new or resized cells"
detailed_placement
foreach inst [$block getInsts] {
  if { [$inst getPlacementStatus] eq "LOCKED" } {
    $inst setPlacementStatus PLACED
  }
}
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net != "NULL" && ![$net isSpecial] && [$net getWire] != "NULL" } {
      odb::dbWire_destroy [$net getWire]
    }
  }
}
check_placement -verbose
# The final tile's 408 new and resized cells left a few gcells over
# capacity in the incremental route, which stopped the session
# (GRT-0116); the detailed router detours around such gcells.
global_route -end_incremental -allow_congestion

set after [eco_slack]
utl::info FLW 993 "eco: worst slack after repair [format %.1f $after] ps, changed nets on global-route parasitics"

# The resizer's edits take the routing off the nets of every cell that they
# touch, not only those destroyed above (858 nets for 329 cells on the
# tile), so the nets to route are counted by their missing wires.
set unrouted [llength [eco_unrouted_nets]]
utl::info FLW 992 "eco: $unrouted nets to route again"
if { $unrouted > 0 } {
  orfs_write_db $edited
} else {
  filler_placement $::env(FILL_CELLS)
  global_connect
  orfs_write_db $::env(RESULTS_DIR)/5_route.odb
  orfs_write_sdc $::env(RESULTS_DIR)/5_route.sdc
}
