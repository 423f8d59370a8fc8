# ===========================================================================
# grt.tcl  Step tile global route hooks
# ===========================================================================

# Repair after global routing keeps 20% below the slew limit, so that the
# detailed router's detours stay within it. Without a margin, 72 pins ended
# over the 320 ps limit after routing, worst 386.7 ps in the twiddle tables
# (ppe_tile-route-4).
set ::env(SLEW_MARGIN) 20
