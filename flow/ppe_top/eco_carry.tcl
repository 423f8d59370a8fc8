# ===========================================================================
# eco_carry.tcl  Top level: settings of the ECO's repair
# ===========================================================================

# Sourced by flow/lib/eco_carry.tcl after it has read the level's
# constraints in each ECO pass of the top, in both revisions, so that the
# repair reads these too. They are
# the flow's alone: sign-off and the hand-off read the constraints as
# they are.

# Hold at the tiles' inputs
# The tile's hand-off Liberty gives each input a scalar hold arc, made with
# the tile's own clock port. On the final revision, flat timing read hold
# at FF 21.6 to 23.7 ps below the top's own figure on the scan inputs of
# u_tile0, u_tile2 and u_tile3, for example -10.3 ps against +12.5 ps from
# scan_in[66] into u_tile3 (ppe_top-final-eco-3 with the sign-off folders
# of ppe_tile-final-eco-1 and ppe_solver-route-6), and 5 ps below on
# u_tile1. That top drove each tile's clk pin from a buffer in the south
# band through 85 to 90 ps of slew and 23 to 26 ps of wire; the trunk now
# drives it from beside the pin, which has not been timed flat with this
# margin taken out. Checks at the tiles' clock pins therefore carry 25 ps
# of hold uncertainty above the constraints' 8 ps, which replaces the
# clock's at these pins; the ECO's 8 ps margin comes on top.
set carry_tile_clocks [get_pins {u_tile0/clk u_tile1/clk u_tile2/clk u_tile3/clk}]
if { [llength $carry_tile_clocks] != 4 } {
  carry_fail "found [llength $carry_tile_clocks] of the 4 tile clock pins"
}
set_clock_uncertainty -hold [expr { 8 + 25 }] $carry_tile_clocks
utl::info FLW 974 "eco_carry: 33 ps of hold uncertainty at the 4 tile clock pins"
