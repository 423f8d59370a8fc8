# ===========================================================================
# eco.tcl  Timing repair on the routed database
# ===========================================================================

# Runs twice in the engine's session with both corners loaded. The first run
# (ECO_STEP time) extracts the routed database and times it at each corner.
# Extraction drops the router's patches from the database in memory, so the
# second run (ECO_STEP repair) reads the database afresh with that SPEF and
# repairs setup and hold where either misses. A clean database is written
# unchanged.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
set_propagated_clock [all_clocks]
set spef $::env(RESULTS_DIR)/5_eco.spef
set verdict $::env(RESULTS_DIR)/5_eco.slack

# ---------------------------------------------------------------------------
# Extracted parasitics
# ---------------------------------------------------------------------------
# One extraction corner, read for each timing corner, since a single read
# leaves the fast corner on the slow corner's annotation.
proc eco_read_spef { spef } {
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
}

proc eco_slack { } {
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  report_tns -digits 1
  return [expr { min([worst_slack -max], [worst_slack -min]) }]
}

if { $::env(ECO_STEP) eq "time" } {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  eco_read_spef $spef
  set before [eco_slack]
  utl::info FLW 991 "eco: worst slack before repair [format %.1f $before] ps"
  set channel [open $verdict w]
  puts $channel $before
  close $channel
  exit
}

eco_read_spef $spef

# Setup is repaired by threshold-voltage swaps only, which keep every cell's
# outline and pins, so no cell moves and no wire changes. The routed
# database keeps no global routes, so any move that rebuilds a net stops on
# them (RSZ-0074), and a larger drive strength overlapped its neighbours.
set block [ord::get_db_block]
# The global router follows every swap once it is started, and the swap
# crashes it otherwise.
if { [worst_slack -max] < 0 } {
  global_route -start_incremental
  repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) \
    -repair_tns $::env(TNS_END_PERCENT) -sequence vt_swap -skip_buffering \
    -skip_buffer_removal -skip_gate_cloning -skip_pin_swap -skip_last_gasp -verbose
  global_route -end_incremental
}

# Hold buffers are new cells: they are legalized with every placed cell
# locked, and only their nets are routed again.
if { [worst_slack -min] < 0 } {
  remove_fillers
  set placed {}
  foreach inst [$block getInsts] {
    if { [$inst getPlacementStatus] eq "PLACED" } {
      $inst setPlacementStatus LOCKED
      lappend placed [$inst getName]
    }
  }
  global_route -start_incremental
  repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
  detailed_placement
  set touched 0
  foreach inst [$block getInsts] {
    if { [$inst getPlacementStatus] eq "LOCKED" } {
      $inst setPlacementStatus PLACED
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
  check_placement -verbose
  utl::info FLW 992 "eco: $touched nets of hold buffers to route again"
  global_route -end_incremental
  detailed_route -output_drc $::env(REPORTS_DIR)/5_eco_drc.rpt -verbose 1 \
    -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION)
  filler_placement $::env(FILL_CELLS)
  global_connect
}
set after [eco_slack]
utl::info FLW 993 "eco: worst slack after repair [format %.1f $after] ps, on the routed parasitics"

orfs_write_db $::env(RESULTS_DIR)/5_route.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_route.sdc
