# ===========================================================================
# eco_routed.tcl  Step tile: the ECO keeps the routing
# ===========================================================================

# The tile's ECO with new cells (7 SRAM clock buffers, 2 hold buffers, 86
# resized cells, 166 nets routed again) started the detailed router at
# 2,715 markers and still had 349 after 12 passes of 5 to 7 minutes each on
# 8 threads. Until the cause is found, the tile's ECO swaps threshold
# voltage only and routes nothing again.
set ::eco_route_edits 0
