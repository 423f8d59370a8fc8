# ===========================================================================
# clock.tcl  Top level clock tree hooks
# ===========================================================================

source $::env(PROJECT_ROOT)/flow/lib/clock.tcl
clock_prepare

# The tree builder avoids the partitions, which have no rows over them. The
# top's gated trees (the profile buffer's shift clock, the request engine's
# buffer clocks) hang below leaves of the register tree. Level balancing is
# asked for across them; in the first trial against the partitions' hand-off
# views it changed nothing (hold after the tree -112.9 ps on 2,344
# endpoints with and without it), and the register arrivals still spread
# from 625 to 967 ps at the slow corner.
set ::env(CTS_ARGS) [list -sink_clustering_enable -repair_clock_nets -obstruction_aware \
  -balance_levels -buf_list $::env(CTS_BUF_LIST)]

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
