# Cluster top floorplan settings

# Revision
set revision [expr {[info exists ::env(REVISION)] ? $::env(REVISION) : "base"}]

# Outline in microns, from the partition's size
# The partition's area at 46% utilization sets its outline, and the grid of
# three by three places with its channels and margins sets W and H. The grid
# with its margins must fit in 0.94 W, so that the narrow revision keeps every
# partition and south pin where it is. The notch is fixed in microns from the
# base outline, so it is the same in both revisions.
proc lef_size {path master} {
  set file [open $path]
  set text [read $file]
  close $file
  if {![regexp "MACRO $master\\s.*?SIZE (\\S+) BY (\\S+) ;" $text -> size_x size_y]} {
    error "no SIZE for $master in $path"
  }
  list $size_x $size_y
}

# Round up onto the placement sites
proc site_ceiling {value pitch} {
  expr {round(ceil($value / $pitch - 1e-9) * $pitch * 1000) / 1000.0}
}

set partition_master page_decoder
set site_width 0.054
set site_height 0.270
set narrow_share 0.94
set west_margin 6.0
set north_margin 6.0
set south_strip 32.0
set channel_most 12.0
set channel_least 8.0
lassign [lef_size $::env(PARTITION_LEF) $partition_master] partition_lef_width partition_lef_height
set base_width [site_ceiling [expr {(3 * $partition_lef_width + 2 * $channel_most + 2 * $west_margin) / $narrow_share}] $site_width]
set height [site_ceiling [expr {$south_strip + 3 * $partition_lef_height + 2 * $channel_most + $north_margin}] $site_height]
set grid_width [site_ceiling [expr {$narrow_share * $base_width}] $site_width]
set width [expr {$revision eq "narrow" ? $grid_width : $base_width}]
set notch_width [site_ceiling [expr {$base_width / 4}] $site_width]
set notch_height [site_ceiling [expr {$height / 4}] $site_height]

# Partition grid
# Places take the partition's size from its LEF. Channels are 12 um at most
# and shrink evenly where the partition has grown taller than planned. They
# are aimed a little short, because each partition is snapped onto the tracks.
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
set east_pattern {^u_regfile\.(?!u_core_reset_sync\.)}

# Both revisions hold the reset synchronizers' registers within this reach, in um, of the reset
# pins, in the strip between the partitions and the base revision's east strip
set reset_ports {core_rst_n apb_rst_n}
set reset_sync_pattern {^(u_apb_reset_sync|u_core_reset_sync|u_regfile\.u_core_reset_sync)\.}
set reset_sync_reach 12.0
set reset_sync_levels 3

# The narrow revision keeps the register file and the error and page counters in the east channel,
# from this far below the top of the south row to this far above the bottom of the middle row, in
# um. Left free, they crowded the channel's south end, and its global route overflowed.
set status_pattern {^(u_regfile\.(?!u_core_reset_sync\.)|u_core_status\.gen_decoder\[[0-9]+\]\.u_(errors|pages)\.)}
set status_reach_south 175.0
set status_reach_north 40.0

# Reach of the cell-free channel crossing at the dispatcher's corner from the
# middle column's west edge and the middle row's top, in um. Its east edge
# stays clear of the M7 strap pair there, whose via stacks at 0.7 um from the
# edge, where the links leave the crossing, left 45 shorts in detailed routing.
set crossing_west 14.0
set crossing_east 28.0
set crossing_south 16.0
set crossing_north 16.0

# The narrow revision keeps the link stage of decoder 3 in the dispatcher's region, west of the
# crossing. Decoder 3's link pins lie under the crossing, so its 128 link registers stood at the
# crossing's east edge, and their wires crossed that edge twice, into the registers and back to the
# pins. With 72 hold buffers in front of them, detailed routing left 61 violations there (run T12).
set crossing_link_pattern {^gen_link\[3\]\.u_link_pipe\.}

# Gates that follow their registers into a region
# Nets wider than the limit, the clock, reset, enable and read-select trees
# among them, do not decide a gate's region.
set group_net_limit 100
set group_passes 8

# Lane repeaters in the channels, staggered over rows
# The repeaters in the channel below the middle row drive a word across a south partition to the
# top of the strip, and take the larger cell, because a BUFx6f left the last repeater's input at up
# to 358 ps of slew at SS. Those below the north row keep the smaller one, which the crowded
# channel there needs.
set lane_repeater BUFx6f_ASAP7_75t_R
set lane_repeater_long BUFx12f_ASAP7_75t_R
set lane_repeater_rows 6
set lane_layer M7

# Metal
set signal_layers {M2 M7}
set pin_layer_horizontal M4
set pin_layer_vertical M5

# Taps
set tap_master TAPCELL_ASAP7_75t_R
set tap_distance 25

# Power
# M8 and M9 carry power alone, so their straps run at 5.4 um, 1.6 um wide, which their wide-metal
# spacing of 1 um allows. M7 straps at 5.4 um over the partitions were tried and left the global
# route with 227 congested places, against 66 at 10.8 um.
set strap_width_m7 0.544
set strap_pitch_m7 10.8
set strap_width_upper 1.6
set strap_pitch_upper 5.4
# The VSS and VDD straps of a pair stand this far apart, centre to centre, over the partitions and
# elsewhere
set strap_pair_gap 1.6
set core_pair_gap 2.7

# Port buffers
set port_buffer BUFx4_ASAP7_75t_R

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
set threads [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]

# Timing corners of the repairs, slow first
set timing_corners {SS FF}

# Clock tree
# The partitions' clock pins are sinks whose Liberty gives the insertion
# delay inside the block, so the tree reaches them earlier by that much.
set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_root_buffer BUFx12f_ASAP7_75t_L
set clock_max_skew 40
set output_clock_delay BUFx2_ASAP7_75t_L

# Repair
# The narrow revision is a late change on the base revision's logic, so the repairs of both
# revisions, from placement on, size and buffer cells only, and swap no pins, copy no gates or
# registers and rebuild no logic (repair_options in common.tcl). The status counters' carry
# chains, which missed by 112 ps after the global route without a rebuild at placement (run T10),
# come from synthesis with a margin on their paths instead.
#
# The hold margin covers the few ps that flat timing reads worse than the
# top with the partitions' views. On the global routes the fast corner read
# about 13 ps less hold than on placement, and restoring the whole margin
# there took 11,700 buffers that overflowed the channels, so the repair on
# the routes keeps a smaller one.
set hold_margin 10
set route_hold_margin 3

# Routing
# Detailed routing starts only from global routes with slack above these
# floors, in ps, and stops after the time limit, in seconds.
set routing_adjustment 0.1
set route_setup_floor -20
set route_hold_floor -5
set route_time_limit 2400

# Congested places that detailed routing may start with
# Most places of one or two tracks over lie in the channel east of the crossing at the dispatcher's
# corner, where the links to the east columns pass. From 180 such places the detailed router
# finished clean (run T11, the narrow revision), so its own report decides from there.
set route_overflow_limit 200

# Timing ECO on the routed database
# The routes come out about 40 ps slower than their global estimates on some lane-count paths (run
# T9), so the ECO times extracted wires and repairs what misses there, with these margins in ps.
# A hold buffer comes off a late path only where the hold slack through it stays over the margin by
# the guard, which covers the largest delay of such a buffer at the fast corner, 32.5 ps in T9.
set eco_setup_margin 5
set eco_hold_margin 0
set eco_hold_guard 40
# Slews are repaired to this share of their limits short, in percent
set eco_slew_margin 10

# Fill
set filler_masters {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
