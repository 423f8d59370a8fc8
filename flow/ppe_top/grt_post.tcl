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

# Cells in the channels
set block [ord::get_db_block]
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
