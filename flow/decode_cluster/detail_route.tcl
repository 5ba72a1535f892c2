# Cluster top detailed route

source flow/common/platform.tcl
source flow/decode_cluster/common.tcl
source flow/common/corners.tcl
set_thread_count $threads
read_platform_corners $timing_corners
read_block_views $::env(PARTITION_LEF) $::env(PARTITION_VIEWS) $partition_master $timing_corners
read_stage 7_1_groute
read_clocked_constraints $::env(TOP_SDC)
set_routing_layers -signal [join $signal_layers -] -clock [join $signal_layers -]

# Route on the global guides, on the signal layers, and stop a route that does not converge in time
# The router patches M1 only where it enters pins, because its own M1 wires beside the cells' V0 break their width rule
detailed_route -bottom_routing_layer [lindex $signal_layers 0] -top_routing_layer [lindex $signal_layers 1] -droute_time_limit $route_time_limit -output_drc $build/reports/7_2_droute_drc.rpt -verbose 1

# Count what the router's checker still marks
file delete $build/reports/7_2_droute_check.rpt
detailed_route -check_only -output_drc $build/reports/7_2_droute_check.rpt
set violations [count_route_markers $build/reports/7_2_droute_check.rpt]
puts "detailed route: $violations violations"
set opens [check_wiring]
puts "detailed route: $opens wiring faults"

# Write the routed database before extraction, which drops the router's patches
write_stage 7_2_droute

# Report both corners on extracted wires
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
report_stage_timing 7_2_droute $timing_corners

if {$violations > 0 || $opens > 0} {
  error "detailed route leaves $violations violations and $opens wiring faults"
}
