# Cluster top floorplan and scan check

source flow/common/platform.tcl
read_platform
read_lef $::env(PARTITION_LEF)
read_liberty $::env(PARTITION_LIB)
read_stage $::env(STAGE)

set db [ord::get_db]
set block [ord::get_db_block]
set tech [$db getTech]
set dbu [$block getDefUnits]
set die [$block getDieArea]
set failures 0
set tolerance 0.5

proc um {value} {
  global dbu
  expr {double($value) / $dbu}
}

proc result {ok name detail} {
  global failures
  if {$ok} {
    puts "PASS $name: $detail"
  } else {
    puts "FAIL $name: $detail"
    incr failures
  }
}

proc near {a b} {
  global tolerance
  expr {abs($a - $b) <= $tolerance}
}

proc plain_name {inst} {
  string map {\\ {}} [$inst getName]
}

proc centre {box} {
  list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Outline
set notch_floor [expr {$height - $notch_height}]
result [expr {[near [um [$die dx]] $width] && [near [um [$die dy]] $height]}] outline \
  [format "%.3f x %.3f um, planned %.3f x %.3f" [um [$die dx]] [um [$die dy]] $width $height]
set in_notch {}
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[um [$box xMin]] < $notch_width - $tolerance && [um [$box yMax]] > $notch_floor + $tolerance} {
    lappend in_notch [$row getName]
  }
}
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} continue
  set box [$inst getBBox]
  if {[um [$box xMin]] < $notch_width - $tolerance && [um [$box yMax]] > $notch_floor + $tolerance} {
    lappend in_notch [plain_name $inst]
  }
}
result [expr {![llength $in_notch]}] notch [expr {[llength $in_notch] ? "[llength $in_notch] rows or cells inside, first [lrange $in_notch 0 2]" : [format "%.1f x %.1f um free of rows and cells" $notch_width $notch_height]}]

# Partitions on the grid, the west column mirrored
set partitions {}
dict for {decoder place} $decoder_places {
  set inst [$block findInst "u_decoder_$decoder"]
  if {$inst eq "NULL" || [[$inst getMaster] getName] ne $partition_master} {
    result 0 "partition $decoder" "u_decoder_$decoder is missing or not a $partition_master"
    continue
  }
  dict set partitions $decoder $inst
}
set first [dict get $partitions [lindex [dict keys $partitions] 0]]
set partition_width [um [[$first getMaster] getWidth]]
set partition_height [um [[$first getMaster] getHeight]]
set columns {}
set rows {}
dict for {decoder inst} $partitions {
  lassign [dict get $decoder_places $decoder] row column
  set box [$inst getBBox]
  dict lappend columns $column [um [$box xMin]]
  dict lappend rows $row [um [$box yMin]]
  set orient [expr {$column == $mirrored_column ? "MY" : "R0"}]
  set fixed [expr {[$inst getPlacementStatus] in {FIRM LOCKED COVER}}]
  result [expr {[$inst getOrient] eq $orient && $fixed}] "partition $decoder" \
    [format "row %d column %d at %.3f %.3f, %s %s" $row $column [um [$box xMin]] [um [$box yMin]] [$inst getOrient] [$inst getPlacementStatus]]
}
set grid_ok 1
set column_x {}
set row_y {}
foreach key {0 1 2} {
  set xs [lsort -real -unique [dict get $columns $key]]
  set ys [lsort -real -unique [dict get $rows $key]]
  if {![near [lindex $xs 0] [lindex $xs end]] || ![near [lindex $ys 0] [lindex $ys end]]} { set grid_ok 0 }
  lappend column_x [lindex $xs 0]
  lappend row_y [lindex $ys 0]
}
result $grid_ok "grid alignment" "every column and row lines up within $tolerance um"
set gaps {}
foreach i {0 1} {
  lappend gaps [expr {[lindex $column_x $i+1] - [lindex $column_x $i] - $partition_width}]
  lappend gaps [expr {[lindex $row_y $i] - [lindex $row_y $i+1] - $partition_height}]
}
set widest [tcl::mathfunc::max {*}$gaps]
result [expr {$widest <= $channel_most + 0.01 && [tcl::mathfunc::min {*}$gaps] >= $channel_least}] channels \
  [format "%s um, at most %.1f" [lmap gap $gaps { format %.2f $gap }] $channel_most]
