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
foreach bank {tap_west_bank tap_east_bank blk_bank3 col_bank3} {
  report_checks -path_delay max -through [get_pins ${bank}_*/Y] -fields {slew cap} -digits 1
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
    } elseif { [regexp {^(tap_west_bank|tap_east_bank|blk_bank|col_bank)} $name] } {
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
