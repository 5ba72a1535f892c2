# Floorplan and scan check

source flow/common/platform.tcl
read_platform
read_stage $::env(STAGE)

proc um {value} {
  global dbu
  expr {double($value) / $dbu}
}

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDefUnits]
set core [$block getCoreArea]
set die [$block getDieArea]
set site_width [um [[lindex [$block getRows] 0] getSpacing]]
set failures 0

proc result {ok name detail} {
  global failures
  if {$ok} {
    puts "PASS $name: $detail"
  } else {
    puts "FAIL $name: $detail"
    incr failures
  }
}

# Name a repeater cell's kind, or nothing for any other cell
proc repeater {inst} {
  set name [[$inst getMaster] getName]
  if {[regexp {^(BUF|HB|CKBUF)} $name]} { return buffer }
  if {[regexp {^(INV|CKINV)} $name]} { return inverter }
  return ""
}

proc macros_of {master} {
  global block
  lsort [lmap inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $master} continue
    set inst
  }]
}

# Utilization at the start, from the synthesized area that the floorplan recorded
set property [odb::dbDoubleProperty_find $block synthesized_area]
if {$property eq "NULL"} {
  result 0 utilization "the floorplan recorded no synthesized area"
} else {
  set start [expr {[$property getValue] / ([um [$core dx]] * [um [$core dy]])}]
  set ok [expr {abs($start - $utilization) <= $utilization_tolerance}]
  result $ok utilization [format "%.3f at the start, target %.2f +- %.2f" $start $utilization $utilization_tolerance]
}

# Macros on their edges, with their pins towards the logic
proc pins_face {inst} {
  set master [$inst getMaster]
  set left 0
  set right 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ne "SIGNAL"} continue
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        if {[$box xMin] < [$master getWidth] / 2} { incr left } else { incr right }
      }
    }
  }
  set side [expr {$left >= $right ? "west" : "east"}]
  if {[$inst getOrient] in {MY R180}} {
    set side [expr {$side eq "west" ? "east" : "west"}]
  }
  return $side
}

set banks [macros_of $bank_master]
result [expr {[llength $banks] == $bank_count}] "bank count" "[llength $banks] $bank_master, expected $bank_count"
foreach bank $banks {
  set box [$bank getBBox]
  set gap [um [expr {[$core xMax] - [$box xMax]}]]
  result [expr {$gap >= 0 && $gap < $site_width}] "bank edge" "[$bank getName] ends [format %.3f $gap] um from the core's east edge"
  result [expr {[pins_face $bank] eq "west"}] "bank orientation" "[$bank getName] is [$bank getOrient], pins face [pins_face $bank]"
}
set buffers [macros_of $buffer_master]
result [expr {[llength $buffers] == 1}] "page buffer count" "[llength $buffers] $buffer_master"
foreach buffer $buffers {
  set box [$buffer getBBox]
  set gap [um [expr {[$box xMin] - [$core xMin]}]]
  result [expr {$gap >= 0 && $gap < $site_width}] "page buffer edge" "[$buffer getName] starts [format %.3f $gap] um from the core's west edge"
  set gap [um [expr {[$core yMax] - [$box yMax]}]]
  result [expr {$gap <= $buffer_top_gap + 1.0}] "page buffer north" [format "%.3f um below the north edge, at most %.1f" $gap [expr {$buffer_top_gap + 1.0}]]
  result [expr {[pins_face $buffer] eq "east"}] "page buffer orientation" "[$buffer getName] is [$buffer getOrient], pins face [pins_face $buffer]"
}

