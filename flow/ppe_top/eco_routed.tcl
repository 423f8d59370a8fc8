# ===========================================================================
# eco_routed.tcl  Top level: the ECO keeps the routing unless timing misses
# ===========================================================================

# After the top's clock tree of ppe_top-route-1, 2,344 endpoints missed
# hold (worst -112.9 ps), and a hold ECO would have added far more cells
# than the tile's, so the top's ECO swapped threshold voltage only. With
# the bus plan, global route read hold -16.0 ps (ppe_top-busplan-4), and
# global route no longer repairs hold (grt.tcl). The top therefore swaps
# first and takes the edits, placed and routed again, only where the routed
# database misses hold, or setup after the swaps. Their global route of
# the whole top uses the stage's reserves and arguments.
set ::eco_route_edits   0
set ::eco_edits_on_miss 1
source $::env(PROJECT_ROOT)/flow/ppe_top/grt_layers.tcl

# The ECO's legalization of new and resized cells takes the level's reach
# (fences.tcl).
source $::env(PROJECT_ROOT)/flow/ppe_top/fences.tcl
fences_wrap_legalizer
