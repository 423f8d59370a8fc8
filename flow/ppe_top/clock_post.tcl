# ===========================================================================
# clock_post.tcl  Top level: trunk, then repair once the clock tree stands
# ===========================================================================

trunk_build

# As clock_repair (flow/lib/clock.tcl), with room for more hold buffers:
# the top's hold repair after the tree stopped at the resizer's default of
# 20% of the instances (RSZ-0060).
clock_attach_srams
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
estimate_parasitics -placement
repair_timing_helper -max_buffer_percent 40
detailed_placement
check_placement -verbose
global_connect

# Slack after legalization, which moves cells up to the level's reach
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