# Halos, with no cell inside one
set halo_faults {}
foreach inst [concat $banks $buffers] {
  set halo [$inst getHalo]
  if {$halo eq "NULL"} {
    lappend halo_faults "[$inst getName] has none"
    continue
  }
  if {[um [$halo xMin]] < $macro_halo - 0.001 || [um [$halo xMax]] < $macro_halo - 0.001} {
    lappend halo_faults "[$inst getName] halo under $macro_halo um"
  }
}
set zones [lmap inst [concat $banks $buffers] {
  set box [$inst getBBox]
  set margin [expr {round($macro_halo * $dbu) - 1}]
  list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]
}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
  set box [$inst getBBox]
  foreach zone $zones {
    lassign $zone x1 y1 x2 y2
    if {[$box xMin] < $x2 && [$box xMax] > $x1 && [$box yMin] < $y2 && [$box yMax] > $y1} {
      lappend halo_faults "[$inst getName] lies in a halo"
    }
  }
}
result [expr {![llength $halo_faults]}] halos [expr {[llength $halo_faults] ? [lrange $halo_faults 0 4] : "every macro has one of $macro_halo um, with no cell inside"}]

# Pins on their sides and spans
proc pin_place {bterm} {
  global die dbu
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      if {$y >= [$die yMax] - $dbu} { return [list north [expr {double($x - [$die xMin]) / [$die dx]}]] }
      if {$y <= [$die yMin] + $dbu} { return [list south [expr {double($x - [$die xMin]) / [$die dx]}]] }
      if {$x <= [$die xMin] + $dbu} { return [list west [expr {double($y - [$die yMin]) / [$die dy]}]] }
      if {$x >= [$die xMax] - $dbu} { return [list east [expr {double($y - [$die yMin]) / [$die dy]}]] }
    }
  }
  return {none 0}
}

foreach {group spec} $pin_groups {
  lassign $spec side start end patterns
  set misplaced {}
  set count 0
  foreach port [get_ports $patterns] {
    set name [get_full_name $port]
    lassign [pin_place [$block findBTerm $name]] actual place
    incr count
    if {$actual ne $side || $place < $start - 0.01 || $place > $end + 0.01} {
      lappend misplaced "$name on $actual at [format %.2f $place]"
    }
  }
  result [expr {$count && ![llength $misplaced]}] "pins $group" [expr {[llength $misplaced] ? "[llength $misplaced] of $count off $side $start-$end, first [lrange $misplaced 0 2]" : "$count on $side $start-$end"}]
}

# Routing layers and supply pins
lassign $routing_layers lowest highest
set low [[$tech findLayer $lowest] getRoutingLevel]
set high [[$tech findLayer $highest] getRoutingLevel]
set min_layer [$block getMinRoutingLayer]
set max_layer [$block getMaxRoutingLayer]
result [expr {$min_layer >= $low && $max_layer <= $high && $max_layer > 0}] "routing layers" "signals on levels $min_layer to $max_layer, allowed $lowest to $highest"
set stray {}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set layer [$box getTechLayer]
      if {$layer eq "NULL"} continue
      set level [$layer getRoutingLevel]
      if {$level > $high} { lappend stray "[$net getName] on [$layer getName]" }
    }
  }
}
result [expr {![llength $stray]}] "grid layers" [expr {[llength $stray] ? [lrange $stray 0 2] : "no supply wire above $highest"}]
foreach supply {VDD VSS} {
  set layers {}
  set bterm [$block findBTerm $supply]
  if {$bterm ne "NULL"} {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] { lappend layers [[$box getTechLayer] getName] }
    }
  }
  set layers [lsort -unique $layers]
  result [expr {[llength $layers] && [lsort $supply_pin_layers] eq $layers}] "supply pins $supply" "on [expr {[llength $layers] ? $layers : "no layer"}], expected $supply_pin_layers"
}

