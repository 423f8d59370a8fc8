###############################################################################
# Stand-in for the constraints that the top's sign-off applies, in its
# effective SDC, for the flat timing cases; times in ns, as sign-off
# writes them
###############################################################################
current_design ppe_top
create_clock -name clk -period 1.000000 [get_ports {clk}]
set_clock_uncertainty -setup 0.030000 clk
set_clock_uncertainty -hold 0.008000 clk
set_propagated_clock [get_clocks {clk}]
set_input_delay 0.400000 -clock [get_clocks {clk}] -max -add_delay [get_ports {data_in}]
set_input_delay 0.150000 -clock [get_clocks {clk}] -min -add_delay [get_ports {data_in}]
set_output_delay 0.400000 -clock [get_clocks {clk}] -max -add_delay [get_ports {data_out}]
set_output_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay [get_ports {data_out}]
set_timing_derate -early 0.950000
set_timing_derate -late 1.050000
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R [get_ports {clk}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R [get_ports {data_in}]
set_load -pin_load 4.000000 [get_ports {data_out}]
