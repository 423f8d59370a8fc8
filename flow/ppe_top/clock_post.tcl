# ===========================================================================
# clock_post.tcl  Top level: trunk, then repair once the clock tree stands
# ===========================================================================

trunk_build

# As clock_repair (flow/lib/clock.tcl), with room for more hold buffers:
# the top's hold repair after the tree stopped at the resizer's default of
# 20% of the instances (RSZ-0060).
clock_attach_srams
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
estimate_parasitics -placement

# Scan inputs of the partitions
# Flat timing of ppe_top-route-4 found scan_in of u_tile0 and u_tile1 up to
# 26.5 ps short of hold at FF, where the chains' first flops sit late in
# the tiles' trees. Every partition scan_in whose hold slack in the top's
# view is below 45 ps gets delay buffers on its top net, beside the pin,
# until it reaches that: the flat miss on top of the 15 ps repair margin.
set scan_margin 45.0
set scan_pads 0
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
foreach pin [get_pins {u_tile*/scan_in[*] u_solver/scan_in[*]}] {
  lassign [[sta::sta_to_db_pin $pin] getAvgXY] ok x y
  for { set k 0 } { $k < 12 } { incr k } {
    set slack [get_property $pin slack_min]
    if { ![string is double -strict $slack] || $slack >= $scan_margin } {
      break
    }
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -net [$pin net] -load_pins [list $pin] \
      -location [list [expr { double($x) / $dbu }] [expr { double($y) / $dbu - 14.0 }]] \
      -buffer_name scan_hold -net_name scan_hold_net
    incr scan_pads
  }
}
utl::info FLW 955 "clock: $scan_pads delay buffers on partition scan inputs"

# Scan links below one tap
# A shift path between two of the top's flops runs from QN to SI with no
# logic and no partition, so its hold reads alike in the top's view, the
# flat analysis and sign-off. Where both flops hang below the same region
# tap or clock gate, the skew between them lies in that tap's own tree,
# and global route changed the hold slack of such links by -6.3 to +5.9 ps
# and left none below 2 ps (ppe_top-busplan-3). They are repaired to a
# hold margin of 5 ps rather than the 15 ps that paths into the
# partitions keep. On one tree, 1,401 shift links took hold buffers with
# the 15 ps margin and 625 with this rule, nearly all of them between two
# taps.
proc scan_clock_source { inst } {
  set net [[$inst findITerm CLK] getNet]
  for { set depth 0 } { $depth < 32 && $net != "NULL" } { incr depth } {
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver [$iterm getInst]
      }
    }
    if { $driver == "NULL" || [string match trunk_* [$driver getName]] \
      || ![regexp {^(BUF|INV|CLKBUF|HB)} [[$driver getMaster] getName]] } {
      return $driver
    }
    set net [[$driver findITerm A] getNet]
  }
  return "NULL"
}

set scan_margin_tap 5.0
set tap_links {}
foreach inst [[ord::get_db_block] getInsts] {
  set si [$inst findITerm SI]
  if { $si == "NULL" || [$si getNet] == "NULL" || [$inst findITerm CLK] == "NULL" } {
    continue
  }
  foreach iterm [[$si getNet] getITerms] {
    if { [$iterm isOutputSignal] && [[$iterm getMTerm] getName] eq "QN" } {
      set source [scan_clock_source $inst]
      if { $source != "NULL" && $source eq [scan_clock_source [$iterm getInst]] } {
        lappend tap_links [$inst getName]
      }
    }
  }
}
utl::info FLW 959 "clock: [llength $tap_links] scan links below one tap, hold margin $scan_margin_tap ps"
foreach name $tap_links {
  set_disable_timing -from CLK -to SI [get_cells $name]
}
repair_timing_helper -max_buffer_percent 40
foreach name $tap_links {
  unset_disable_timing -from CLK -to SI [get_cells $name]
}
repair_timing -hold -hold_margin $scan_margin_tap -max_buffer_percent 40 -verbose
detailed_placement
check_placement -verbose
global_connect

# Slack after legalization, which moves cells up to the level's reach
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
