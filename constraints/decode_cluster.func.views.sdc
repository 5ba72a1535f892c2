# Decode cluster, functional mode, for the top's views

# Clocks
create_clock -name core_clk -period 1000 [get_ports core_clk]
create_clock -name apb_clk -period 10000 [get_ports apb_clk]
set_clock_uncertainty -setup 30 [get_clocks {core_clk apb_clk}]
set_clock_uncertainty -hold 8 [get_clocks {core_clk apb_clk}]

# Bound every crossing between the asynchronous clocks to one core_clk period, because the
# synchronizers and the qualified words assume the data settles within a cycle
set_max_delay 1000 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks apb_clk]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks apb_clk] -to [get_clocks core_clk]
# Drop hold across the crossings, because the clocks have no phase relation
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks apb_clk]
set_false_path -hold -from [get_clocks apb_clk] -to [get_clocks core_clk]

# Derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Test controls
# Hold scan shift off, because this mode times the functional paths
set_case_analysis 0 [get_ports scan_en]
# Keep the reset synchronizers in the path, because test mode bypasses them
set_case_analysis 0 [get_ports test_mode]

# Port electrical
# Scan chain 15 holds the apb_clk flops, and the other chains core_clk flops
set core_inputs [get_ports {scan_en test_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set core_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set apb_test_inputs [get_ports {scan_in[15]}]
set resets [get_ports {core_rst_n apb_rst_n}]
set apb_test_outputs [get_ports {scan_out[15]}]
set dma_inputs [get_ports {dma_tvalid dma_tdata[*] dma_tkeep[*] dma_tlast dma_tdest[*]}]
set dma_outputs [get_ports dma_tready]
set filter_inputs [get_ports {filter_ready[*]}]
set filter_outputs [get_ports {filter_valid[*] filter_data[*] filter_keep[*] filter_last[*]}]
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr irq}]
# Leave the clock ports undriven, because the top's timing views would count their driver into every arc
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [concat $core_inputs $apb_test_inputs $resets $dma_inputs $filter_inputs $apb_inputs]
set_load 5 [concat $core_outputs $apb_test_outputs $dma_outputs $filter_outputs $apb_outputs]

# Port budgets
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set apb_outside [at_mean_arrival apb_clk]

# DMA link from the adjacent tile
set_input_delay {*}$core_outside -max 350 $dma_inputs
set_input_delay {*}$core_outside -min 0 $dma_inputs
set_output_delay {*}$core_outside -max 350 $dma_outputs
set_output_delay {*}$core_outside -min 0 $dma_outputs

# Filter links
set_input_delay {*}$core_outside -max 450 $filter_inputs
set_input_delay {*}$core_outside -min 0 $filter_inputs
set_output_delay {*}$core_outside -max 450 $filter_outputs
set_output_delay {*}$core_outside -min 0 $filter_outputs

# APB and interrupt
set_input_delay {*}$apb_outside -max 4000 $apb_inputs
set_input_delay {*}$apb_outside -min 0 $apb_inputs
set_output_delay {*}$apb_outside -max 4000 $apb_outputs
set_output_delay {*}$apb_outside -min 0 $apb_outputs

# Test pins
set_input_delay {*}$core_outside -max 500 $core_inputs
set_input_delay {*}$core_outside -min 0 $core_inputs
set_output_delay {*}$core_outside -max 500 $core_outputs
set_output_delay {*}$core_outside -min 0 $core_outputs
set_input_delay {*}$apb_outside -max 4000 $apb_test_inputs
set_input_delay {*}$apb_outside -min 0 $apb_test_inputs
set_output_delay {*}$apb_outside -max 4000 $apb_test_outputs
set_output_delay {*}$apb_outside -min 0 $apb_test_outputs

# Resets
# Bound each reset pin into its synchronizer's first stage to one core_clk period, and drop its hold,
# because the pins change at any time and the second stage resolves them. With test_mode at 0 the
# bypass does not pass the pins, so no other path starts at them, as the test-path check proves.
set_input_delay {*}$core_outside 0 [get_ports core_rst_n]
set_input_delay {*}$apb_outside 0 [get_ports apb_rst_n]
set_max_delay 1000 -ignore_clock_latency -from $resets
set_false_path -hold -from $resets

# Cut the setup paths from the pins through the bypass into the first stage of each reset pipeline.
# With test_mode at 0 the bypass passes only the synchronized reset, as the test-path check proves on
# the netlist, but the layout's repairs may merge the bypass mux into the gates behind it, where case
# analysis on test_mode no longer blocks the pin (run T10: -349 ps through an OA222).
set reset_pipeline_inputs [get_pins {gen_reset[*].u_decoder_reset.stage[0]*/D gen_reset[*].u_filter_reset_early.stage[0]*/D u_dispatch_reset_early.stage[0]*/D u_status_reset.stage[0]*/D u_regfile.u_reset.stage*/D}]
set_false_path -setup -from $resets -to $reset_pipeline_inputs

# Time the core chains' ports by the shift clock, 10 cycles for setup and 9 for hold. With scan_en
# held at 0, scan_in reaches only the scan flops' SI pins and the partitions' scan inputs, none of
# which is captured, and each scan_out shows one flop's state, which no receiver samples outside
# scan shift. The test-path check proves both on the netlist, and the shift mode times the chains.
set scan_core_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set_multicycle_path -setup 10 -from $scan_core_inputs
set_multicycle_path -hold 9 -from $scan_core_inputs
set_multicycle_path -setup 10 -to $core_outputs
set_multicycle_path -hold 9 -to $core_outputs
