# ===========================================================================
# route.tcl  Top level detailed routing, optimization passes only
# ===========================================================================

source $::env(PROJECT_ROOT)/flow/lib/route_prep.tcl

# Once fewer than 100 violations are left after a pass, the router's later
# passes work over the guides of the violating nets, which on the top
# follow the long buses across the tile row. There the first such pass ran
# one worker on a single thread: for over 40 minutes after 99 violations
# without ending (ppe_top-route-3), and likewise after 86 and after 65 on
# routes with no overflow, stopped after 3 and 4 minutes (ppe_top-route-4).
# A second call of the router starts again from its first pass, so it
# cannot take over from there. The top therefore stops after the four
# optimization passes (0 to 3), and the violations left stand in the
# sign-off's routing and DRC results.
if { [info commands drt_route_stock] eq "" } {
  rename detailed_route drt_route_stock
}
proc detailed_route { args } {
  set index [lsearch -exact $args -droute_end_iter]
  if { $index >= 0 } {
    set args [lreplace $args $index [expr { $index + 1 }]]
  }
  drt_route_stock {*}$args -droute_end_iter 3
  utl::info FLW 987 "route: [detailed_route_num_drvs] violations left after passes 0 to 3"
}
