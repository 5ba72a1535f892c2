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

synthesize -stages $out/stages
write_netlist $out/decode_cluster.v

# Report cells and timing
report_cell_usage > $out/cells.rpt
report_design_area > $out/area.rpt
report_checks -path_count 5 > $out/timing.rpt
report_wns > $out/wns.rpt
puts "synthesis: done"
