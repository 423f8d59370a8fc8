# ===========================================================================
# clock.tcl  Top level clock tree hooks
# ===========================================================================

source $::env(PROJECT_ROOT)/flow/lib/clock.tcl
source $::env(PROJECT_ROOT)/flow/ppe_top/trunk.tcl
clock_prepare

# The tree builder builds the trees below the region taps and the clock
# gates only (trunk.tcl); the trunk from the clock port to them is built
# and balanced after it, in clock_post.tcl. The net names are passed as one
# plain string: as a Tcl list, names with brackets come in braces, which the
# tree builder does not find (CTS-0056).
trunk_split
set ::env(POST_CTS_TCL) $::env(PROJECT_ROOT)/flow/ppe_top/clock_post.tcl
set ::env(CTS_ARGS) [list -sink_clustering_enable -repair_clock_nets -obstruction_aware \
  -buf_list $::env(CTS_BUF_LIST) -clk_nets [join [concat $::trunk_tap_nets $::trunk_gated_nets] " "]]

# The engine legalizes the tree right after building it with the stock
# reach; every legalization of this stage takes the level's own reach
# (fences.tcl).
source $::env(PROJECT_ROOT)/flow/ppe_top/fences.tcl
fences_wrap_legalizer
