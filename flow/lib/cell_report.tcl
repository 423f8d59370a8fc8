# ===========================================================================
# cell_report.tcl  Cell counts flat, per unit and per Vt
# ===========================================================================

read_db $::env(ODB_FILE)
source $::env(PROJECT_ROOT)/flow/$::env(DESIGN_NAME)/targets.tcl

set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]

# Taps, fill and decap are physical only and are not counted as cells.
proc cell_counted { master } {
  return [expr { ![$master isBlock] && ![regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]] }]
}

set total 0
set area  0.0
set flops 0
set units [dict create]
set unit_flops [dict create]
set vts   [dict create L 0 R 0 SL 0]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { ![cell_counted $master] } {
    continue
  }
  set cell_area [expr { double([$master getWidth]) * [$master getHeight] / $dbu / $dbu }]
  set unit [lindex [split [$inst getName] /] 0]
  if { $unit eq [$inst getName] } {
    set unit "(level own)"
  }
  dict incr units $unit
  regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> vt
  dict incr vts $vt
  if { [regexp {^(SDF|DFF)} [$master getName]] } {
    incr flops
    dict incr unit_flops $unit
  }
  incr total
  set area [expr { $area + $cell_area }]
}

set out [open $::env(REPORT_FILE) w]
puts $out [format "%-28s %8s" "level" $::env(DESIGN_NAME)]
puts $out [format "%-28s %8d" "cells" $total]
puts $out [format "%-28s %8d" "cells planned" $target_cells]
puts $out [format "%-28s %8.1f" "cells against plan (%)" [expr { 100.0 * $total / $target_cells }]]
puts $out [format "%-28s %8.1f" "cell area (um2)" $area]
puts $out [format "%-28s %8d" "flops" $flops]
foreach vt {L R SL} {
  puts $out [format "%-28s %8d %6.1f%%" "Vt $vt" [dict get $vts $vt] \
    [expr { 100.0 * [dict get $vts $vt] / max(1, $total) }]]
}
puts $out ""
puts $out [format "%-40s %8s %7s %7s" "unit" "cells" "share" "flops"]
foreach {unit count} [lsort -stride 2 -index 1 -integer -decreasing $units] {
  set unit_flop_count [expr { [dict exists $unit_flops $unit] ? [dict get $unit_flops $unit] : 0 }]
  puts $out [format "%-40s %8d %6.1f%% %7d" $unit $count [expr { 100.0 * $count / $total }] \
    $unit_flop_count]
}
close $out
puts [exec cat $::env(REPORT_FILE)]
