# Page decoder detailed placement and timing repair

source flow/common/platform.tcl
read_platform
read_stage 5_1_global
read_constraints constraints/page_decoder.flow.sdc
set_routing_layers -signal [join $signal_layers -] -clock [join $signal_layers -]

# Buffer each input that meets logic straight from its pin, so that every switching port has a buffer
# Inverters count as buffers here, as sign-off counts them
set block [ord::get_db_block]
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] { lappend clock_ports [get_full_name $source] }
}
set port_buffers 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$bterm getName] in $clock_ports} continue
  set logic 0
  foreach iterm [$net getITerms] {
    if {![regexp {^(BUF|INV)} [[[$iterm getInst] getMaster] getName]]} { set logic 1 }
  }
  if {!$logic} continue
  insert_buffer -net [$net getName] -buffer_cell $port_buffer -buffer_name port_buffer -net_name port_buffer
  incr port_buffers
}
puts "ports: $port_buffers inputs given a buffer"

# Keep a lone buffer behind an input through the later repairs, which would otherwise take out one that does not pay
set_opt_config -keep_port_buffers 1

estimate_parasitics -placement

# Repair setup while it gains, then legalize again
repair_timing -setup -repair_tns 100
detailed_placement
optimize_mirroring
check_placement -verbose

# Report the slow corner with estimated wires
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $build/reports/place_setup.rpt
report_checks -path_delay min -group_path_count 5 > $build/reports/place_hold.rpt
report_tns > $build/reports/place_summary.rpt
report_wns >> $build/reports/place_summary.rpt
report_worst_slack -max >> $build/reports/place_summary.rpt
report_worst_slack -min >> $build/reports/place_summary.rpt
report_design_area >> $build/reports/place_summary.rpt
# Failing-path report of the tool set, where the flow names a file of hooks
if {[info exists ::env(LAYOUT_HOOKS)] && $::env(LAYOUT_HOOKS) ne ""} {
  source $::env(LAYOUT_HOOKS)
}
if {[info commands place_tool_reports] ne ""} {
  place_tool_reports $build/reports
}
puts [read [open $build/reports/place_summary.rpt]]

write_stage 5_2_place
write_verilog $build/5_2_place.v
