# Page decoder detailed placement and timing repair

source flow/common/platform.tcl
read_platform
read_stage 5_1_global
read_constraints constraints/page_decoder.flow.sdc
set_routing_layers -signal [join $signal_layers -] -clock [join $signal_layers -]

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
report_failing_paths > $build/reports/place_failing.rpt
puts [read [open $build/reports/place_summary.rpt]]

write_stage 5_2_place
write_verilog $build/5_2_place.v
