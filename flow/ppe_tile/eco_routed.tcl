# ===========================================================================
# eco_routed.tcl  Step tile: the ECO keeps the routing
# ===========================================================================

# An ECO that routes new and resized cells again stops in the detailed
# router's first pass, which routes the whole tile again and loses the
# access to a pin of an unchanged flop (DRT-1231, ppe_tile-eco-1). The
# tile's ECO therefore swaps threshold voltage only, flops included, and
# routes nothing again. Its last misses sit on multiplier carry chains
# that are SLVT already, so the capture flops' setup time is what is left.
set ::eco_route_edits 0
set ::eco_swap_flops  1
