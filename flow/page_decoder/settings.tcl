# Page decoder floorplan settings

# Size
# The core holds the standard cells and the five SRAMs at the starting
# utilization below. The die height is the stack of four dictionary banks plus
# a halo above and below, and the core width follows from the synthesized area.
# The core is set in from the die, so that no rail reaches the die edge.
set utilization 0.46
set utilization_tolerance 0.02
set macro_halo 2.0
set core_margin_sites 20
set core_margin_rows 4

# Macro places, found by master name
set bank_master fakeram_256x64
set bank_edge east
set bank_count 4
set buffer_master fakeram_256x128
set buffer_edge west
set buffer_top_gap 20.0

# Pin places: side, and the start and end of the span as fractions of that side
# Sides run west to east on the north and south edges, south to north on the west and east edges
set pin_groups {
  link {north 0.0 0.5 {link_data[*]}}
  control {west 0.9 1.0 {core_clk core_rst_n scan_en scan_in[*] scan_out[*] cfg_enable link_valid link_last link_credit}}
  status {west 0.9 1.0 {stat_busy stat_page_done stat_error stat_error_code[*]}}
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
