# ===========================================================================
# eco_routed.tcl  Step tile: the ECO keeps the routing unless timing misses
# ===========================================================================

# An ECO that routed new and resized cells again stopped in the detailed
# router's first pass on a pin of an unchanged flop (DRT-1231,
# ppe_tile-eco-1). The ECO now frees such pins' nets in a fresh session,
# but swaps keep every wire as routed and its extracted parasitics, so the
# tile swaps threshold voltage first, flops included. Only a routed
# database that misses hold, which no swap repairs, or setup after the
# swaps takes the edits that are placed and routed again (the final
# revision, ppe_tile-final-route-1 and ppe_tile-final-eco-1).
set ::eco_route_edits   0
set ::eco_swap_flops    1
set ::eco_edits_on_miss 1
