# Cluster top global route

source flow/common/platform.tcl
source flow/decode_cluster/common.tcl
source flow/common/corners.tcl
set_thread_count $threads
source_layout_hooks
read_platform_corners $timing_corners
read_block_views $::env(PARTITION_LEF) $::env(PARTITION_VIEWS) $partition_master $timing_corners
read_stage 6_repair
read_clocked_constraints $::env(TOP_SDC)
set_routing_layers -signal [join $signal_layers -] -clock [join $signal_layers -]

# Route with some capacity held back for the detailed router
# The router writes its congestion report only where it finds congestion, so the old file goes first
set congestion $build/reports/7_1_groute_congestion.rpt
set_global_routing_layer_adjustment [join $signal_layers -] $routing_adjustment
file delete $congestion
global_route -congestion_iterations 100 -congestion_report_file $congestion -verbose
puts "global route: [count_markers $congestion] congested places"

# Repair timing on the global routes, then route the changed nets again
# The electrical repair here buffered 5,600 nets that cross the partitions
# for sharper edges against switching neighbours, which no limit asks for,
# and its buffers overflowed the channels, so slew and load rest on the
# repair after the clock tree.
estimate_parasitics -global_routing
report_stage_timing 7_1_groute_before $timing_corners
global_route -start_incremental
repair_timing -setup -repair_tns 100 {*}[repair_options]
repair_timing -hold -hold_margin $route_hold_margin {*}[repair_options]
detailed_placement
check_placement -verbose
file delete $congestion
global_route -end_incremental
set overflow [count_markers $congestion]
puts "global route: $overflow congested places after repair"

estimate_parasitics -global_routing
report_stage_timing 7_1_groute $timing_corners
if {[info commands stage_tool_reports] ne ""} {
  stage_tool_reports $build/reports/7_1_groute_failing.json
}

# Stop before detailed routing while places are congested or timing is far from met
if {$overflow > $route_overflow_limit} {
  error "global route leaves $overflow congested places, see $congestion"
}
foreach corner $timing_corners {
  set setup [corner_slack $corner max]
  set hold [corner_slack $corner min]
  if {$setup eq "none" || $hold eq "none" || $setup < $route_setup_floor || $hold < $route_hold_floor} {
    error "global route: $corner setup $setup and hold $hold ps, too far from met to route in detail"
  }
}

require_port_buffers {core_clk apb_clk}
write_stage 7_1_groute
