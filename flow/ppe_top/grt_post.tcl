# ===========================================================================
# grt_post.tcl  Top level: timing on global route parasitics
# ===========================================================================

source $::env(PROJECT_ROOT)/flow/ppe_top/plan.tcl

estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators

# Worst paths
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 \
  -fields {nets cap slew fanout} -digits 1

# Worst path through the last bank of each planned bus
foreach bank {tap_west_bank tap_east_bank blk_bank3 col_bank3 col_u_tile3_bankw2 reg_bankw1 reg_banke1} {
  set objects [get_pins -quiet ${bank}_*/Y]
  if { [llength $objects] > 0 } {
    report_checks -path_delay max -through $objects -fields {slew cap} -digits 1
  }
}

# Worst setup and hold slack of each crossing bus
foreach {bus pins} {
  "tap, west to middle"     {tap_west_bank_*/Y}
  "tap, middle to east"     {tap_east_bank_*/Y}
  "block bus"               {blk_bank0_*/Y}
  "column broadcast"        {col_bank0_*/Y}
  "col_out, u_tile0"        {u_tile0/col_out_*}
  "col_out, u_tile1"        {u_tile1/col_out_*}
  "col_out, u_tile2"        {u_tile2/col_out_*}
  "col_out, u_tile3"        {u_tile3/col_out_*}
  "reg_ write"              {reg_bank0_*/Y}
  "reg_ read, u_tile0"      {u_tile0/reg_r*}
  "reg_ read, u_tile1"      {u_tile1/reg_r*}
  "reg_ read, u_tile2"      {u_tile2/reg_r*}
  "reg_ read, u_tile3"      {u_tile3/reg_r*}
  "reg_ read, u_solver"     {u_solver/reg_r*}
  "local registers, write"  {local_write_bank1_*/Y}
  "local registers, read"   {local_read_bank1_*/Y}
  "seq_ starts"             {seq_bank0_*/Y}
  "seq_ status"             {u_tile*/seq_*_done u_tile*/seq_load_req u_solver/seq_solve_busy}
  "res_"                    {u_solver/res_*}
  "reset"                   {reset_bank0_*/Y}
  "scan_in"                 {u_tile*/scan_in* u_solver/scan_in*}
  "scan_out"                {u_tile*/scan_out* u_solver/scan_out*}
} {
  set objects [get_pins -quiet $pins]
  foreach kind {max min} {
    set slack($kind) none
    if { [llength $objects] == 0 } {
      continue
    }
    set ends [find_timing_paths -path_delay $kind -through $objects -group_path_count 1]
    if { [llength $ends] > 0 } {
      set slack($kind) [format %.1f [get_property [lindex $ends 0] slack]]
    }
  }
  utl::info FLW 956 [format "bus %-22s setup %8s ps, hold %8s ps" $bus $slack(max) $slack(min)]
}

# Scan links
# Hold slack of the SI pin of every top flop, with the link's kind: the
# QN of a flop on the same leaf net, of a flop on another leaf, or a delay
# buffer, so that the route's slack can be held against the tree stage's.
set links [open $::env(REPORTS_DIR)/scan_links.txt w]
set kinds [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  set si [$inst findITerm SI]
  if { $si == "NULL" || [$si getNet] == "NULL" || [$inst findITerm CLK] == "NULL" } {
    continue
  }
  set kind buffer
  foreach iterm [[$si getNet] getITerms] {
    if { [$iterm isOutputSignal] } {
      set driver [$iterm getInst]
      if { [[$iterm getMTerm] getName] eq "QN" } {
        set kind [expr { [[$driver findITerm CLK] getNet] eq [[$inst findITerm CLK] getNet] ? "leaf" : "other" }]
      } elseif { [[$driver getMaster] isBlock] || [$driver findITerm CLK] != "NULL" } {
        set kind other
      }
    }
  }
  set link_slack [get_property [sta::find_pin "[$inst getName]/SI"] slack_min]
  puts $links "[$inst getName] $kind $link_slack"
  if { [string is double -strict $link_slack] } {
    dict lappend kinds $kind $link_slack
  }
}
close $links
dict for {kind slacks} $kinds {
  set slacks [lsort -real $slacks]
  set below 0
  foreach link_slack $slacks {
    if { $link_slack < 0.0 } {
      incr below
    }
  }
  utl::info FLW 966 [format "scan links from %-6s %5d, worst hold %.1f ps, %d below 0" \
    $kind [llength $slacks] [lindex $slacks 0] $below]
}

