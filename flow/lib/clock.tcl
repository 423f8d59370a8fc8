# ===========================================================================
# clock.tcl  Clock tree preparation and repair around the tree
# ===========================================================================

# ---------------------------------------------------------------------------
# Before the tree
# ---------------------------------------------------------------------------
# The platform estimates clock wires at 51 ohm/um, and M5 has 19, so the
# tree is built and timed on M5's own values.
proc clock_prepare { } {
  set_wire_rc -clock -layer M5

  # Settings that the engine reads after this hook. Its own repair after
  # the tree would time ports against the ideal clock, so repair runs in
  # the hook that follows, once the SDC is read again.
  set ::env(CTS_BUF_LIST)           BUFx12_ASAP7_75t_L
  set ::env(SKIP_CTS_REPAIR_TIMING) 1
  set ::env(POST_CTS_TCL)           $::env(PROJECT_ROOT)/flow/lib/clock_tree_built.tcl

  # The tree builder puts SRAMs on a macro tree of their own, clocked well
  # before the flops, which costs hold buffers on every SRAM input. Their
  # clock pins are taken off the net here and hung on the register tree
  # after it is built.
  set ::clock_sram_pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { ![string match fake* [[$inst getMaster] getName]] } {
      continue
    }
    foreach iterm [$inst getITerms] {
      if { [[$iterm getMTerm] getName] in {clk wclk rclk} && [$iterm getNet] != "NULL" } {
        lappend ::clock_sram_pins [list $iterm [$iterm getNet]]
        $iterm disconnect
      }
    }
  }
  utl::info FLW 961 "clock: [llength $::clock_sram_pins] SRAM clock pins held off the tree"
}

# ---------------------------------------------------------------------------
# After the tree
# ---------------------------------------------------------------------------
# True when a leaf net is fed, through tree buffers only, from the net.
proc clock_net_below { leaf root } {
  set net $leaf
  for { set depth 0 } { $depth < 64 && $net != "NULL" } { incr depth } {
    if { $net eq $root } {
      return 1
    }
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver [$iterm getInst]
      }
    }
    if { $driver == "NULL" || ![regexp {^(BUF|INV|CLKBUF|HB)} [[$driver getMaster] getName]] } {
      return 0
    }
    set net [[$driver findITerm A] getNet]
  }
  return 0
}

# Each SRAM clock pin joins the leaf net of the nearest flop below its old
# net, so the SRAM is clocked with the registers around it and a gated
# clock never takes the place of a free one.
proc clock_attach_srams_leaf { } {
  set block [ord::get_db_block]
  foreach entry $::clock_sram_pins {
    lassign $entry iterm root
    set box [[$iterm getInst] getBBox]
    set pin_x [$box xMin]
    set pin_y [expr { ([$box yMin] + [$box yMax]) / 2 }]
    set best_net "NULL"
    set best_distance 1e18
    set below [dict create]
    foreach inst [$block getInsts] {
      if { ![regexp {^SDF} [[$inst getMaster] getName]] } {
        continue
      }
      set net [[$inst findITerm CLK] getNet]
      if { $net == "NULL" } {
        continue
      }
      if { ![dict exists $below $net] } {
        dict set below $net [clock_net_below $net $root]
      }
      if { ![dict get $below $net] } {
        continue
      }
      set flop [$inst getBBox]
      set distance [expr { abs([$flop xMin] - $pin_x) + abs([$flop yMin] - $pin_y) }]
      if { $distance < $best_distance } {
        set best_distance $distance
        set best_net $net
      }
    }
    if { $best_net == "NULL" } {
      set best_net $root
    }
    $iterm connect $best_net
  }
}

# Each SRAM clock pin is 25 fF. Hung straight on a leaf net, the leaf's
# sinks and the SRAM pins saw clock slews of 121.5 ps against the 60 ps
# limit (ppe_tile-route-4). So every SRAM's clock pins get a clock buffer
# of their own, placed beside the edge that holds them and driven from the
# leaf net that the pins were given. The buffers are made in odb, because
# insert_buffer stops on EST-0104 (inconsistent parasitics state) once the
# stage has estimated parasitics.
proc clock_attach_srams { } {
  clock_attach_srams_leaf
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set count 0
  foreach entry $::clock_sram_pins {
    set iterm [lindex $entry 0]
    set inst [$iterm getInst]
    set net [$iterm getNet]
    set pins {}
    foreach other [$inst getITerms] {
      if { [[$other getMTerm] getName] in {clk wclk rclk} && [$other getNet] eq $net } {
        lappend pins $other
      }
    }
    # An SRAM whose pins share a net is buffered once
    if { [lindex $pins 0] ne $iterm } {
      continue
    }
    lassign [$iterm getAvgXY] ok x y
    set box [$inst getBBox]
    set side [expr { $x - [$box xMin] < [$box xMax] - $x ? -3.0 : 3.0 }]
    set name clock_sram_buf_$count
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx12_ASAP7_75t_L] $name]
    $buffer setLocation [expr { int($x + $side * $dbu) }] $y
    $buffer setPlacementStatus PLACED
    set out [odb::dbNet_create $block ${name}_net]
    $out setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $out
    foreach load $pins {
      $load disconnect
      $load connect $out
    }
    incr count
  }
  utl::info FLW 962 "clock: $count SRAM clock buffers"
}

# Port budgets follow the clock's mean arrival once the tree is built, so
# the level's SDC is read again with the tree in place before repair.
proc clock_repair { } {
  clock_attach_srams
  set ::clock_tree_built 1
  read_sdc $::env(SDC_FILE)
  estimate_parasitics -placement
  repair_timing_helper
  detailed_placement
  check_placement -verbose
  global_connect
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
}
