# ===========================================================================
# grt.tcl  Top level global routing settings
# ===========================================================================

# Sourced before global routing. With the floorplan's reserves (25% on M2
# to M5, 10% on M6 and M7), the top's first global route against the
# partitions' hand-off views still overflowed after 30 extra passes (48
# minutes): 44 gcells over by one track each, in the channel between the
# solver and the third tile (18 to 21 tracks of capacity) and over the
# third tile, where only M6 and M7 pass (3 tracks). The reserves are cut
# to 15% and 5%, which gives such gcells one to three tracks more. The
# placer keeps reading the floorplan's values.
set_global_routing_layer_adjustment M2-M5 0.15
set_global_routing_layer_adjustment M6-M7 0.05

# A few gcells over by one track are left to the detailed router, which
# can detour around them, rather than stopping the stage. The engine's
# incremental routes after repair are given the same allowance, since
# without it the first of them stopped the stage on the overflow left by
# the full route (GRT-0116).
set ::env(GLOBAL_ROUTE_ARGS) \
  "-congestion_iterations 30 -congestion_report_iter_step 5 -allow_congestion -verbose"
if { [info commands grt_route_stock] eq "" } {
  rename global_route grt_route_stock
}
proc global_route { args } {
  if { "-end_incremental" in $args && "-allow_congestion" ni $args } {
    lappend args -allow_congestion
  }
  grt_route_stock {*}$args
}

# The clock nets lose the tree's non-default rule (double spacing). With
# it, every 30 passes that left gcells over in the channel above the
# solver's east end ended by taking the rule off one clock net (GRT-0273)
# and starting 30 more. Three such rounds took 71 minutes and left 134
# gcells over (ppe_top-route-2, third global route).
foreach net [[ord::get_db_block] getNets] {
  if { [$net getNonDefaultRule] != "NULL" } {
    $net setNonDefaultRule NULL
  }
}

# The engine's slew repair on global route parasitics took about 3 minutes
# for each 1,000 drivers, and over an hour for the top (ppe_top-route-2).
# The stage repairs setup and hold only (grt_post.tcl), and slew misses are
# judged at sign-off.
set ::env(SKIP_INCREMENTAL_REPAIR) 1
set ::env(POST_GLOBAL_ROUTE_TCL) $::env(PROJECT_ROOT)/flow/ppe_top/grt_post.tcl

# Slew repair after global routing buffers long wires, and places some of
# the new buffers over the partitions, where there are no rows. The
# engine's legalization after it took the stock reach (500 sites, 100
# rows), and 194 of 603 buffers found no row within it (DPL-0036 in the
# first global route against the hand-off views). As in the clock tree
# stage, every legalization here takes the level's reach, and cells in a
# tap fence, or between one and the die edge, join its group first.
source $::env(PROJECT_ROOT)/flow/ppe_top/fences.tcl
if { [info commands grt_legalize_stock] eq "" } {
  rename detailed_placement grt_legalize_stock
}
proc detailed_placement { args } {
  fences_adopt_edge
  grt_legalize_stock {*}$::env(DETAIL_PLACEMENT_ARGS) {*}$args
}
