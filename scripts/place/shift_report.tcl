# ===========================================================================
# shift_report.tcl  A placed database against its base database
# ===========================================================================

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ODB_FILE)
read_sdc [file rootname $::env(ODB_FILE)].sdc
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(PROJECT_ROOT)/flow/lib/place_shift.tcl

set block [ord::get_db_block]
set base_db [odb::dbDatabase_create]
odb::read_db $base_db $::env(BASE_DB)
set base_block [[$base_db getChip] getBlock]

set places      [shift_places $block]
set base_places [shift_places $base_block]

# Instances of the base's name and master
set shared [dict create]
dict for {name place} $places {
  set base [$base_block findInst $name]
  if { $base != "NULL" && [dict exists $base_places $name] \
       && [[$base getMaster] getName] eq [[[$block findInst $name] getMaster] getName] } {
    dict set shared $name [dict get $base_places $name]
  }
}
lassign [shift_moves $shared $places] moved mean largest

# Renumbered gates can share a name and master with an unrelated base gate,
# so moves beyond a few rows are counted apart.
set dbu [$block getDbUnitsPerMicron]
set near 0
dict for {name place} $shared {
  lassign $place x0 y0
  lassign [dict get $places $name] x1 y1
  if { $x0 != $x1 || $y0 != $y1 } {
    if { abs($x1 - $x0) + abs($y1 - $y0) <= 2 * $dbu } {
      incr near
    }
  }
}
lassign [shift_timing] wns tns

set out [open $::env(REPORT_FILE) w]
puts $out [format "%-36s %12d" "movable cells" [dict size $places]]
puts $out [format "%-36s %12d" "base name and master" [dict size $shared]]
puts $out [format "%-36s %12d" "  on their base place" [expr { [dict size $shared] - $moved }]]
puts $out [format "%-36s %12d" "  moved" $moved]
puts $out [format "%-36s %12d" "  moved at most 2 um" $near]
puts $out [format "%-36s %12.2f" "  mean move of the moved (um)" $mean]
puts $out [format "%-36s %12.2f" "  largest move (um)" $largest]
puts $out [format "%-36s %12.0f" "HPWL (um)" [shift_hpwl]]
puts $out [format "%-36s %12.1f" "setup worst slack (ps)" $wns]
puts $out [format "%-36s %12.1f" "setup TNS (ps)" $tns]
close $out
puts [exec cat $::env(REPORT_FILE)]