set grid_east [expr {[lindex $column_x 2] + $partition_width}]
result [expr {[near [lindex $column_x 0] $west_margin] && $grid_east + $west_margin <= $grid_width + 0.01}] "grid width" \
  [format "west margin %.2f um, grid ends at %.2f um, narrow outline %.2f um" [lindex $column_x 0] $grid_east $grid_width]
set north_gap [expr {$height - [lindex $row_y 0] - $partition_height}]
result [expr {[lindex $row_y 2] >= $south_strip - 0.01 && $north_gap >= $north_margin - $tolerance - 1.0}] "grid height" \
  [format "south strip %.2f um, north margin %.2f um" [lindex $row_y 2] $north_gap]

# Link pins towards the channel: east in the west column, west elsewhere
dict for {decoder inst} $partitions {
  set column [lindex [dict get $decoder_places $decoder] 1]
  set sum 0.0
  set count 0
  foreach iterm [$inst getITerms] {
    if {![string match link_data* [[$iterm getMTerm] getName]]} continue
    lassign [$iterm getAvgXY] found x y
    if {!$found} continue
    set sum [expr {$sum + [um $x]}]
    incr count
  }
  set box [$inst getBBox]
  set middle [um [expr {([$box xMin] + [$box xMax]) / 2}]]
  set side [expr {$count && $sum / $count > $middle ? "east" : "west"}]
  set wanted [expr {$column == $mirrored_column ? "east" : "west"}]
  result [expr {$side eq $wanted}] "link pins $decoder" "$count link pins in the $side half, $wanted wanted"
}

# Pins on their edges
proc pin_place {name} {
  global block
  set bterm [$block findBTerm $name]
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      return [concat [centre $box] [[$box getTechLayer] getName]]
    }
  }
  return {}
}

proc check_pins {name ports rule} {
  set wrong {}
  foreach port $ports {
    set place [pin_place $port]
    if {![llength $place]} {
      lappend wrong "$port unplaced"
      continue
    }
    lassign $place x y layer
    if {![apply [list {x y layer} $rule] $x $y $layer]} {
      lappend wrong [format "%s at %.2f %.2f on %s" $port $x $y $layer]
    }
  }
  result [expr {[llength $ports] && ![llength $wrong]}] "pins $name" \
    [expr {[llength $wrong] ? "[llength $wrong] of [llength $ports] misplaced, first [lrange $wrong 0 2]" : "[llength $ports] in place"}]
}

proc ports_like {pattern} {
  lmap port [get_ports $pattern] { get_full_name $port }
}

set dma [ports_like dma_*]
check_pins dma $dma [format {
  expr {(abs($x - %1$f) < 0.1 && $y >= %2$f && $y <= %3$f) || (abs($y - %2$f) < 0.1 && $x >= 0 && $x <= %1$f)}
} $notch_width $notch_floor $height]
dict for {decoder inst} $partitions {
  set box [$inst getBBox]
  set low [um [$box xMin]]
  set high [um [$box xMax]]
  set ports [list "filter_valid\[$decoder\]" "filter_ready\[$decoder\]" "filter_last\[$decoder\]"]
  for {set bit 0} {$bit < 4} {incr bit} { lappend ports "filter_keep\[[expr {4 * $decoder + $bit}]\]" }
  for {set bit 0} {$bit < 256} {incr bit} { lappend ports "filter_data\[[expr {256 * $decoder + $bit}]\]" }
  check_pins "filter link $decoder" $ports [format {
    expr {$y < 0.1 && $x >= %f && $x <= %f && $x < %f}
  } $low $high $grid_width]
}
set east [lsort -unique [ports_like {apb_* irq core_clk apb_clk core_rst_n apb_rst_n scan_en test_mode scan_in[*] scan_out[*]}]]
check_pins east $east [format {expr {abs($x - %f) < 0.1}} $width]

# Registers in their regions
# The regions are dropped after global placement, and the legalizer then moves a register up to a
# row height across an edge (0.23 um in the narrow revision of run T13), so the edges allow one row.
proc inside {x y boxes {margin 0.01}} {
  foreach box $boxes {
    lassign $box x1 y1 x2 y2
    if {$x >= $x1 - $margin && $x <= $x2 + $margin && $y >= $y1 - $margin && $y <= $y2 + $margin} { return 1 }
  }
  return 0
}

