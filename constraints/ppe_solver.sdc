# ===========================================================================
# ppe_solver.sdc  Solver timing constraints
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

# Each pin faces a repeater or a register of the top level.
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R [all_inputs -no_clocks]
set_load 4 [all_outputs]

# A flow that writes the timing views sets ::skip_clock_driver, because
# write_timing_model adds the clock driver's delay to every arc.
if {!([info exists ::skip_clock_driver] && $::skip_clock_driver)} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R [get_ports clk]
}

# ---------------------------------------------------------------------------
# On-chip variation
# ---------------------------------------------------------------------------

set_timing_derate -early 0.95
set_timing_derate -late  1.05

# The SRAM views are typical only, so their delays carry 10% each way.
set sram_cells [get_lib_cells {*/fakeram_256x64 */fakeregfile_128x64}]
set_timing_derate -cell_delay -early 0.90 $sram_cells
set_timing_derate -cell_delay -late  1.10 $sram_cells

# ---------------------------------------------------------------------------
# Port budgets
# ---------------------------------------------------------------------------

# Delays count from the mean clock arrival at the registers once the tree
# is built, so they follow the clock, case analysis, drivers and loads.
source /opt/signoff/sdc.tcl
set reference [at_mean_arrival $clock_name]

# Every port behind a register leaves 60% of the period to the top.
set top_share [expr {0.6 * $clk_period}]

# Reset
set_input_delay {*}$reference -max $top_share [get_ports rst_n]
set_input_delay {*}$reference -min 0          [get_ports rst_n]

# Sequencer
set_input_delay  {*}$reference -max $top_share [get_ports seq_solve_start]
set_input_delay  {*}$reference -min 0          [get_ports seq_solve_start]
set_output_delay {*}$reference -max $top_share [get_ports seq_solve_busy]
set_output_delay {*}$reference -min 0          [get_ports seq_solve_busy]

# Column broadcast
set broadcast_inputs [get_ports {col_in_valid col_in_data[*]}]
set_input_delay {*}$reference -max $top_share $broadcast_inputs
set_input_delay {*}$reference -min 0          $broadcast_inputs

# Profile words
set_input_delay  {*}$reference -max $top_share [get_ports res_ready]
set_input_delay  {*}$reference -min 0          [get_ports res_ready]
set profile_outputs [get_ports {res_valid res_last res_data[*]}]
set_output_delay {*}$reference -max $top_share $profile_outputs
set_output_delay {*}$reference -min 0          $profile_outputs

# Register bus
set register_inputs  [get_ports {reg_wr reg_rd reg_addr[*] reg_wdata[*]}]
set register_outputs [get_ports {reg_rvalid reg_rdata[*]}]
set_input_delay  {*}$reference -max $top_share $register_inputs
set_input_delay  {*}$reference -min 0          $register_inputs
set_output_delay {*}$reference -max $top_share $register_outputs
set_output_delay {*}$reference -min 0          $register_outputs

# Scan chains
# A chain starts and ends at a scan flop, so it takes the share of a
# registered port.
set_input_delay  {*}$reference -max $top_share [get_ports {scan_in[*]}]
set_input_delay  {*}$reference -min 0          [get_ports {scan_in[*]}]
set_output_delay {*}$reference -max $top_share [get_ports {scan_out[*]}]
set_output_delay {*}$reference -min 0          [get_ports {scan_out[*]}]

# Scan enable
# Timed only in the flow, where it is free. It fans out to every SE pin
# without a register, so the partition keeps 60% of the period for that
# tree and leaves 40% to the top.
if {![info exists held_scan_enable]} {
    set enable_share [expr {0.4 * $clk_period}]
    set_input_delay {*}$reference -max $enable_share [get_ports scan_en]
    set_input_delay {*}$reference -min 0             [get_ports scan_en]
}
