# ===========================================================================
# macros.tcl  Solver SRAM placement
# ===========================================================================

source $::env(PROJECT_ROOT)/flow/lib/macros.tcl

set matrix_banks [macros_matching fakeram_256x64 *matrix*]
set vector_bank  [macros_matching fakeregfile_128x64 *vector*]
macros_expect $matrix_banks 2 "matrix banks"
macros_expect $vector_bank 1 "vector bank"

lassign [core_box] core_x0 core_y0 core_x1 core_y1

# ---------------------------------------------------------------------------
# Matrix banks
# ---------------------------------------------------------------------------
# At the west and east ends on the south edge, pins facing the FMA lanes in
# the middle. The strip above them carries the gather and the port registers.
set bank_w [macro_width [lindex $matrix_banks 0]]
macro_place [lindex $matrix_banks 0] $core_x0 $core_y0 MY
macro_place [lindex $matrix_banks 1] [expr { $core_x1 - $bank_w }] $core_y0 R0

# ---------------------------------------------------------------------------
# Vector bank
# ---------------------------------------------------------------------------
# On the south edge between the two lanes, pins west, 1.9 um east of the
# centre. Centred, its east edge lay 0.06 um from a VSS strap pair (79.224
# to 79.92 um), so the router had no M5 track beside the edge and dropped a
# leaf clock net's M5-to-M4 via inside the bank, a short with its VSS pin
# (ppe_solver-route-5). Shifted, both edges keep at least 1.5 um of M5
# clear of the 5.4 um strap pairs.
set vector_w [macro_width $vector_bank]
macro_place $vector_bank [expr { ($core_x0 + $core_x1 - $vector_w) / 2 + 1.9 }] $core_y0 R0
