# ===========================================================================
# strap_into_tile.tcl  Bad input for flow/lib/grid_trim.tcl
# ===========================================================================
# Adds a 5.7 um M5 piece of VDD that runs into u_tile0 below its top edge,
# where the grid's 0.33 um via landing pieces stand, to a copy of the final
# top's hold stage database (ODB_FILE, rewritten in place). grid_trim.tcl
# must then stop with FLW-1030 (a strap, not a via's landing piece) and
# write nothing.
#
#   cp build/final/flow/ppe_top/hold.odb DIR/5_route.odb
#   ODB_FILE=DIR/5_route.odb openroad -exit -no_splash tests/cases/checks/grid_trim/strap_into_tile.tcl
#   then run flow/lib/grid_trim.tcl on DIR (RESULTS_DIR=DIR)
read_db $::env(ODB_FILE)
set block [ord::get_db_block]
set swire [lindex [[$block findNet VDD] getSWires] 0]
set layer [[$block getTech] findLayer M5]
odb::dbSBox_create $swire $layer 17412 237000 17532 242739 STRIPE
write_db $::env(ODB_FILE)
