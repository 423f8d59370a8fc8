# ===========================================================================
# abstract.tcl  Partition views for one corner
# ===========================================================================

# Runs once per corner in its own session, with CORNER set, so the engine's
# library list holds that corner only. The finished database is timed on its
# extracted SPEF (VIEW_SPEF) with the built tree. The plan views, written
# from the database after the clock tree, have no SPEF (VIEW_SPEF empty) and
# are timed on placement parasitics.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ODB_FILE)

# The level's own SDC is read without the clock port's driving cell, which
# write_timing_model would add into every arc, and without source latency.
set ::skip_clock_driver 1
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
if { $::env(VIEW_SPEF) ne "" } {
  read_spef $::env(VIEW_SPEF)
} else {
  estimate_parasitics -placement
}
set_clock_latency -source 0 [all_clocks]

set name $::env(DESIGN_NAME)
write_timing_model -library_name ${name}_$::env(CORNER) -cell_name $name \
  $::env(VIEW_DIR)/${name}_$::env(CORNER).lib
if { $::env(CORNER) eq "WC" } {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_DIR)/$name.lef
}
