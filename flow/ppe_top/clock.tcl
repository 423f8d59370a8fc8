# ===========================================================================
# clock.tcl  Top level clock tree hooks
# ===========================================================================

source $::env(PROJECT_ROOT)/flow/lib/clock.tcl
clock_prepare

# The tree builder avoids the partitions, which have no rows over them.
set ::env(CTS_ARGS) [list -sink_clustering_enable -repair_clock_nets -obstruction_aware \
  -buf_list $::env(CTS_BUF_LIST)]

# The engine legalizes the tree right after building it with the stock
# reach, and cells that the tree builder leaves over the tile row then have
# no row within it. Every legalization of this stage takes the level's own
# reach, and cells standing in a tap fence join its group first.
source $::env(PROJECT_ROOT)/flow/lib/fences.tcl
rename detailed_placement clock_legalize_stock
proc detailed_placement { args } {
  fences_adopt
  clock_legalize_stock {*}$::env(DETAIL_PLACEMENT_ARGS) {*}$args
}
