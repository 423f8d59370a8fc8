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

# Scan inputs of the partitions
# Flat timing of ppe_top-route-4 found scan_in of u_tile0 and u_tile1 up to
# 26.5 ps short of hold at FF, where the chains' first flops sit late in
# the tiles' trees. Every partition scan_in whose hold slack in the top's
# view is below 45 ps gets delay buffers on its top net, beside the pin,
# until it reaches that: the flat miss on top of the 15 ps repair margin.
set scan_margin 45.0
set scan_pads 0
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
foreach pin [get_pins {u_tile*/scan_in[*] u_solver/scan_in[*]}] {
  lassign [[sta::sta_to_db_pin $pin] getAvgXY] ok x y
  for { set k 0 } { $k < 12 } { incr k } {
    set slack [get_property $pin slack_min]
    if { ![string is double -strict $slack] || $slack >= $scan_margin } {
      break
    }
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -net [$pin net] -load_pins [list $pin] \
      -location [list [expr { double($x) / $dbu }] [expr { double($y) / $dbu - 14.0 }]] \
      -buffer_name scan_hold -net_name scan_hold_net
    incr scan_pads
  }
}
utl::info FLW 955 "clock: $scan_pads delay buffers on partition scan inputs"

repair_timing_helper -max_buffer_percent 40
detailed_placement
check_placement -verbose
global_connect

# Slack after legalization, which moves cells up to the level's reach
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
