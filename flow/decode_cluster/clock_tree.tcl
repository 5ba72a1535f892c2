# Cluster top clock tree

source flow/common/platform.tcl
source flow/decode_cluster/common.tcl
source flow/common/corners.tcl
set_thread_count $threads
read_platform_corners $timing_corners
read_block_views $::env(PARTITION_LEF) $::env(PARTITION_VIEWS) $partition_master $timing_corners
read_stage 5_2_place
read_constraints $::env(TOP_SDC)
set_routing_layers -signal [join $signal_layers -] -clock [join $signal_layers -]
estimate_clock_wires

set block [ord::get_db_block]

# Build both trees over the top's registers and the partitions' clock pins
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer -max_skew $clock_max_skew -no_inverters

# Split a net into its driver's instance and its register or partition clock pins
proc clock_pins {net} {
  set driver ""
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } elseif {[[$iterm getMTerm] getName] in {CLK core_clk}} {
      lappend sinks $iterm
    }
  }
  list $driver $sinks
}

proc is_buffer {inst} {
  expr {$inst ne "" && [string match BUF* [[$inst getMaster] getName]]}
}

# Give a tree buffer to every clock net that reaches sinks straight from a gate or a port
# The tree builder can leave a clock of a few registers without one, and sign-off wants a built tree
set mended 0
foreach net [$block getNets] {
  lassign [clock_pins $net] driver sinks
  if {![llength $sinks] || [is_buffer $driver]} continue
  if {$driver eq "" && ![llength [$net getBTerms]]} continue
  insert_buffer -net [$net getName] -buffer_cell [lindex $clock_buffers 0] -buffer_name clock_mend -net_name clock_mend
  incr mended
}
puts "clock tree: $mended clock nets given a buffer"

# Clock the filter links' output flops one buffer later
# The partitions' registers, which flat timing counts in the mean arrival, are clocked up to 70 ps
# after these flops at FF, so the filter outputs read 7 ps less hold there than the top alone. A
# buffer ahead of each output gate corrects that without hold buffers at the south pins.
set delayed 0
foreach inst [$block getInsts] {
  if {![regexp {^gen_link\\?\[[0-9]+\\?\]\.u_filter_link\.u_out_gate\.u_icg$} [$inst getName]]} continue
  set clock_pin [get_pins -of_objects [get_cells [$inst getName]] -filter "name == CLK"]
  insert_buffer -load_pins $clock_pin -buffer_cell $output_clock_delay \
    -buffer_name output_clock_delay -net_name output_clock_delayed
  incr delayed
}
if {$delayed != 8} {
  error "clock tree: found $delayed filter output gates, not 8"
}
puts "clock tree: $delayed filter output gates clocked one $output_clock_delay later"

# Legalize the tree buffers
detailed_placement
check_placement -verbose

# Report the tree at each corner, with the clock inside the partitions
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
estimate_parasitics -placement
foreach corner $timing_corners {
  report_clock_skew -scenes $corner -include_internal_latency > $build/reports/6_cts_${corner}_skew.rpt
  report_clock_latency -scenes $corner -include_internal_latency > $build/reports/6_cts_${corner}_latency.rpt
}

write_stage 6_cts
