# ===========================================================================
# eco_hold.tcl  Hold at the fast corner with that corner's port reference
# ===========================================================================

# Runs after the ECO at each level of HOLD_LEVELS in the Makefile (the top,
# in both revisions), in a session with the fast corner alone (CORNERS=BC
# on the command line), after the ECO's time step has extracted the
# database in a session of its own.
#
# The port delays count from the register nearest the mean clock arrival
# (constraints/<level>.sdc). The ECO times both corners in one session,
# where the constraints choose that register once, while sign-off times
# each corner in a session of its own and chooses it there: on the base
# top of ppe_top-eco-3, sign-off chose another register at FF than at SS,
# and read hold at FF -1.1 ps on 8 tap input paths where the ECO had read
# +1.9 ps. This session reads the extracted parasitics, then the level's
# constraints once the tree is built, so that the reference is the fast
# corner's, adds the level's own repair settings (flow/<level>/eco_carry.tcl),
# and repairs hold to the ECO's margin of 8 ps. New and resized cells are
# legalized around the unchanged ones, their nets lose their wires, and the
# database goes to the ECO's route step (flow/lib/eco.tcl, ECO_STEP route)
# as 5_eco_edited.odb. A database that meets the margin is left unchanged.
source $::env(SCRIPTS_DIR)/load.tcl

proc carry_fail { message } {
  utl::error FLW 960 "eco_hold: $message"
}

if { $::env(CORNERS) ne "BC" } {
  carry_fail "runs with the fast corner alone (CORNERS=BC), not $::env(CORNERS)"
}
set margin 8
set spef $::env(RESULTS_DIR)/5_eco.spef
if { ![file readable $spef] } {
  carry_fail "no extracted parasitics $spef"
}

# The database without constraints: the reference is chosen once the
# parasitics are read.
set empty $::env(RESULTS_DIR)/5_eco_hold_empty.sdc
set channel [open $empty w]
puts $channel "# No constraints: eco_hold.tcl reads the level's after the parasitics."
close $channel
load_design 5_route.odb [file tail $empty]
file delete $empty
set_dont_use $::env(DONT_USE_CELLS)

proc hold_read_spef { spef } {
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
}
hold_read_spef $spef
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set level_settings $::env(PROJECT_ROOT)/flow/$::env(DESIGN_NAME)/eco_carry.tcl
if { [file exists $level_settings] } {
  source $level_settings
}
set_propagated_clock [all_clocks]
foreach key [array names ::clock_arrival::chosen] {
  lassign [split $key ,] clock label
  utl::info FLW 961 "eco_hold: port delays of $clock count from $label at the fast corner"
}

set before [worst_slack -min]
report_checks -path_delay min -group_path_count 3 -fields {slew cap input_pins} -digits 1
utl::info FLW 962 "eco_hold: worst hold [format %.1f $before] ps at the fast corner, margin $margin ps"
if { $before >= $margin } {
  utl::info FLW 963 "eco_hold: hold meets the margin, nothing changed"
  exit
}

# The level's global route reserves and fences (flow/<level>/grt_layers.tcl
# and fences.tcl), where it has them, as in its ECO
set block [ord::get_db_block]
foreach name { grt_layers.tcl fences.tcl } {
  set file $::env(PROJECT_ROOT)/flow/$::env(DESIGN_NAME)/$name
  if { [file exists $file] } {
    source $file
  }
}
if { [info procs fences_wrap_legalizer] ne "" } {
  fences_wrap_legalizer
}

set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
remove_fillers

# As in the ECO (flow/lib/eco.tcl): the repair builds its buffers from the
# global router's routes, which a database read from disk lacks, so the
# wires are set aside while the whole level is routed globally, and every
# net that the repair leaves alone keeps its extracted parasitics.
set wires {}
foreach net [$block getNets] {
  set wire [$net getWire]
  if { ![$net isSpecial] && $wire != "NULL" } {
    $wire detach
    lappend wires $net $wire
  }
}
global_route {*}$::env(GLOBAL_ROUTE_ARGS)
foreach {net wire} $wires {
  $wire attach $net
}
estimate_parasitics -global_routing
hold_read_spef $spef
global_route -start_incremental

repair_timing -hold -hold_margin $margin -verbose

set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName] } {
    if { [$inst getPlacementStatus] eq "PLACED" } {
      $inst setPlacementStatus LOCKED
    }
  } else {
    lappend changed $inst
  }
}
utl::info FLW 964 "eco_hold: [llength $changed] new or resized cells"
detailed_placement
foreach inst [$block getInsts] {
  if { [$inst getPlacementStatus] eq "LOCKED" } {
    $inst setPlacementStatus PLACED
  }
}
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net != "NULL" && ![$net isSpecial] && [$net getWire] != "NULL" } {
      odb::dbWire_destroy [$net getWire]
    }
  }
}
check_placement -verbose
global_route -end_incremental -allow_congestion
utl::info FLW 965 "eco_hold: worst hold after repair [format %.1f [worst_slack -min]] ps at the fast corner, changed nets on global-route parasitics"
if { [llength $changed] == 0 } {
  carry_fail "hold misses its margin and the repair changed no cell"
}
orfs_write_db $::env(RESULTS_DIR)/5_eco_edited.odb
