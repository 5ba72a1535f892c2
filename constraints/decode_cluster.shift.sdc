# Decode cluster, scan shift mode

# Clocks
create_clock -name core_clk -period 10000 [get_ports core_clk]
create_clock -name apb_clk -period 10000 [get_ports apb_clk]
set_clock_uncertainty -setup 30 [get_clocks {core_clk apb_clk}]
set_clock_uncertainty -hold 8 [get_clocks {core_clk apb_clk}]

# Bound every crossing between the asynchronous clocks to one functional core_clk period, as in the
# functional mode. With scan_en at 1 the chains carry no crossing, so only the synchronizers' first
# stages capture from the other clock. The bound starts at registers, because a test input keeps its own
# budget against the shift clock.
set_max_delay 1000 -ignore_clock_latency -from [all_registers -clock core_clk] -to [get_clocks apb_clk]
set_max_delay 1000 -ignore_clock_latency -from [all_registers -clock apb_clk] -to [get_clocks core_clk]
# Drop hold across the crossings, because the clocks have no phase relation
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks apb_clk]
set_false_path -hold -from [get_clocks apb_clk] -to [get_clocks core_clk]

# Derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Test controls
# Hold scan shift on, because this mode times the chains
set_case_analysis 1 [get_ports scan_en]
# Bypass the reset synchronizers, so that the tester drives the resets directly
set_case_analysis 1 [get_ports test_mode]

# Port electrical
# Scan chain 15 holds the apb_clk flops, and the other chains core_clk flops. The resets are test
# inputs of their own clocks here, because the tester drives them in step with the shift clocks.
set core_inputs [get_ports {core_rst_n scan_en test_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14] dma_tvalid dma_tdata[*] dma_tkeep[*] dma_tlast dma_tdest[*] filter_ready[*]}]
set core_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14] dma_tready filter_valid[*] filter_data[*] filter_keep[*] filter_last[*]}]
set apb_inputs [get_ports {apb_rst_n apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*] scan_in[15]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr irq scan_out[15]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [concat $core_inputs $apb_inputs]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {core_clk apb_clk}]
set_load 5 [concat $core_outputs $apb_outputs]

# Port budgets
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set apb_outside [at_mean_arrival apb_clk]
set_input_delay {*}$core_outside -max 4000 $core_inputs
set_input_delay {*}$core_outside -min 0 $core_inputs
set_output_delay {*}$core_outside -max 4000 $core_outputs
set_output_delay {*}$core_outside -min 0 $core_outputs
set_input_delay {*}$apb_outside -max 4000 $apb_inputs
set_input_delay {*}$apb_outside -min 0 $apb_inputs
set_output_delay {*}$apb_outside -max 4000 $apb_outputs
set_output_delay {*}$apb_outside -min 0 $apb_outputs

# Drop the hold of the reset pins into the synchronizers' first stages. The synchronizers are on no
# chain, and with scan_en at 1 every flop behind them takes its scan input, so what they capture
# during shift is never shifted out. The test-path check shows that each pin reaches its own first
# stage and the bypass alone, and the register file's synchronizer only through the bypass.
set_false_path -hold -from [get_ports {core_rst_n apb_rst_n}] -to [get_pins {*reset_sync.stage1*/D}]

