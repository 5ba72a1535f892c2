# Page decoder clock tree

source flow/common/platform.tcl
source flow/common/corners.tcl
read_platform_corners $timing_corners
read_stage 5_2_place
read_constraints constraints/page_decoder.flow.sdc
set_routing_layers -signal [join $signal_layers -] -clock [join $signal_layers -]
estimate_clock_wires

set block [ord::get_db_block]

# Take the SRAMs off the clock before the tree is built
# The tree builder would put them on a macro tree of their own, clocked well before the registers
set srams {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set iterm [$inst findITerm $sram_clock_pin]
  lappend srams [list $inst [[$iterm getNet] getName]]
  $iterm disconnect
}
puts "clock tree: [llength $srams] SRAM clock pins taken off"

clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer -max_skew $clock_max_skew -no_inverters

# Split a net into its driver's instance and its register clock pins
proc clock_pins {net} {
  set driver ""
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
      lappend sinks $iterm
    }
  }
  list $driver $sinks
}

proc is_buffer {inst} {
  expr {$inst ne "" && [string match BUF* [[$inst getMaster] getName]]}
}

# Give a tree buffer to every clock net that reaches registers straight from a gate or the port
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

# Trace a clock net up through tree buffers to the net that the tree was built on
proc tree_root {net} {
  while 1 {
    set driver [lindex [clock_pins $net] 0]
    if {$driver eq ""} { return $net }
    if {![is_buffer $driver]} { return "" }
    set net [[$driver findITerm A] getNet]
    if {$net eq "NULL"} { return "" }
  }
}

# Collect the leaf nets of the tree: buffer outputs that reach register clock pins
set leaves {}
foreach net [$block getNets] {
  lassign [clock_pins $net] driver sinks
  if {![llength $sinks] || ![is_buffer $driver]} continue
  set root [tree_root $net]
  if {$root eq ""} continue
  lappend leaves [list $net [$root getName] $sinks]
}
puts "clock tree: [llength $leaves] leaf nets"

# Hang each SRAM on the tree beside the leaf of its own clock whose nearest register is nearest
# The SRAM gets a buffer of its own, fed where that leaf's buffer is fed, because its clock pin
# loads as much as a whole leaf of registers and would slow their edges
set halo [expr {round($macro_halo * [$block getDefUnits])}]
foreach pair $srams {
  lassign $pair inst root_name
  set iterm [$inst findITerm $sram_clock_pin]
  lassign [$iterm getAvgXY] found x y
  set best ""
  set best_distance 0
  foreach leaf $leaves {
    lassign $leaf net root sinks
    if {$root ne $root_name} continue
    foreach sink $sinks {
      lassign [$sink getAvgXY] found sx sy
      set distance [expr {abs($sx - $x) + abs($sy - $y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $net
        set best_distance $distance
      }
    }
  }
  if {$best eq ""} {
    error "no leaf of $root_name for [$inst getName]"
  }
  set leaf_buffer [lindex [clock_pins $best] 0]
  set feed [[$leaf_buffer findITerm A] getNet]
  $iterm connect $feed

  # Put the buffer just outside the halo on the pin side
  set box [$inst getBBox]
  set side [expr {$x < ([$box xMin] + [$box xMax]) / 2 ? -1 : 1}]
  set bx [expr {double($x + $side * ($halo + 1000)) / [$block getDefUnits]}]
  set by [expr {double($y) / [$block getDefUnits]}]
  insert_buffer -buffer_cell [[$leaf_buffer getMaster] getName] -load_pins [list [$inst getName]/$sram_clock_pin] -location [list $bx $by] -buffer_name sram_clock -net_name sram_clock
  puts [format "clock tree: %s fed from %s beside %s, whose nearest register is %.1f um away" [$inst getName] [$feed getName] [$best getName] [expr {double($best_distance) / [$block getDefUnits]}]]
}

# Legalize the tree buffers
detailed_placement
check_placement -verbose

# Report the tree at each corner
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
estimate_parasitics -placement
foreach corner $timing_corners {
  report_clock_skew -scenes $corner > $build/reports/6_cts_${corner}_skew.rpt
}

write_stage 6_cts
