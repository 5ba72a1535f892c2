# Cluster top global placement and scan stitching

source flow/common/platform.tcl
source flow/common/checks.tcl
set_thread_count $threads
read_platform
read_lef $::env(PARTITION_LEF)
read_liberty $::env(PARTITION_LIB)
read_stage 4_power
read_constraints $::env(TOP_SDC)
set_routing_layers -signal [join $signal_layers -] -clock [join $signal_layers -]

set block [ord::get_db_block]
set dbu [$block getDefUnits]

# Place by wire length alone
# Timing-driven placement repaired paths before the link and lane wires had
# settled and added about 90,000 buffers, so timing is left to the repairs
# after placement.
global_placement -density 0.6

# Repeat the lane words of the north and middle rows in the channels
# Over a partition only M7 is free and no cell can stand, so a lane word
# leaves its partition through a repeater just below its pin and crosses the
# partitions beneath on M7. A north-row word is repeated again in the channel
# below the middle row, and every such word once more at the top of the south
# strip, each straight below its pin, so that only the last repeater's
# fan-out to the staging entries runs east or west. Left to the repairs, the
# repeaters stood in the vertical channels, and the lane words crowded them,
# so the repeaters are kept from the repairs.
set site_dbu [expr {round($site_width * $dbu)}]
set row_dbu [expr {round($site_height * $dbu)}]
set halo_dbu [expr {round($partition_halo * $dbu)}]

# Follow a lane pin's net through its repeaters
proc repeater_chain {iterm} {
  set chain {}
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set next NULL
    foreach load [$net getITerms] {
      set inst [$load getInst]
      if {[$load isOutputSignal] || ![string match lane_repeater* [$inst getName]]} continue
      lappend chain $inst
      set next [[$inst findITerm Y] getNet]
    }
    set net $next
  }
  return $chain
}

# The narrow revision keeps the base revision's repeaters and their nets, and stands each one where
# the base inserted it, counted back from the last repeater of its chain (from_end).
proc repeat_lanes {decoder first_row step cell {from_end 0}} {
  global block dbu site_dbu site_height lane_repeater_rows revision
  set pins {}
  foreach iterm [[$block findInst "u_decoder_$decoder"] getITerms] {
    if {![$iterm isOutputSignal] || ![string match lane_* [[$iterm getMTerm] getName]]} continue
    lassign [$iterm getAvgXY] found x y
    lappend pins [list $x $iterm]
  }
  set index 0
  foreach entry [lsort -integer -index 0 $pins] {
    lassign $entry x iterm
    set column [expr {round(double($x) / $site_dbu) * $site_dbu / double($dbu)}]
    set row [expr {$first_row + $step * ($index % $lane_repeater_rows) * $site_height}]
    if {$revision eq "narrow"} {
      set repeater [lindex [repeater_chain $iterm] end-$from_end]
      if {$repeater eq "" || [[$repeater getMaster] getName] ne $cell} {
        error "no $cell repeater $from_end from the end of the chain at [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      }
      $repeater setLocation [expr {round($column * $dbu)}] [expr {round($row * $dbu)}]
      $repeater setPlacementStatus PLACED
      set repeater [get_cells [$repeater getName]]
    } else {
      set repeater [insert_buffer -net [[$iterm getNet] getName] -buffer_cell $cell \
        -location [list $column $row] -buffer_name lane_repeater -net_name lane_repeated]
    }
    set_dont_touch $repeater
    incr index
  }
  return $index
}

set south_top 0
dict for {decoder place} $decoder_places {
  if {[lindex $place 0] == 2} {
    set south_top [expr {max($south_top, [[[$block findInst "u_decoder_$decoder"] getBBox] yMax])}]
  }
}
set channel_floor [expr {(($south_top + $halo_dbu) / $row_dbu + 1) * $row_dbu / double($dbu)}]
set strip_top [expr {(round($south_strip * $dbu) / $row_dbu - 1) * $row_dbu / double($dbu)}]
set repeaters 0
dict for {decoder place} $decoder_places {
  if {[lindex $place 0] != 2} {
    incr repeaters [repeat_lanes $decoder $strip_top -1 $lane_repeater]
  }
}
dict for {decoder place} $decoder_places {
  if {[lindex $place 0] == 0} {
    incr repeaters [repeat_lanes $decoder $channel_floor 1 $lane_repeater_long 1]
  }
}
dict for {decoder place} $decoder_places {
  if {[lindex $place 0] == 2} continue
  set bottom [[[$block findInst "u_decoder_$decoder"] getBBox] yMin]
  set first_row [expr {(($bottom - $halo_dbu) / $row_dbu - 1) * $row_dbu / double($dbu)}]
  set cell [expr {[lindex $place 0] == 1 ? $lane_repeater_long : $lane_repeater}]
  incr repeaters [repeat_lanes $decoder $first_row -1 $cell [expr {2 - [lindex $place 0]}]]
}
puts "placement: $repeaters lane repeaters in the channels"

# Keep the repairs off the lane nets up to the last repeater, which they split again in the vertical channels
source flow/decode_cluster/lanes.tcl
set nets [lane_nets]
set_dont_touch [get_nets $nets]
puts "placement: [llength $nets] lane nets kept from the repairs"

# Find the clock port behind a register, through clock gates and buffers
proc clock_source {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 16} {incr depth} {
    if {$net eq "NULL"} { return "" }
    foreach bterm [$net getBTerms] { return [$bterm getName] }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq ""} { return "" }
    set gate [$driver findITerm CLK]
    if {$gate eq "NULL"} { set gate [$driver findITerm A] }
    if {$gate eq "NULL"} { return "" }
    set net [$gate getNet]
  }
  return ""
}

