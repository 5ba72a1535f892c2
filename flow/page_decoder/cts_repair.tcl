# Page decoder timing repair behind the clock tree

source flow/common/platform.tcl
source flow/common/corners.tcl
read_platform_corners $timing_corners
read_stage 6_cts

# Read the constraints again, so that the port budgets count from the built tree
read_clocked_constraints constraints/page_decoder.flow.sdc
set_routing_layers -signal [join $signal_layers -] -clock [join $signal_layers -]
estimate_parasitics -placement
report_stage_timing 6_repair_before $timing_corners

# Repair slew and load, then setup and hold at both corners
repair_design
repair_timing -setup -repair_tns 100
repair_timing -hold -hold_margin $hold_margin

# Legalize the new cells
detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
report_stage_timing 6_repair $timing_corners
# Failing-path report of the tool set, where the flow names a file of hooks
if {[info exists ::env(LAYOUT_HOOKS)] && $::env(LAYOUT_HOOKS) ne ""} {
  source $::env(LAYOUT_HOOKS)
}
if {[info commands stage_tool_reports] ne ""} {
  stage_tool_reports $build/reports/6_repair_failing.json
}

write_stage 6_repair
