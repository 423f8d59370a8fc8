###############################################################################
# Stand-in for a sign-off run's effective constraints of one mode and corner
###############################################################################
current_design level
create_clock -name clk -period 1.000000 [get_ports {clk}]
set_clock_uncertainty -setup 0.030000 clk
set_propagated_clock [get_clocks {clk}]
set_input_delay 0.400000 -clock [get_clocks {clk}] -max -add_delay [get_ports {data_in}]
set_output_delay 0.400000 -clock [get_clocks {clk}] -max -add_delay [get_ports {data_out}]
set_case_analysis 0 [get_ports {scan_en}]