proc check_region {name pattern boxes} {
  global block
  set count 0
  set outside {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] findMTerm CLK] eq "NULL" || [[$inst getMaster] isBlock]} continue
    if {![regexp $pattern [plain_name $inst]]} continue
    incr count
    lassign [centre [$inst getBBox]] x y
    if {![inside $x $y $boxes 0.27]} { lappend outside [plain_name $inst] }
  }
  result [expr {$count && ![llength $outside]}] "region $name" \
    [expr {[llength $outside] ? "[llength $outside] of $count registers outside, first [lrange $outside 0 1]" : "$count registers inside"}]
}

set middle_column [lindex $column_x 1]
set middle_top [expr {[lindex $row_y 1] + $partition_height}]
check_region dispatcher $dispatcher_pattern [list \
  [list $notch_width $notch_floor $middle_column $height] \
  [list 0 $middle_top $middle_column $notch_floor]]
dict for {decoder place} $decoder_places {
  set column [lindex $place 1]
  set low [expr {$column == 0 ? 0 : ([lindex $column_x $column-1] + $partition_width + [lindex $column_x $column]) / 2}]
  set high [expr {$column == 2 ? $grid_width : ([lindex $column_x $column] + $partition_width + [lindex $column_x $column+1]) / 2}]
  check_region "south strip $decoder" "^gen_link\\\[$decoder\\\]\\.u_filter_link\\." [list [list $low 0 $high $south_strip]]
  check_region "value counter $decoder" "^u_core_status\\.gen_decoder\\\[$decoder\\\]\\.u_values\\." [list [list $low 0 $high $south_strip]]
}
if {$width > $grid_width} {
  check_region "east strip" $east_pattern [list [list $grid_width 0 $width $height]]
}

# Reset synchronizers beside the reset pins, in both revisions
set reset_low {}
set reset_high {}
foreach port $reset_ports {
  set box [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
  lappend reset_low [um [$box yMin]]
  lappend reset_high [um [$box yMax]]
}
set east_column [lindex $column_x 2]
check_region "reset synchronizers" $reset_sync_pattern [list [list [expr {$east_column + $partition_width}] \
  [expr {[tcl::mathfunc::min {*}$reset_low] - $reset_sync_reach}] \
  $grid_width [expr {[tcl::mathfunc::max {*}$reset_high] + $reset_sync_reach}]]]

# Narrow revision: status registers in the east channel, decoder 3's link stage with the dispatcher
if {$width <= $grid_width} {
  set south_top [expr {[lindex $row_y 2] + $partition_height}]
  set middle_row [lindex $row_y 1]
  check_region status $status_pattern [list [list [expr {$middle_column + $partition_width}] \
    [expr {$south_top - $status_reach_south}] $east_column [expr {$middle_row + $status_reach_north}]]]
  check_region "crossing link stage" $crossing_link_pattern [list \
    [list $notch_width $notch_floor $middle_column $height] \
    [list 0 $middle_top [expr {$middle_column - $crossing_west}] $notch_floor] \
    [list [expr {$middle_column - $crossing_west}] [expr {$middle_top + $crossing_north}] $middle_column $notch_floor]]
}
set partition_boxes [lmap inst [dict values $partitions] {
  set box [$inst getBBox]
  list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]
}]
set over {}
set count 0
foreach inst [$block getInsts] {
  if {![regexp {^gen_link\[[0-9]\]\.u_link_pipe\.} [plain_name $inst]]} continue
  incr count
  lassign [centre [$inst getBBox]] x y
  if {[inside $x $y $partition_boxes] || $y < $south_strip} { lappend over [plain_name $inst] }
}
result [expr {$count && ![llength $over]}] "link stages" \
  [expr {[llength $over] ? "[llength $over] of $count over a partition or in the south strip" : "$count cells in the channels"}]

# Scan chains: the decoders' in the RTL, then the top's by location
proc through_buffers {net} {
  set found {}
  set queue [list $net]
  set seen {}
  while {[llength $queue]} {
    set queue [lassign $queue net]
    if {$net eq "NULL" || [dict exists $seen $net]} continue
    dict set seen $net 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} { lappend found [list port [$bterm getName]] }
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      set master [[$inst getMaster] getName]
      if {[regexp {^(BUF|HB)} $master] && $pin eq "A"} {
        lappend queue [[$inst findITerm Y] getNet]
      } elseif {$pin eq "SI" || [[$inst getMaster] isBlock]} {
        lappend found [list $pin $inst]
      }
    }
  }
  return $found
}

