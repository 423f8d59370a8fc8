# ===========================================================================
# place_report.tcl  Timing, utilization and congestion after placement
# ===========================================================================

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ODB_FILE)
read_sdc [file rootname $::env(ODB_FILE)].sdc
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]
set out   [open $::env(REPORT_DIR)/place_summary.txt w]

# ---------------------------------------------------------------------------
# Timing
# ---------------------------------------------------------------------------
# The timer works in seconds.
set wns  [expr { [sta::worst_slack_cmd max] * 1e12 }]
set tns  [expr { [sta::total_negative_slack_cmd max] * 1e12 }]
set hold [expr { [sta::worst_slack_cmd min] * 1e12 }]
puts $out [format "%-28s %10.1f" "setup WNS (ps)" [expr { min(0.0, $wns) }]]
puts $out [format "%-28s %10.1f" "setup worst slack (ps)" $wns]
puts $out [format "%-28s %10.1f" "setup TNS (ps)" $tns]
puts $out [format "%-28s %10.1f" "hold worst slack (ps)" $hold]

report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 \
  -fields {fanout} -format end > $::env(REPORT_DIR)/place_endpoints.txt
report_checks -path_delay max -group_path_count 5 -fields {fanout cap slew} \
  > $::env(REPORT_DIR)/place_paths.txt

# Failing endpoints grouped by register, bus bits together, each with the
# start, slack and stage count of its worst path.
proc path_group { pin } {
  regsub -all {\[[0-9]+\]} [get_full_name $pin] {[*]} name
  regsub {/[A-Z]+$} $name {} name
  return $name
}

set groups [dict create]
foreach path_end [find_timing_paths -path_delay max -group_path_count 100000 \
                    -endpoint_path_count 1 -slack_max 0] {
  set key [path_group [get_property $path_end endpoint]]
  set slack [get_property $path_end slack]
  if { ![dict exists $groups $key] } {
    set stages {}
    foreach point [get_property $path_end points] {
      regsub {/[^/]+$} [get_full_name [get_property $point pin]] {} instance
      lappend stages $instance
    }
    dict set groups $key [list 0 $slack [path_group [get_property $path_end startpoint]] \
      [expr { [llength [lsort -unique $stages]] - 1 }]]
  }
  dict set groups $key [lreplace [dict get $groups $key] 0 0 \
    [expr { [lindex [dict get $groups $key] 0] + 1 }]]
}
set failing [open $::env(REPORT_DIR)/place_violations.txt w]
puts $failing [format "%-60s %5s %8s %6s  %s" endpoint count slack stages "worst start"]
dict for {key value} $groups {
  lassign $value count slack start stages
  puts $failing [format "%-60s %5d %8.1f %6d  %s" $key $count $slack $stages $start]
}
close $failing

# ---------------------------------------------------------------------------
# Utilization
# ---------------------------------------------------------------------------
# Standard cells with buffers, clock tree, taps and ties, without fill or
# decap, over the core minus the macro footprints.
set core      [$block getCoreArea]
set core_area [expr { double([$core dx]) * [$core dy] / $dbu / $dbu }]
set macro_area 0.0
set cell_area  0.0
set cells      0
set logic      0
set vts [dict create L 0 R 0 SL 0]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr { double([$master getWidth]) * [$master getHeight] / $dbu / $dbu }]
  if { [$master isBlock] } {
    set macro_area [expr { $macro_area + $area }]
  } elseif { ![regexp {^(FILLER|DECAP)} [$master getName]] } {
    set cell_area [expr { $cell_area + $area }]
    incr cells
    if { ![regexp {^TAPCELL} [$master getName]] \
         && [regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> vt] } {
      dict incr vts $vt
      incr logic
    }
  }
}
puts $out [format "%-28s %10.1f" "core area (um2)" $core_area]
puts $out [format "%-28s %10.1f" "macro area (um2)" $macro_area]
puts $out [format "%-28s %10.1f" "cell area (um2)" $cell_area]
puts $out [format "%-28s %10d" "placed cells" $cells]
foreach vt {L R SL} {
  puts $out [format "%-28s %10.1f" "Vt $vt (% of cells)" [expr { 100.0 * [dict get $vts $vt] / max(1, $logic) }]]
}
puts $out [format "%-28s %10.1f" "utilization (%)" \
  [expr { 100.0 * $cell_area / ($core_area - $macro_area) }]]

# ---------------------------------------------------------------------------
# Congestion
# ---------------------------------------------------------------------------
# A trial global route on the placed design, not saved, gives the overflow.
source $::env(FASTROUTE_TCL)
utl::teeStringBegin
set failed [catch { global_route -allow_congestion -congestion_iterations 20 -verbose \
  -congestion_report_file $::env(REPORT_DIR)/place_congestion.rpt }]
set route_log [utl::teeStringEnd]
if { $failed || ![regexp -line {^Total\s+\d+\s+\d+\s+\S+%\s+\S+\s*/\s*\S+\s*/\s*(\d+)} $route_log -> overflow] } {
  puts $out [format "%-28s %10s" "global route overflow" "unknown"]
} else {
  puts $out [format "%-28s %10d" "global route overflow" $overflow]
}
set congestion [open $::env(REPORT_DIR)/place_congestion.txt w]
puts $congestion $route_log
close $congestion
close $out
puts [exec cat $::env(REPORT_DIR)/place_summary.txt]
