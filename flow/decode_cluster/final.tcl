# Cluster top final database

source flow/common/platform.tcl
source flow/decode_cluster/common.tcl
source flow/common/corners.tcl
set_thread_count $threads
source_layout_hooks
read_platform_corners $timing_corners
read_block_views $::env(PARTITION_LEF) $::env(PARTITION_VIEWS) $partition_master $timing_corners
read_stage 8_fill
read_clocked_constraints $::env(TOP_SDC)

# Write the database, the DEF and the netlist before extraction, which drops the router's patches
file mkdir $build/final
write_db $build/final/decode_cluster.odb
write_def $build/final/decode_cluster.def
write_verilog $build/final/decode_cluster.v
puts "final: database written"

# Check the wiring and the router's rules once more, fillers included
file delete $build/reports/final_drc.rpt
detailed_route -check_only -output_drc $build/reports/final_drc.rpt
set violations [count_route_markers $build/reports/final_drc.rpt]
set opens [check_wiring]
puts "final: $violations router violations, $opens wiring faults"

# Report both corners on extracted wires
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
report_stage_timing final $timing_corners
foreach corner $timing_corners {
  report_clock_skew -scenes $corner -include_internal_latency > $build/reports/final_${corner}_skew.rpt
  report_clock_latency -scenes $corner -include_internal_latency > $build/reports/final_${corner}_latency.rpt
}
if {[info commands stage_tool_reports] ne ""} {
  stage_tool_reports $build/reports/final_failing.json
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/reports/final_electrical.rpt

if {$violations > 0 || $opens > 0} {
  error "final database has $violations router violations and $opens wiring faults"
}
