# Cluster top timing repair behind the clock tree

source flow/common/platform.tcl
source flow/decode_cluster/common.tcl
source flow/common/corners.tcl
set_thread_count $threads
source_layout_hooks
read_platform_corners $timing_corners
read_block_views $::env(PARTITION_LEF) $::env(PARTITION_VIEWS) $partition_master $timing_corners
read_stage 6_cts

# Read the constraints again, so that the port budgets count from the built tree
read_clocked_constraints $::env(TOP_SDC)
set_routing_layers -signal [join $signal_layers -] -clock [join $signal_layers -]
estimate_parasitics -placement
report_stage_timing 6_repair_before $timing_corners

# Repair slew and load, then setup and hold at both corners
repair_design
repair_timing -setup -repair_tns 100 {*}[repair_options]
repair_timing -hold -hold_margin $hold_margin {*}[repair_options]

# Legalize the new cells
detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
report_stage_timing 6_repair $timing_corners
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/reports/6_repair_electrical.rpt
if {[info commands stage_tool_reports] ne ""} {
  stage_tool_reports $build/reports/6_repair_failing.json
}

require_port_buffers {core_clk apb_clk}
write_stage 6_repair
