# Page decoder final database

source flow/common/platform.tcl
source flow/common/corners.tcl
read_platform_corners $timing_corners
read_stage 8_fill
read_clocked_constraints constraints/page_decoder.flow.sdc

# Write the database, the DEF and the netlist before extraction, which drops the router's patches
file mkdir $build/final
write_db $build/final/page_decoder.odb
write_def $build/final/page_decoder.def
write_verilog $build/final/page_decoder.v
puts "final: database written"

# Check the wiring and the router's rules once more, fillers included
file delete $build/reports/final_drc.rpt
detailed_route -check_only -output_drc $build/reports/final_drc.rpt
set violations [count_markers $build/reports/final_drc.rpt]
set opens [check_wiring]
puts "final: $violations router violations, $opens wiring faults"

# Report both corners on extracted wires
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
report_stage_timing final $timing_corners
foreach corner $timing_corners {
  report_clock_skew -scenes $corner > $build/reports/final_${corner}_skew.rpt
}
# Failing-path report of the tool set, where the flow names a file of hooks
if {[info exists ::env(LAYOUT_HOOKS)] && $::env(LAYOUT_HOOKS) ne ""} {
  source $::env(LAYOUT_HOOKS)
}
if {[info commands stage_tool_reports] ne ""} {
  stage_tool_reports $build/reports/final_failing.json
}

if {$violations > 0 || $opens > 0} {
  error "final database has $violations router violations and $opens wiring faults"
}
