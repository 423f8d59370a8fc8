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

# The partitions' views leave their core margins (about 1.06 um at the
# top of a tile) free of obstruction on M1 to M5, and global route sent the
# tap and block buses along those strips on M2 and M3, with slews of 1.3 to
# 2.1 ns. The partitions own M1 to M5 over their whole outline, so routing
# obstructions close the margins, except along the edge that holds a
# partition's pins. A region adjustment of 100% on the same boxes raised
# the capacity of M2 to M5 tenfold instead (GRT-0053, -960% to -4,900%).
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set pin_row [expr { round(1.2 * $dbu) }]
foreach inst [[ord::get_db_block] getInsts] {
  if { [[$inst getMaster] getName] ni {ppe_tile ppe_solver} } {
    continue
  }
  set box [$inst getBBox]
  set y0 [$box yMin]
  set y1 [$box yMax]
  if { [[$inst getMaster] getName] eq "ppe_tile" } {
    incr y0 $pin_row
  } else {
    incr y1 -$pin_row
  }
  foreach layer {M2 M3 M4 M5} {
    odb::dbObstruction_create [ord::get_db_block] [[ord::get_db_tech] findLayer $layer] \
      [$box xMin] $y0 [$box xMax] $y1
  }
}

# Die edge strips
# The core margin between the solver and the south edge of the die, and
# between the tile row and the north edge, holds no rows, and the router
# ran local register bits and the clock trunk along it on M2 and M4 (one
# bit on 161 um of M2, ppe_top-busplan-3). Both horizontal layers are
# closed there. M5 stays open for the solver's scan slice, whose pins stand
# on the south edge under the solver.
set die [[ord::get_db_block] getDieArea]
foreach inst [[ord::get_db_block] getInsts] {
  set name [[$inst getMaster] getName]
  if { $name ni {ppe_tile ppe_solver} } {
    continue
  }
  set box [$inst getBBox]
  if { $name eq "ppe_solver" } {
    set y0 [$die yMin]
    set y1 [$box yMin]
  } else {
    set y0 [$box yMax]
    set y1 [$die yMax]
  }
  foreach layer {M2 M4} {
    odb::dbObstruction_create [ord::get_db_block] [[ord::get_db_tech] findLayer $layer] \
      [$box xMin] $y0 [$box xMax] $y1
  }
}

# A few gcells over by one track are left to the detailed router, which
# can detour around them, rather than stopping the stage.
set ::env(GLOBAL_ROUTE_ARGS) \
  "-congestion_iterations 30 -congestion_report_iter_step 5 -allow_congestion -verbose"

# The engine wraps its power recovery in an incremental route even when
# nothing changes. After a route that leaves overflow, the incremental
# route's end stopped the stage on that overflow (GRT-0116, after a full
# route of 27 minutes in ppe_top-route-3). The stage changes no cell after
# the route, so incremental routes are skipped.
if { [info commands grt_route_stock] eq "" } {
  rename global_route grt_route_stock
}
proc global_route { args } {
  if { "-start_incremental" in $args || "-end_incremental" in $args } {
    utl::info FLW 967 "global route: incremental route skipped, no cell changed"
    return
  }
  grt_route_stock {*}$args

  # The routed database is kept before the engine's later steps
  orfs_write_db $::env(RESULTS_DIR)/5_1_grt_routed.odb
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
# for each 1,000 drivers, and over an hour for the top (ppe_top-route-2),
# and its repairs need incremental routes. The stage repairs nothing after
# the route: it reports slack and slew on the route's parasitics
# (grt_post.tcl), and the ECO and sign-off judge them after extraction.
set ::env(SKIP_INCREMENTAL_REPAIR) 1
set ::env(POST_GLOBAL_ROUTE_TCL) $::env(PROJECT_ROOT)/flow/ppe_top/grt_post.tcl

# ASAP7 has no antenna rules, and the engine's antenna repair after a
# route that leaves overflow dropped the routes, so that the next
# parasitics estimate stopped the stage (EST-0005, ppe_top-route-3).
set ::env(SKIP_ANTENNA_REPAIR) 1
