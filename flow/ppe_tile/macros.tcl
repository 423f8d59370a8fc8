# ===========================================================================
# macros.tcl  Step tile SRAM placement
# ===========================================================================

source $::env(PROJECT_ROOT)/flow/lib/macros.tcl

set column_banks [macros_matching fakeram_256x64 *column*]
set row_bank     [macros_matching fakeram_256x64 *row*]
set fft_banks    [macros_matching fakeregfile_128x64 *]
macros_expect $column_banks 4 "column banks"
macros_expect $row_bank 1 "row-sum bank"
macros_expect $fft_banks 2 "FFT banks"

lassign [core_box] core_x0 core_y0 core_x1 core_y1
set gap 2.0

# ---------------------------------------------------------------------------
# Column banks
# ---------------------------------------------------------------------------
# Two stacks against the west and east edges, pins facing the MAC lanes in
# the middle. The band below them holds the port registers.
set bank_w [macro_width [lindex $column_banks 0]]
set bank_h [macro_height [lindex $column_banks 0]]
set upper_y [expr { $core_y1 - $bank_h }]
set lower_y [expr { $upper_y - $gap - $bank_h }]

macro_place [lindex $column_banks 0] $core_x0 $upper_y MY
macro_place [lindex $column_banks 1] $core_x0 $lower_y MY
macro_place [lindex $column_banks 2] [expr { $core_x1 - $bank_w }] $upper_y R0
macro_place [lindex $column_banks 3] [expr { $core_x1 - $bank_w }] $lower_y R0

# ---------------------------------------------------------------------------
# Row-sum bank
# ---------------------------------------------------------------------------
# North edge, centred, pins west toward the lanes.
set center_x [expr { ($core_x0 + $core_x1) / 2 }]
macro_place $row_bank [expr { $center_x - $bank_w / 2 }] $upper_y R0

# ---------------------------------------------------------------------------
# FFT banks
# ---------------------------------------------------------------------------
# A facing pair in the band under the column banks, where the FFT datapath
# sits between them, a third of the tile width apart.
set fft_w [macro_width [lindex $fft_banks 0]]
set fft_h [macro_height [lindex $fft_banks 0]]
set fft_span [expr { ($core_x1 - $core_x0) / 3 }]
set fft_y [expr { $core_y0 + ($lower_y - $core_y0 - $fft_h) / 2 }]
macro_place [lindex $fft_banks 0] [expr { $center_x - $fft_span / 2 - $fft_w }] $fft_y MY
macro_place [lindex $fft_banks 1] [expr { $center_x + $fft_span / 2 }] $fft_y R0
