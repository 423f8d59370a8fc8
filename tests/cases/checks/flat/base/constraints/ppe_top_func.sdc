# ===========================================================================
# ppe_top_func.sdc  Top stand-in constraints for the flat timing cases
# ===========================================================================

create_clock -name clk -period 1000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold  8  [get_clocks clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [get_clocks clk]
}

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R [get_ports clk]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R [get_ports data_in]
set_load 4 [get_ports data_out]

set_timing_derate -early 0.95
set_timing_derate -late  1.05

set_input_delay  -clock clk -max 400 [get_ports data_in]
set_input_delay  -clock clk -min 150 [get_ports data_in]
set_output_delay -clock clk -max 400 [get_ports data_out]
set_output_delay -clock clk -min 0   [get_ports data_out]
