# Decode cluster synthesis
# Words: constraints, output folder, the partition's slow Liberty view or "none", then the RTL files

set sdc [lindex $argv 0]
set out [lindex $argv 1]
set partition_view [lindex $argv 2]
set sources [lrange $argv 3 end]
puts "synthesis: decode_cluster from [llength $sources] files into $out"

source tools/synth_libraries.tcl

# Time the hardened partition by its view where one exists
if {$partition_view ne "none"} {
  read_liberty $partition_view
}
# Keep equal registers apart, because the top copies its read selects for fan-out
set_keep_registers
read_rtl -top decode_cluster -include rtl/common -blackbox page_decoder {*}$sources
read_sdc -read_dir /opt/signoff $sdc

# Build the status counters' carry chains for speed
# The layout's repairs keep the logic as synthesis gives it, so that both revisions keep the same
# logic. Built without a margin, the 32-bit counters arrived at 1040 ps here and missed by 112 ps
# after the global route (run T10); with 300 ps of margin they arrive at 693 ps, for 37 more cells.
set counters [get_cells -regexp {u_core_status\.gen_decoder.*\.u_(errors|pages|values)\.count.*}]
if {[llength $counters] != 768} {
  error "synthesis: [llength $counters] status counter registers, 768 expected"
}
set_path_margin 300 -to $counters

synthesize -stages $out/stages
write_netlist $out/decode_cluster.v

# Report cells and timing
report_cell_usage > $out/cells.rpt
report_design_area > $out/area.rpt
report_checks -path_count 5 > $out/timing.rpt
report_wns > $out/wns.rpt
report_checks -to [get_pins -regexp {u_core_status\.gen_decoder.*\.u_(errors|pages|values)\.count.*/D}] > $out/counters.rpt
puts "synthesis: done"
