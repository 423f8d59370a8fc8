# ===========================================================================
# ppe_top.sdc  Estimator top-level timing constraints
# ===========================================================================

# Times in ps, capacitances in fF.

# ---------------------------------------------------------------------------
# Clock
# ---------------------------------------------------------------------------

# The sign-off mode files set held_scan_enable and then source this file.
# The flow reads it alone, with scan_en free, so that shift paths are timed
# and get hold repair together with the functional ones.
set clock_name clk
set clk_period 1000
if {[info exists held_scan_enable] && $held_scan_enable} {
    set clock_name scan_clk
    set clk_period 10000
}

create_clock -name $clock_name -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks $clock_name]
set_clock_uncertainty -hold  8  [get_clocks $clock_name]

# The flow sources this file again once the tree is built.
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [get_clocks $clock_name]
}

# ---------------------------------------------------------------------------
# Drivers and loads
# ---------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R [get_ports clk]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R [all_inputs -no_clocks]

set tap_outputs  [get_ports {tap_out_data[*] tap_out_valid tap_out_first}]
set ring_outputs [get_ports {cfg_in_tready cfg_out_tdata[*] cfg_out_tvalid cfg_out_tlast}]
set_load 4 $tap_outputs
set_load 8 $ring_outputs
set_load 8 [get_ports {scan_out[*]}]

# ---------------------------------------------------------------------------
# On-chip variation
# ---------------------------------------------------------------------------

set_timing_derate -early 0.95
set_timing_derate -late  1.05

# The block buffer views are typical only, so their delays carry 10% each
# way. The partitions' SRAMs are derated inside their own views.
set sram_cells [get_lib_cells */fakeram7_64x256]
set_timing_derate -cell_delay -early 0.90 $sram_cells
set_timing_derate -cell_delay -late  1.10 $sram_cells

# ---------------------------------------------------------------------------
# Port budgets
# ---------------------------------------------------------------------------

# Delays count from the mean clock arrival at the registers once the tree
# is built, so they follow the clock, case analysis, drivers and loads.
source /opt/signoff/sdc.tcl
set reference [at_mean_arrival $clock_name]

# Tap
# Both neighbours abut the block and drive or capture in a flop beside the
# pins.
set tap_share  [expr {0.40 * $clk_period}]
set tap_inputs [get_ports {tap_in_data[*] tap_in_valid tap_in_first}]
set_input_delay  {*}$reference -max $tap_share $tap_inputs
set_input_delay  {*}$reference -min 0          $tap_inputs
set_output_delay {*}$reference -max $tap_share $tap_outputs
set_output_delay {*}$reference -min 0          $tap_outputs

# Management ring
# The ring stop is far from the block. The node ID strap sits among the
# ring pins and takes their budget.
set ring_share  [expr {0.55 * $clk_period}]
set ring_inputs [get_ports {cfg_in_tdata[*] cfg_in_tvalid cfg_in_tlast cfg_out_tready cfg_node_id[*]}]
set_input_delay  {*}$reference -max $ring_share $ring_inputs
set_input_delay  {*}$reference -min 0           $ring_inputs
set_output_delay {*}$reference -max $ring_share $ring_outputs
set_output_delay {*}$reference -min 0           $ring_outputs

# Reset
# rst_n enters on the south edge beside the ring and takes the ring's
# budget, ahead of the top's two reset registers.
set_input_delay {*}$reference -max $ring_share [get_ports rst_n]
set_input_delay {*}$reference -min 0           [get_ports rst_n]

# Scan chains
# The chains run from the pins into the partitions without a register, and
# a partition gives 60% of the period to the top. The test logic outside
# gets 20%, which leaves 40% for the route to the partition pins.
set scan_share [expr {0.20 * $clk_period}]
set_input_delay  {*}$reference -max $scan_share [get_ports {scan_in[*]}]
set_input_delay  {*}$reference -min 0           [get_ports {scan_in[*]}]
set_output_delay {*}$reference -max $scan_share [get_ports {scan_out[*]}]
set_output_delay {*}$reference -min 0           [get_ports {scan_out[*]}]

# Scan enable
# Timed only in the flow, where it is free. It reaches the partitions
# without a register, and each partition leaves 40% of the period to the
# top, so the test logic outside gets 20% as on the chains.
#
# scan_en changes only between shift and capture, and a tester holds it for
# a whole scan clock period around each change, so the flow gives its setup
# the scan period of 10 cycles. Both sign-off modes hold it constant, and
# neither contains this exception.
if {![info exists held_scan_enable]} {
    set_input_delay {*}$reference -max $scan_share [get_ports scan_en]
    set_input_delay {*}$reference -min 0           [get_ports scan_en]
    set_multicycle_path -setup 10 -from [get_ports scan_en]
    set_multicycle_path -hold  9  -from [get_ports scan_en]
}
