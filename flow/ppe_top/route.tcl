# ===========================================================================
# route.tcl  Top level detailed routing in rounds
# ===========================================================================

source $::env(PROJECT_ROOT)/flow/lib/route_prep.tcl

# Once fewer than about 100 violations are left, the router switches to
# workers over the guides of the violating nets. On the top those follow
# the long buses over the tile row, and the first such pass ran one worker
# on a single thread for over 40 minutes, twice (ppe_top-route-3 after 99
# violations, and again after 86 on a route with no overflow). The top
# routes instead in rounds of ROUTE_PASSES passes, each round starting
# from the wires of the last, until no violation is left or a round
# clears none.
set ::route_passes 4
set ::route_rounds 3

if { [info commands drt_route_stock] eq "" } {
  rename detailed_route drt_route_stock
}
proc detailed_route { args } {
  set index [lsearch -exact $args -droute_end_iter]
  if { $index >= 0 } {
    set args [lreplace $args $index [expr { $index + 1 }]]
  }
  set best -1
  for { set round 1 } { $round <= $::route_rounds } { incr round } {
    set start [clock seconds]
    drt_route_stock {*}$args -droute_end_iter $::route_passes
    set count [detailed_route_num_drvs]
    utl::info FLW 987 [format "route: round %d ended with %d violations after %.1f minutes" \
      $round $count [expr { ([clock seconds] - $start) / 60.0 }]]
    if { $count == 0 || ($best >= 0 && $count >= $best) } {
      break
    }
    set best $count
  }
}
