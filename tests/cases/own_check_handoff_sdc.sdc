current_design views_sample
create_clock -name clk -period 1000.000000 [get_ports {clk}]
set_input_delay 100.000000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {data_reg/CLK}] [get_ports {data_in}]
set_output_delay 100.000000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {data_reg/CLK}] [get_ports {data_out}]
