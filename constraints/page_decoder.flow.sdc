# Page decoder, layout flow

# Clock
create_clock -name core_clk -period 1000 [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# Derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Derate the SRAM macros by 10% because their Liberty is a typical view only
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x128]

# Test controls
# Leave scan_en free, so that the shift paths get hold repair

# Port electrical
set inputs [get_ports {core_rst_n scan_en scan_in[*] link_valid link_data[*] link_last lane_credit cfg_enable}]
set outputs [get_ports {scan_out[*] link_credit lane_valid lane_data[*] lane_keep[*] lane_last stat_*}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y $inputs
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports core_clk]
set_load 5 $outputs

# Port budgets
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]
set_input_delay {*}$outside -max 650 $inputs
set_input_delay {*}$outside -min 0 $inputs
set_output_delay {*}$outside -max 650 $outputs
set_output_delay {*}$outside -min 0 $outputs

# Bound the test controls by the shift period, because they change only while the clocks run at 10 ns
set_max_delay 10000 -from [get_ports scan_en]
