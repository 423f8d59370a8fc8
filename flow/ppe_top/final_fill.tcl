# ===========================================================================
# final_fill.tcl  Top level: every row filled before the final database
# ===========================================================================

# The band under the tile row and the channels between the tiles hold only
# planned cells, kept so by placement blockages over their rows
# (channels.tcl). Filler placement leaves the sites under a blockage empty,
# so the wells of the planned cells there stayed apart from the taps: the
# sign-off LVS wells check read 911 n-wells that reach no tap, in the band
# and channel 1 (ppe_top-route-6, first ECO pass). Once the layout is
# routed the blockages and the fences have done their work, so both are
# dropped and every free site is filled. With the fences kept, fillers at
# their edges failed the placement check (DPL-0008, 356 cells).
set block [ord::get_db_block]
set blockages [$block getBlockages]
foreach blockage $blockages {
  odb::dbBlockage_destroy $blockage
}
set groups [$block getGroups]
foreach group $groups {
  odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}
# The ECO's repeaters on planned segments are dont_touch from the moment
# they are made, and a cell that is dont_touch takes no global connection
# (PDN-0189): sign-off's grid check read the 28 supply pins of the 14
# repeaters on no net (ppe_top-eco-1). Every dont_touch cell is therefore
# connected here, with its dont_touch lifted for the connection.
set kept {}
foreach inst [$block getInsts] {
  if { [$inst isDoNotTouch] } {
    lappend kept $inst
    $inst setDoNotTouch 0
  }
}
global_connect
foreach inst $kept {
  $inst setDoNotTouch 1
}
utl::info FLW 938 "final: supplies of [llength $kept] dont_touch cells connected"
filler_placement $::env(FILL_CELLS)
check_placement
utl::info FLW 939 "final: [llength $blockages] placement blockages and [llength $groups]\
  fences dropped, the free sites filled"
