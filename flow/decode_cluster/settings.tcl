# Cluster top floorplan settings

# Revision
set revision [expr {[info exists ::env(REVISION)] ? $::env(REVISION) : "base"}]

# Outline in microns
# The narrow revision gives the east 6% of the base width away. The notch is
# fixed in microns from the base outline, so it is the same in both.
set base_width 390.0
set narrow_share 0.94
set height 578.0
set width [expr {$revision eq "narrow" ? $narrow_share * $base_width : $base_width}]
set grid_width [expr {$narrow_share * $base_width}]
set notch_width [expr {$base_width / 4}]
set notch_height [expr {$height / 4}]

# Partition grid
# Places take the partition's size from its LEF. Channels are 12 um at most
# and shrink evenly where the partition has grown taller than planned. They
# are aimed a little short, because each partition is snapped onto the tracks.
set partition_master page_decoder
set west_margin 6.0
set north_margin 6.0
set south_strip 32.0
set channel_most 12.0
set channel_least 8.0
set snap_margin 0.1
set partition_halo 0.5

# Decoder places as row and column, row 0 in the north and column 0 in the west
# Decoders fill the grid row by row from the north, past the notch, so the
# three that have one link stage (0, 2 and 3) stand next to the notch.
set decoder_places {
  0 {0 1}
  1 {0 2}
  2 {1 0}
  3 {1 1}
  4 {1 2}
  5 {2 0}
  6 {2 1}
  7 {2 2}
}
set mirrored_column 0

# Placement regions, found by instance name
set dispatcher_pattern {^u_dispatcher\.}
set east_pattern {^(u_regfile|u_apb_reset_sync|u_core_reset_sync)\.}

# Metal
set signal_layers {M2 M7}
set pin_layer_horizontal M4
set pin_layer_vertical M5

# Taps
set tap_master TAPCELL_ASAP7_75t_R
set tap_distance 25

# Power
set strap_width_m7 0.544
set strap_pitch_m7 10.8
set strap_width_upper 1.6
set strap_pitch_upper 10.8

# Scan
set core_chains {8 9 10 11 12 13 14}
set apb_chain 15
set scan_flop_twins {
  DFFHQNx1 SDFHx1
  DFFHQNx2 SDFHx2
  DFFHQNx3 SDFHx3
}
set synchronizer_first_stage {_sync\.stage1}

# Threads
set threads 4