# Sort the scan flops of each clock along a serpentine of horizontal bands from the north
set band [expr {round(10.0 * $dbu)}]
set top [[$block getDieArea] yMax]
set flops [dict create core_clk {} apb_clk {}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] findMTerm SI] eq "NULL"} continue
  set clock [clock_source $inst]
  if {![dict exists $flops $clock]} {
    error "scan flop [$inst getName] is clocked from '$clock'"
  }
  lassign [$inst getLocation] x y
  set row [expr {($top - $y) / $band}]
  set key [expr {$row % 2 ? -$x : $x}]
  dict lappend flops $clock [list $row $key $inst]
}
dict for {clock members} $flops {
  set members [lsort -integer -index 1 $members]
  dict set flops $clock [lmap entry [lsort -integer -index 0 $members] { lindex $entry 2 }]
  puts "scan: $clock has [llength [dict get $flops $clock]] scan flops"
}

proc port_net {name} {
  global block
  set bterm [$block findBTerm $name]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

# Stitch one chain from its scan_in to its scan_out
# A chain never ends on a synchronizer's first stage, so such a flop at the
# end trades places with the nearest flop before it that is not one.
proc stitch {chain members} {
  global block synchronizer_first_stage
  set last [expr {[llength $members] - 1}]
  for {set i $last} {$i > 0} {incr i -1} {
    if {![regexp $synchronizer_first_stage [[lindex $members $i] getName]]} break
  }
  if {$i != $last} {
    set end [lindex $members $i]
    set members [lreplace $members $i $i]
    lappend members $end
  }
  set previous [port_net "scan_in\[$chain\]"]
  foreach inst $members {
    [$inst findITerm SI] connect $previous
    set previous [[$inst findITerm QN] getNet]
  }

  # Move the scan output off its tie onto the last flop's output net
  set port [$block findBTerm "scan_out\[$chain\]"]
  set tied [$port getNet]
  $port disconnect
  $port connect $previous
  if {$tied ne "NULL" && [llength [$tied getBTerms]] == 0} {
    set loads [lsearch -all -inline -not [lmap iterm [$tied getITerms] { $iterm isOutputSignal }] 1]
    if {[llength $loads] == 0} {
      foreach iterm [$tied getITerms] { odb::dbInst_destroy [$iterm getInst] }
      odb::dbNet_destroy $tied
    }
  }
  puts "scan: chain $chain has [llength $members] flops, ends on [[lindex $members end] getName]"
}

# Cut the core flops into equal chains and give the APB flops one of their own
# The narrow revision keeps the chains that came with the base revision's netlist. The base
# writes that netlist here, ahead of the port buffers and the buffer trees.
if {$revision ne "narrow"} {
  set members [dict get $flops core_clk]
  set count [llength $members]
  set chains [llength $core_chains]
  for {set i 0} {$i < $chains} {incr i} {
    set first [expr {$i * $count / $chains}]
    set last [expr {($i + 1) * $count / $chains - 1}]
    stitch [lindex $core_chains $i] [lrange $members $first $last]
  }
  stitch $apb_chain [dict get $flops apb_clk]
  write_verilog $build/5_1_scan.v
}

# Buffer each port that meets a gate at its pin
# A port may reach a flop, a buffer or a partition without one, but a gate or an inverter behind
# it would take the outside slew and load.
set port_buffers 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
  if {[$bterm getName] in {core_clk apb_clk}} continue
  set gate 0
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$master isBlock] || [$master findMTerm CLK] ne "NULL" || [regexp {^BUF} [$master getName]]} continue
    set gate 1
  }
  if {!$gate} continue
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  if {[$bterm getIoType] eq "OUTPUT"} {
    # Drive an output port from a buffer of its own, because a buffer after the net's driver
    # would still share its output net with the gates
    # Keep the port's name on the net at the pin, where the checks look for it
    set name "port_buffer_out_$port_buffers"
    $net rename "port_buffered_out_$port_buffers"
    set buffered [odb::dbNet_create $block [$bterm getName]]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $port_buffer] $name]
    $bterm disconnect
    $bterm connect $buffered
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $buffered
    $buffer setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $buffer setPlacementStatus PLACED
    set_dont_touch $name
  } else {
    set buffer [insert_buffer -net [$net getName] -buffer_cell $port_buffer -location [list $x $y] \
      -buffer_name port_buffer -net_name port_buffered]
    set_dont_touch $buffer
  }
  incr port_buffers
}
# The narrow revision's netlist comes with the base's port buffers: keep those from the repairs too
foreach inst [$block getInsts] {
  if {[string match port_buffer* [$inst getName]]} {
    set_dont_touch [$inst getName]
  }
}
global_connect
puts "placement: $port_buffers ports given a buffer, kept from the repairs"
require_port_buffers {core_clk apb_clk}

