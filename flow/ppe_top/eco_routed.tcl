# ===========================================================================
# eco_routed.tcl  Top level: the ECO keeps the routing
# ===========================================================================

# After the top's clock tree, 2,344 endpoints missed hold (worst -112.9 ps)
# and repair gave up (RSZ-0064), so a hold ECO would add far more cells than
# the tile's, whose rerouting did not converge (ppe_tile-route-3). The
# top's ECO swaps threshold voltage only and routes nothing again.
set ::eco_route_edits 0
