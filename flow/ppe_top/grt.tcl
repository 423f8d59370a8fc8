# ===========================================================================
# grt.tcl  Top level global routing settings
# ===========================================================================

# Sourced before global routing. The layer reserves and the router's
# arguments are shared with the ECO's global route (grt_layers.tcl).
source $::env(PROJECT_ROOT)/flow/ppe_top/grt_layers.tcl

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

# Repair on global route parasitics. The placer's estimate draws a net
# straight across a partition, where the global route must climb to M6 and
# M7 or go round it: the reset from u_reset_control, east of the solver,
# reached the capture's clock gate 377 um west through an unbuffered leg of
# 186 um (233.6 ps), and the ring stop's register reads crossed the solver
# the same way (ppe_top-busplan-4, setup -102.3 ps). Slew and setup are
# therefore repaired after the route, as in the engine's stock stage. On
# the bus plan's route (no overflow) this took 138 s for 274 buffers on 140
# nets and about 3 minutes for setup. Hold is left to the ECO on extracted
# parasitics: in a trial of the stock stage, setup repair ended at -31.7
# ps, then the hold repair to 15 ps added 852 buffers, 700 of them while
# one endpoint stayed at -2.0 ps, and after legalization and the
# incremental route the stage read -69.2 ps (ppe_top-route-5, trial at
# global route).
proc repair_timing_helper { args } {
  log_cmd repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) \
    -repair_tns $::env(TNS_END_PERCENT) {*}$args -verbose
}
set ::env(POST_GLOBAL_ROUTE_TCL) $::env(PROJECT_ROOT)/flow/ppe_top/grt_post.tcl

# The stage's legalizations after the repairs take the level's reach
# (fences.tcl).
source $::env(PROJECT_ROOT)/flow/ppe_top/fences.tcl
fences_wrap_legalizer

# ASAP7 has no antenna rules, and the engine's antenna repair after a
# route that leaves overflow dropped the routes, so that the next
# parasitics estimate stopped the stage (EST-0005, ppe_top-route-3).
set ::env(SKIP_ANTENNA_REPAIR) 1
