# Page decoder synthesis
# Words: constraints, output folder, then the RTL files

set sdc [lindex $argv 0]
set out [lindex $argv 1]
set sources [lrange $argv 2 end]
puts "synthesis: page_decoder from [llength $sources] files into $out"

source tools/synth_libraries.tcl
read_rtl -top page_decoder -include rtl/common {*}$sources
read_sdc -read_dir /opt/signoff $sdc

synthesize -stages $out/stages
write_netlist $out/page_decoder.v

# Report cells and timing
report_cell_usage > $out/cells.rpt
report_design_area > $out/area.rpt
report_checks -path_count 5 > $out/timing.rpt
report_wns > $out/wns.rpt
puts "synthesis: done"
