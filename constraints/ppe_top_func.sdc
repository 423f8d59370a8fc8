# ===========================================================================
# ppe_top_func.sdc  Estimator top-level functional mode for sign-off
# ===========================================================================

# Scan enable held low
# The functional mode never shifts, so every scan flop takes its D input
# and the 1.0 GHz clock times only the functional paths.
set held_scan_enable 0
set_case_analysis $held_scan_enable [get_ports scan_en]

source [file join [file dirname [info script]] ppe_top.sdc]
