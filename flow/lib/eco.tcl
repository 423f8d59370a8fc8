# ===========================================================================
# eco.tcl  Timing repair on the routed database
# ===========================================================================

# Runs in the engine's session with both corners loaded. Reads the routed
# database, times it on extracted parasitics at each corner, and repairs
# setup and hold where either misses. Only new and resized cells move, and
# only their nets are routed again. A clean database is written unchanged.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
set_propagated_clock [all_clocks]

# ---------------------------------------------------------------------------
# Extracted parasitics
# ---------------------------------------------------------------------------
# One extraction corner, read for each timing corner, since a single read
# leaves the fast corner on the slow corner's annotation.
proc eco_extract { } {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(RESULTS_DIR)/5_eco.spef
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(RESULTS_DIR)/5_eco.spef
  }
}

proc eco_slack { } {
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  report_tns -digits 1
  return [expr { min([worst_slack -max], [worst_slack -min]) }]
}

eco_extract
set before [eco_slack]
utl::info FLW 991 "eco: worst slack before repair [format %.1f $before] ps"

if { $before < 0 } {
  # Cells in place are locked, so the legalizer moves only what repair adds
  # or resizes.
  set block [ord::get_db_block]
  remove_fillers
  set locked {}
  foreach inst [$block getInsts] {
    if { [$inst getPlacementStatus] eq "PLACED" } {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  set masters [dict create]
  foreach inst $locked {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }

  global_route -start_incremental
  repair_timing_helper -setup -hold
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if { [dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName] } {
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  foreach inst $locked {
    if { [$inst getPlacementStatus] eq "LOCKED" } {
      $inst setPlacementStatus PLACED
    }
  }
  check_placement -verbose

  # Nets on a new or resized cell lose their wires and are routed again.
  set touched 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if { [dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName] } {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net != "NULL" && ![$net isSpecial] && [$net getWire] != "NULL" } {
        odb::dbWire_destroy [$net getWire]
        incr touched
      }
    }
  }
  utl::info FLW 992 "eco: $touched nets to route again"
  global_route -end_incremental
  detailed_route -output_drc $::env(REPORTS_DIR)/5_eco_drc.rpt -verbose 1 \
    -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION)
  filler_placement $::env(FILL_CELLS)
  global_connect

  eco_extract
  set after [eco_slack]
  utl::info FLW 993 "eco: worst slack after repair [format %.1f $after] ps"
}

orfs_write_db $::env(RESULTS_DIR)/5_route.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_route.sdc
