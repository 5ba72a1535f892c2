# Page decoder layout settings

# Size
# The core holds the standard cells and the five SRAMs at the starting
# utilization below. The die height is the stack of four dictionary banks, with
# a gap between banks, plus a halo above and below, and the core width follows
# from the synthesized area. The core is set in from the die, so that no rail
# reaches the die edge. The gap is three M4 track pitches, because a bank's
# lowest pin abutting the bank below leaves no room for the wire's spacing.
set utilization 0.46
set utilization_tolerance 0.02
set macro_halo 2.0
set bank_gap 0.144
set core_margin_sites 20
set core_margin_rows 4

# Macro places, found by master name
set bank_master fakeram_256x64
set bank_edge east
set bank_count 4
set buffer_master fakeram_256x128
set buffer_edge west
set buffer_top_gap 20.0

# Strip west of each bank, in um, whose cell density is held to the percentage below
set bank_strip 8.0
set bank_strip_density 50

# Pin places: side, and the start and end of the span as fractions of that side
# Sides run west to east on the north and south edges, south to north on the west and east edges
# The west spans end 1.7 um short of the north-west corner, because a pin within a micron of the
# north edge reads as a north pin
set pin_groups {
  link {north 0.0 0.5 {link_data[*]}}
  control {west 0.9 0.99 {core_clk core_rst_n scan_en scan_in[*] scan_out[*] cfg_enable link_valid link_last link_credit}}
  status {west 0.9 0.99 {stat_busy stat_page_done stat_error stat_error_code[*]}}
  lane {south 0.0 1.0 {lane_valid lane_data[*] lane_keep[*] lane_last lane_credit}}
}
set pin_layer_horizontal M4
set pin_layer_vertical M5

# Metal
set routing_layers {M1 M6}
set signal_layers {M2 M6}
set supply_pin_layers {M5 M6}

# Taps
set tap_master TAPCELL_ASAP7_75t_R
set tap_distance 25

# Scan
set scan_chains 4
set scan_flop_twins {
  DFFHQNx1 SDFHx1
  DFFHQNx2 SDFHx2
  DFFHQNx3 SDFHx3
}

# Buffer of inputs that meet logic at the pin
set port_buffer BUFx2_ASAP7_75t_R

# Timing corners of the repairs, slow first
set timing_corners {SS FF}

# Clock tree
# clock_max_skew bounds the tree's whole skew, in ps: the spread of clock arrival
# between any two sinks, with the tree's reserve for routing counted in
set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_root_buffer BUFx12f_ASAP7_75t_L
set clock_max_skew 40
set sram_clock_pin clk

# Repair
# The hold margin covers the few ps that flat timing at the top reads worse than the block alone
set hold_margin 10

# Routing
# Detailed routing starts only from global routes with slack above these floors, in ps,
# and stops with its violations left after the time limit, in seconds
set routing_adjustment 0.2
set route_setup_floor -20
set route_hold_floor -5
set route_time_limit 1800

# Fill
set filler_masters {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