# Buffer scan_en and the other wide nets into trees
estimate_parasitics -placement
set_max_fanout 32 [current_design]
repair_design
set scan_en_loads [llength [[[$block findBTerm scan_en] getNet] getITerms]]
puts "scan: scan_en port drives $scan_en_loads loads after buffering"

# Move each buffer of the scan_en tree into the group of its loads, at their centre
# New buffers stay free, and a region keeps them out, so the leaves of the
# tree stood outside the dispatcher region, up to 130 um from the flops they
# drive and over their slew limit.
set tree {}
set nets [list [[$block findBTerm scan_en] getNet]]
while {[llength $nets]} {
  set nets [lassign $nets net]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal] || ![regexp {^BUF} [[$inst getMaster] getName]]} continue
    lappend tree $inst
    lappend nets [[$inst findITerm Y] getNet]
  }
}
set moved 0
foreach inst $tree {
  set groups {}
  set sum_x 0.0
  set sum_y 0.0
  set loads 0
  foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
    if {[$iterm isOutputSignal]} continue
    set load [$iterm getInst]
    set group [$load getGroup]
    dict set groups [expr {$group eq "NULL" ? "" : [$group getName]}] $group
    lassign [$load getLocation] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
    incr loads
  }
  if {$loads == 0 || [dict size $groups] != 1 || [lindex [dict keys $groups] 0] eq ""} continue
  [lindex [dict values $groups] 0] addInst $inst
  $inst setLocation [expr {round($sum_x / $loads)}] [expr {round($sum_y / $loads)}]
  incr moved
}
puts "scan: [llength $tree] scan_en buffers, $moved moved into the regions of their loads"

# Check the constraints once every scan input is connected
require_clean_setup

write_stage 5_1_global
write_verilog $build/5_1_global.v
