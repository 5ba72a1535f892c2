# Arc check test, one clock

create_clock -name clk -period 1000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_input_delay -clock clk 100 [get_ports data_in]
set_output_delay -clock clk 100 [get_ports data_out]
set_load 2 [get_ports data_out]
