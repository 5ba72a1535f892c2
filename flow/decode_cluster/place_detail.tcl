# Cluster top detailed placement and timing

source flow/common/platform.tcl
source flow/decode_cluster/common.tcl
set_thread_count $threads
read_platform
read_lef $::env(PARTITION_LEF)
read_liberty $::env(PARTITION_LIB)
read_stage 5_1_global
read_constraints $::env(TOP_SDC)
set_routing_layers -signal [join $signal_layers -] -clock [join $signal_layers -]

set block [ord::get_db_block]
set dbu [$block getDefUnits]

# Drop the placement regions
# Global placement has put each group inside its region. Repair buffers join
# no group and a region keeps them out, so they stood at its edge, up to 60 um
# from their loads, and the wires to them crowded the channel mouths. From
# here every cell is legalized where it stands.
set region_boxes {}
foreach region [$block getRegions] {
  set boxes [lmap box [$region getBoundaries] { list [$box xMin] [$box yMin] [$box xMax] [$box yMax] }]
  dict set region_boxes [$region getName] $boxes
}
foreach group [$block getGroups] {
  odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}
puts "placement: [dict size $region_boxes] regions dropped after global placement"

# Load the tool set's own settings and reports for this stage, where it gives any
source_layout_hooks

detailed_placement
estimate_parasitics -placement

# The repairs here keep the logic, as every later one does (settings.tcl)
set placement_options [repair_options]

# Repair setup while it gains, then legalize again
if {[info commands place_tool_settings] ne ""} {
  place_tool_settings
}
repair_timing -setup -repair_tns 100 {*}$placement_options

# Repair slew and load again, then timing once more
# Timing repair rebuilds logic and leaves the new nets unbuffered, with
# slews of up to a nanosecond on the link words, so the electrical repair
# runs after it and a second timing pass closes what that moved. No
# electrical repair follows the last pass, because its splitting of long
# wires put slow chains of small buffers on the lane wires.
repair_design
repair_timing -setup -repair_tns 100 {*}$placement_options
detailed_placement
optimize_mirroring
check_placement -verbose

# Report the slow corner with estimated wires, the partitions by their Liberty
estimate_parasitics -placement
set reports $build/reports
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $reports/place_setup.rpt
report_checks -path_delay min -group_path_count 5 > $reports/place_hold.rpt
report_tns > $reports/place_summary.rpt
report_wns >> $reports/place_summary.rpt
report_worst_slack -max >> $reports/place_summary.rpt
report_worst_slack -min >> $reports/place_summary.rpt
report_design_area >> $reports/place_summary.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/place_electrical.rpt
set file [open $reports/place_electrical.rpt]
set violations [regexp -all {VIOLATED} [read $file]]
close $file
set summary_file [open $reports/place_summary.rpt a]
puts $summary_file "electrical violations $violations"
close $summary_file
if {[info commands place_tool_reports] ne ""} {
  place_tool_reports $reports
}

# Report the lane wires from the north row and the link words from the notch
set paths [open $reports/place_wires.rpt w]
dict for {decoder place} $decoder_places {
  set instance u_decoder_$decoder
  with_output_to_variable lane { report_checks -path_delay max -through [get_pins $instance/lane_*] -format end }
  with_output_to_variable credit { report_checks -path_delay max -through [get_pins $instance/lane_credit] -format end }
  with_output_to_variable link { report_checks -path_delay max -through [get_pins $instance/link_*] -format end }
  puts $paths "== $instance row [lindex $place 0] column [lindex $place 1]"
  puts $paths "lane out $lane"
  puts $paths "lane credit $credit"
  puts $paths "link $link"
}
close $paths
report_checks -path_delay max -through [get_pins u_decoder_0/lane_*] -format full -fields {cap slew fanout} > $reports/place_lane_north.rpt
report_checks -path_delay max -through [get_pins u_decoder_1/link_*] -format full -fields {cap slew fanout} > $reports/place_link_far.rpt

# Count cells and fill by the dropped regions, from where the cells stand
proc cell_area {inst} {
  global dbu
  set master [$inst getMaster]
  expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}
}

set tally {}
foreach name [dict keys $region_boxes] {
  dict set tally $name {0 0.0}
}
dict set tally elsewhere {0 0.0}
set cells 0
set taps 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  if {[$master getName] eq $tap_master} {
    incr taps
    continue
  }
  incr cells
  lassign [$inst getLocation] x y
  set where elsewhere
  dict for {name boxes} $region_boxes {
    foreach box $boxes {
      lassign $box x1 y1 x2 y2
      if {$x >= $x1 && $x < $x2 && $y >= $y1 && $y < $y2} {
        set where $name
        break
      }
    }
    if {$where ne "elsewhere"} break
  }
  lassign [dict get $tally $where] count area
  dict set tally $where [list [incr count] [expr {$area + [cell_area $inst]}]]
}
set summary [open $reports/place_regions.txt w]
puts $summary [format "%d cells and %d taps in the top" $cells $taps]
dict for {name entry} $tally {
  lassign $entry count area
  if {$name eq "elsewhere"} {
    set line [format "%-16s %6d cells %9.1f um2" $name $count $area]
  } else {
    set room 0.0
    foreach box [dict get $region_boxes $name] {
      lassign $box x1 y1 x2 y2
      set room [expr {$room + double($x2 - $x1) * ($y2 - $y1) / $dbu / $dbu}]
    }
    set line [format "%-16s %6d cells %9.1f um2 in %9.1f um2, utilization %.3f" $name $count $area $room [expr {$area / $room}]]
  }
  puts $summary $line
}
close $summary
puts [read [open $reports/place_regions.txt]]
puts [read [open $reports/place_summary.rpt]]

require_port_buffers {core_clk apb_clk}
write_stage 5_2_place
write_verilog $build/5_2_place.v
