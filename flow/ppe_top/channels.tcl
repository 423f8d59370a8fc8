# ===========================================================================
# channels.tcl  Top level channel blockages after global placement
# ===========================================================================

source $::env(PROJECT_ROOT)/flow/ppe_top/plan.tcl

# Hard blockages keep every cell that is not planned out of the band under
# the tile row and out of the channels between u_tile0 and u_tile1 and
# between u_tile2 and u_tile3. They cover the rows there around the fixed
# banks, taps and end caps. The channel between u_tile1 and u_tile2 is the
# middle tap fence. The blockages are made once global placement is done,
# because the global placer counts every blockage as fixed area inside
# each fence too, and with them the tap fences had less than no free area
# (GPL-0304).
set channels [plan_channels]
set count 0
foreach key {band 0 2} {
  incr count [channel_block [dict get $channels $key]]
}
utl::info FLW 990 "channels: $count placement blockages"
