# ===========================================================================
# ppe_top_shift.sdc  Estimator top-level scan shift mode for sign-off
# ===========================================================================

# Scan enable held high
# Every scan flop takes its SI input, so this mode times the chains under
# the 100 MHz scan clock that the top-level constraints then put on clk.
set held_scan_enable 1
set_case_analysis $held_scan_enable [get_ports scan_en]

source [file join [file dirname [info script]] ppe_top.sdc]
