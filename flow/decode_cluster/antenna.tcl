# Cluster top antenna check and repair

source flow/common/platform.tcl
source flow/decode_cluster/common.tcl
source flow/common/corners.tcl
set_thread_count $threads
read_platform_corners $timing_corners
read_block_views $::env(PARTITION_LEF) $::env(PARTITION_VIEWS) $partition_master $timing_corners
read_stage 7_2_droute
read_clocked_constraints $::env(TOP_SDC)
set_routing_layers -signal [join $signal_layers -] -clock [join $signal_layers -]

# Check the routed nets against the technology's antenna rules
set violations [check_antennas -report_file $build/reports/7_3_antenna.rpt]
puts "antenna: $violations violations"

# Bridge any violation on a higher layer, since the platform has no diode cell, then route again
if {$violations > 0} {
  repair_antennas -jumper_only
  detailed_route -bottom_routing_layer [lindex $signal_layers 0] -top_routing_layer [lindex $signal_layers 1] -output_drc $build/reports/7_3_antenna_drc.rpt -verbose 1
  set violations [check_antennas -report_file $build/reports/7_3_antenna_after.rpt]
  puts "antenna: $violations violations after repair"
}
if {$violations > 0} {
  error "$violations antenna violations left"
}

require_port_buffers {core_clk apb_clk}
write_stage 7_3_antenna