proc clock_source {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 32} {incr depth} {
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

for {set chain 0} {$chain < 8} {incr chain} {
  set loads [through_buffers [[$block findBTerm "scan_in\[$chain\]"] getNet]]
  set target [$block findInst "u_decoder_$chain"]
  set ok [expr {[llength $loads] == 1 && [lindex $loads 0 1] eq $target}]
  set outputs [through_buffers [[$target findITerm "scan_out\[3\]"] getNet]]
  set ok [expr {$ok && $outputs eq [list [list port "scan_out\[$chain\]"]]}]
  result $ok "chain $chain" "scan_in\[$chain\] through u_decoder_$chain to scan_out\[$chain\]"
}

set on_chain {}
foreach chain [concat $core_chains $apb_chain] {
  set wanted [expr {$chain == $apb_chain ? "apb_clk" : "core_clk"}]
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set members {}
  set clocks {}
  set ended ""
  while {$ended eq ""} {
    set loads {}
    foreach load [through_buffers $net] {
      lassign $load kind inst
      if {$kind eq "SI" || ($kind eq "port" && [string match scan_out* $inst])} { lappend loads $load }
    }
    if {[llength $loads] != 1} {
      set ended "branch of [llength $loads] after [llength $members] flops"
      break
    }
    lassign [lindex $loads 0] kind inst
    if {$kind eq "port"} {
      set ended $inst
      break
    }
    if {[dict exists $on_chain $inst]} {
      set ended "loop at [plain_name $inst]"
      break
    }
    dict set on_chain $inst $chain
    lappend members $inst
    dict set clocks [clock_source $inst] 1
    set net [[$inst findITerm QN] getNet]
  }
  set last [expr {[llength $members] ? [plain_name [lindex $members end]] : ""}]
  set ok [expr {$ended eq "scan_out\[$chain\]" && [dict keys $clocks] eq [list $wanted] && ![regexp $synchronizer_first_stage $last]}]
  result $ok "chain $chain" "[llength $members] flops on [dict keys $clocks], ends at $ended after $last"
}
set missing {}
set total 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] findMTerm SI] eq "NULL"} continue
  incr total
  if {![dict exists $on_chain $inst]} { lappend missing [plain_name $inst] }
}
result [expr {$total && ![llength $missing]}] "chain cover" \
  [expr {[llength $missing] ? "[llength $missing] of $total scan flops on no chain, first [lrange $missing 0 1]" : "all $total scan flops on chains [lindex $core_chains 0] to $apb_chain"}]

# Metal: signals to M7, supply up to M9, M7 straps joined to every partition's M6
# Patches shorter than 2 um are the grid's own fill in its via stacks, not straps
set top_level [[$tech findLayer [lindex $signal_layers end]] getRoutingLevel]
result [expr {[$block getMaxRoutingLayer] > 0 && [$block getMaxRoutingLayer] <= $top_level}] "routing layers" \
  "signals up to level [$block getMaxRoutingLayer], allowed [lindex $signal_layers end]"
set supply_layers {}
set joined {}
foreach net [$block getNets] {
  if {![$net isSpecial]} continue
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} { set via [$box getBlockVia] }
        if {$via ne "NULL" && [[$via getBottomLayer] getName] eq "M6" && [[$via getTopLayer] getName] eq "M7"} {
          lassign [centre $box] x y
          foreach decoder [dict keys $partitions] partition $partition_boxes {
            if {[inside $x $y [list $partition]]} { dict set joined $decoder 1 }
          }
        }
        continue
      }
      set layer [$box getTechLayer]
      if {$layer eq "NULL" || max([$box dx], [$box dy]) < 2 * $dbu} continue
      dict set supply_layers [$layer getName] 1
    }
  }
}
set supply_layers [lsort [dict keys $supply_layers]]
result [expr {$supply_layers eq {M1 M2 M7 M8 M9}}] "supply layers" "$supply_layers, planned M1 M2 M7 M8 M9"
result [expr {[dict size $joined] == [dict size $partitions]}] "partition supply" \
  "[dict size $joined] of [dict size $partitions] partitions have M6 to M7 vias"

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
}
result [expr {![llength $bare]}] taps [expr {[llength $bare] ? "[llength $bare] gaps, first [lrange $bare 0 2]" : "[llength [$block getRows]] rows covered"}]

puts "cluster floorplan check: $failures failed"
if {$failures} {
  exit 1
}
