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

# The tap stage registers and their inverters go back to the sites on
# their bits' tracks that the bus plan chose for them (buses.tcl), fixed.
set restored 0
foreach inst [[ord::get_db_block] getInsts] {
  set x [odb::dbIntProperty_find $inst track_x]
  if { $x == "NULL" } {
    continue
  }
  $inst setOrient [[odb::dbStringProperty_find $inst track_orient] getValue]
  $inst setLocation [$x getValue] [[odb::dbIntProperty_find $inst track_y] getValue]
  $inst setPlacementStatus FIRM
  incr restored
}
if { $restored == 0 } {
  utl::error FLW 946 "channels: no tap stage cell carries its track"
}
utl::info FLW 945 "channels: $restored tap stage cells fixed on their tracks"

set channels [plan_channels]
set count 0
foreach key {band 0 2} {
  incr count [channel_block [dict get $channels $key]]
}
utl::info FLW 990 "channels: $count placement blockages"