# Clock arrivals
# Mean register arrival of the top's own registers in each fence, and of
# each partition (its pin's arrival plus the mean of its view's clock tree
# paths), at the slow corner (latest) and the fast corner (earliest)
source $::env(PROJECT_ROOT)/flow/ppe_top/trunk.tcl
set block [ord::get_db_block]
set groups [dict create]
set total(max) 0.0
set total(min) 0.0
set registers 0
foreach inst [$block getInsts] {
  if { ![regexp {^(SDF|DFF|DLL)} [[$inst getMaster] getName]] || [$inst findITerm CLK] == "NULL" } {
    continue
  }
  set pin [sta::find_pin "[$inst getName]/CLK"]
  set late [get_property $pin arrival_max_rise]
  set early [get_property $pin arrival_min_rise]
  if { ![string is double -strict $late] || abs($late) > 1e6 } {
    continue
  }
  set group [$inst getGroup]
  dict lappend groups [expr { $group eq "NULL" ? "none" : [$group getName] }] [list $late $early]
  set total(max) [expr { $total(max) + $late }]
  set total(min) [expr { $total(min) + $early }]
  incr registers
}
set mean(max) [expr { $total(max) / max(1, $registers) }]
set mean(min) [expr { $total(min) / max(1, $registers) }]
utl::info FLW 960 [format "clock: %d top registers, mean arrival %.1f ps slow, %.1f ps fast" \
  $registers $mean(max) $mean(min)]
dict for {group pairs} $groups {
  set sum(max) 0.0
  set sum(min) 0.0
  set low 1e9
  set high -1e9
  foreach pair $pairs {
    lassign $pair late early
    set sum(max) [expr { $sum(max) + $late }]
    set sum(min) [expr { $sum(min) + $early }]
    set low [expr { min($low, $late) }]
    set high [expr { max($high, $late) }]
  }
  set count [llength $pairs]
  utl::info FLW 963 [format "clock: fence %-10s %5d registers, mean %.1f ps slow (%.1f to %.1f), %.1f ps fast" \
    $group $count [expr { $sum(max) / $count }] $low $high [expr { $sum(min) / $count }]]
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { ![$master isBlock] || [string match fakeram* [$master getName]] } {
    continue
  }
  set pin [sta::find_pin "[$inst getName]/clk"]
  set late [expr { [get_property $pin arrival_max_rise] + [trunk_block_latency [$master getName] WC] }]
  set early [expr { [get_property $pin arrival_min_rise] + [trunk_block_latency [$master getName] BC] }]
  utl::info FLW 964 [format "clock: %-8s pin %.1f ps slow, %.1f ps fast, mean register arrival %+.1f ps slow, %+.1f ps fast from the top's" \
    [$inst getName] [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise] \
    [expr { $late - $mean(max) }] [expr { $early - $mean(min) }]]
}

# Cells in the channels
set dbu [$block getDbUnitsPerMicron]
dict for {key area} [plan_channels] {
  lassign $area x0 y0 x1 y1
  set kinds [dict create]
  set others {}
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] isBlock] } {
      continue
    }
    set box [$inst getBBox]
    set x [expr { ([$box xMin] + [$box xMax]) / 2.0 / $dbu }]
    set y [expr { ([$box yMin] + [$box yMax]) / 2.0 / $dbu }]
    if { $x < $x0 || $x > $x1 || $y < $y0 || $y > $y1 } {
      continue
    }
    set name [$inst getName]
    set group [$inst getGroup]
    if { [string match TAPCELL* [[$inst getMaster] getName]] } {
      dict incr kinds taps
    } elseif { [regexp {^[a-z0-9_]+_bank} $name] } {
      dict incr kinds banks
    } elseif { [string match trunk_* $name] } {
      dict incr kinds trunk
    } elseif { $group ne "NULL" } {
      dict incr kinds "fence [$group getName]"
    } else {
      dict incr kinds other
      lappend others $name
    }
  }
  utl::info FLW 992 "channel $key: $kinds"
  if { [llength $others] > 0 } {
    utl::info FLW 993 "channel $key, unplanned cells: [lrange $others 0 19]"
  }
}

# Congestion picture, where the session can draw one
set picture [list -width 2000 -display_option {"Heat Maps/Routing Congestion" true}]
foreach layer {M8 M9 V7 V8} {
  lappend picture -display_option [list "Layers/$layer" false]
}
if { [catch { save_image {*}$picture $::env(REPORTS_DIR)/congestion.png } message] } {
  utl::warn FLW 994 "no congestion picture: $message"
}