# Taps in every row, no further apart than twice the distance
set taps {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $tap_master} continue
  lassign [$inst getLocation] x y
  dict lappend taps $y $x
}
set bare {}
foreach row [$block getRows] {
  set box [$row getBBox]
  set xs {}
  if {[dict exists $taps [$box yMin]]} {
    foreach x [dict get $taps [$box yMin]] {
      if {$x >= [$box xMin] && $x < [$box xMax]} { lappend xs $x }
    }
  }
  set previous [$box xMin]
  foreach x [concat [lsort -integer $xs] [$box xMax]] {
    if {[um [expr {$x - $previous}]] > 2 * $tap_distance + 0.5} {
      lappend bare "[$row getName] at [format %.1f [um $previous]]"
    }
    set previous $x
  }
  if {![llength $xs]} { lappend bare "[$row getName] has none" }
}
result [expr {![llength $bare]}] taps [expr {[llength $bare] ? "[llength $bare] gaps, first [lrange $bare 0 2]" : "[llength [$block getRows]] rows within $tap_distance um of a tap"}]

# Scan chains from each scan_in to its scan_out, through buffers
proc scan_loads {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    if {$pin eq "SI"} {
      lappend found $inst
    } elseif {[repeater $inst] ne ""} {
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend found {*}[scan_loads [$out getNet]] }
      }
    }
  }
  return $found
}

proc reaches_port {net name} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getName] eq $name} { return 1 }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[repeater $inst] eq ""} continue
    foreach out [$inst getITerms] {
      if {[$out isOutputSignal] && [$out getNet] ne "NULL" && [reaches_port [$out getNet] $name]} { return 1 }
    }
  }
  return 0
}

set scan_flops [lmap inst [$block getInsts] {
  if {[[$inst getMaster] findMTerm SI] eq "NULL"} continue
  set inst
}]
set visited [dict create]
set lengths {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set input [$block findBTerm "scan_in\[$chain\]"]
  set output "scan_out\[$chain\]"
  if {$input eq "NULL" || [$block findBTerm $output] eq "NULL"} {
    result 0 "scan chain $chain" "port scan_in\[$chain\] or $output missing"
    continue
  }
  set net [$input getNet]
  set length 0
  set fault ""
  while {1} {
    if {$net eq "NULL"} {
      set fault "open after $length flops"
      break
    }
    set next [scan_loads $net]
    if {![llength $next]} {
      if {![reaches_port $net $output]} { set fault "ends after $length flops without reaching $output" }
      break
    }
    if {[llength $next] > 1} {
      set fault "forks after $length flops"
      break
    }
    set flop [lindex $next 0]
    if {[dict exists $visited [$flop getName]]} {
      set fault "meets [$flop getName] twice"
      break
    }
    dict set visited [$flop getName] $chain
    incr length
    set net [[$flop findITerm QN] getNet]
  }
  lappend lengths $length
  result [expr {$fault eq ""}] "scan chain $chain" [expr {$fault eq "" ? "$length flops from scan_in\[$chain\] to $output" : $fault}]
}
set missed [expr {[llength $scan_flops] - [dict size $visited]}]
result [expr {$missed == 0 && [llength $scan_flops]}] "scan coverage" "[dict size $visited] of [llength $scan_flops] scan flops on chains, lengths $lengths"

# Every scan enable from the scan_en port, through buffers and inverter pairs
set polarity [dict create]
set queue [list [list [[$block findBTerm scan_en] getNet] 0]]
while {[llength $queue]} {
  set queue [lassign $queue item]
  lassign $item net inverted
  if {$net eq "NULL" || [dict exists $polarity [$net getName]]} continue
  dict set polarity [$net getName] $inverted
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set kind [repeater $inst]
    if {$kind eq ""} continue
    foreach out [$inst getITerms] {
      if {[$out isOutputSignal]} { lappend queue [list [$out getNet] [expr {$inverted ^ ($kind eq "inverter")}]] }
    }
  }
}
set off 0
foreach flop $scan_flops {
  set net [[$flop findITerm SE] getNet]
  if {$net eq "NULL" || ![dict exists $polarity [$net getName]] || [dict get $polarity [$net getName]]} { incr off }
}
result [expr {!$off}] "scan enable" [expr {$off ? "$off flops off the scan_en tree" : "[dict size $polarity] nets of the scan_en tree reach every flop"}]

puts "floorplan check: $failures failed"
if {$failures} {
  error "floorplan check failed"
}
