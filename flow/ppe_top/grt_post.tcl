# ===========================================================================
# grt_post.tcl  Top level: timing on global route parasitics
# ===========================================================================

estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_check_types -max_slew -max_capacitance -violators
