# ===========================================================================
# grt_layers.tcl  Top level: global routing reserves and arguments
# ===========================================================================

# Sourced by the global route stage (grt.tcl) and by the ECO
# (eco_routed.tcl), whose global route of the whole top must see the same
# capacity. With the floorplan's reserves (25% on M2
# to M5, 10% on M6 and M7), the top's first global route against the
# partitions' hand-off views still overflowed after 30 extra passes (48
# minutes): 44 gcells over by one track each, in the channel between the
# solver and the third tile (18 to 21 tracks of capacity) and over the
# third tile, where only M6 and M7 pass (3 tracks). The reserves are cut
# to 15% and 5%, which gives such gcells one to three tracks more. The
# placer keeps reading the floorplan's values.
#
# M6 and M7 keep no reserve at all. Over the tile row M6 is the only
# horizontal layer, a gcell there holds about nine of its tracks, and the
# stacks of the feed rows leave some gcells with none. With 5% held back,
# 138 of the 708 tap segments found their way round through the channels
# on M3 and along the band on M2 (over 40 um of M2 and M3 together in the
# guides), and the route alone took 622 s. With none, 17 did, the route
# took 117 s with no gcell over, and the demand on M2 and M3 fell by 6%
# and 15% against the stage's own route (global route alone, without the
# stage's repairs, on the clock tree database of ppe_top-route-5).
set_global_routing_layer_adjustment M2-M5 0.15
set_global_routing_layer_adjustment M6-M7 0.0

# A few gcells over by one track are left to the detailed router, which
# can detour around them, rather than stopping the stage.
set ::env(GLOBAL_ROUTE_ARGS) \
  "-congestion_iterations 30 -congestion_report_iter_step 5 -allow_congestion -verbose"

