# Page decoder floorplan

source flow/common/platform.tcl
source flow/common/checks.tcl
read_platform
read_verilog $build/synth/page_decoder.v
link_design page_decoder
read_constraints constraints/page_decoder.flow.sdc
require_clean_setup

set block [ord::get_db_block]
set dbu [$block getDefUnits]
foreach lib [[ord::get_db] getLibs] {
  set site [$lib findSite asap7sc7p5t]
  if {$site ne "NULL"} break
}
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]

# Sum the synthesized area
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# Derive the core from the bank stack and the utilization
set banks [lmap pair [lsort -index 0 [lmap inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $bank_master} continue
  list [$inst getName] $inst
}]] { lindex $pair 1 }]
set buffers [lmap inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $buffer_master} continue
  set inst
}]
if {[llength $banks] != $bank_count || [llength $buffers] != 1} {
  error "expected $bank_count $bank_master and one $buffer_master, found [llength $banks] and [llength $buffers]"
}
set bank_height [expr {double([[[lindex $banks 0] getMaster] getHeight]) / $dbu}]
set margin_x [expr {$core_margin_sites * $site_width}]
set margin_y [expr {$core_margin_rows * $row_height}]
set stack_height [expr {$bank_count * $bank_height + ($bank_count - 1) * $bank_gap + 2 * $macro_halo}]
set rows [expr {int(ceil(($stack_height - 2 * $margin_y) / $row_height))}]
set core_height [expr {$rows * $row_height}]
set die_height [expr {$core_height + 2 * $margin_y}]
set needed_area [expr {($cell_area + $macro_area) / $utilization}]
set sites [expr {int(ceil($needed_area / $core_height / $site_width))}]
set core_width [expr {$sites * $site_width}]
set die_width [expr {$core_width + 2 * $margin_x}]
set report [open $build/reports/floorplan_size.txt w]
foreach line [list \
  [format "standard cells  %10.1f um2" $cell_area] \
  [format "macros          %10.1f um2" $macro_area] \
  [format "target          %10.2f utilization, SRAMs counted" $utilization] \
  [format "needed core     %10.1f um2" $needed_area] \
  [format "die height      %10.3f um, from %d banks of %.3f, gaps of %.3f and two halos of %.1f" $die_height $bank_count $bank_height $bank_gap $macro_halo] \
  [format "core height     %10.3f um = %d rows of %.3f, %.3f in from the die" $core_height $rows $row_height $margin_y] \
  [format "core width      %10.3f um = %d sites of %.3f" $core_width $sites $site_width] \
  [format "die width       %10.3f um, %.3f wider than the core on each side" $die_width $margin_x] \
  [format "utilization     %10.4f" [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]]] {
  puts "floorplan: $line"
  puts $report $line
}
close $report

# Keep the synthesized area for later checks
odb::dbDoubleProperty_create $block synthesized_area [expr {$cell_area + $macro_area}]

# Build the rows in a core set in from the die
initialize_floorplan -site asap7sc7p5t -die_area [list 0 0 $die_width $die_height] -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
source $platform/openRoad/make_tracks.tcl

# Pick the orientation that turns a macro's pins towards the logic
proc pin_side {master} {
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
  expr {$left >= $right ? "west" : "east"}
}

proc facing {master edge} {
  set side [pin_side $master]
  if {($edge eq "east") == ($side eq "west")} { return R0 }
  return MY
}

proc place_fixed {inst x y orient} {
  global dbu
  $inst setOrient $orient
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus FIRM
}

proc macro_width {inst} {
  global dbu
  expr {double([[$inst getMaster] getWidth]) / $dbu}
}

proc macro_height {inst} {
  global dbu
  expr {double([[$inst getMaster] getHeight]) / $dbu}
}

# Snap a coordinate down to the placement grid
proc snap {value grid} {
  expr {floor($value / $grid + 1e-6) * $grid}
}

# Snap a macro's origin down so that its pins on the horizontal pin layer lie on that layer's tracks
# The router finds no access to a pin between tracks, and a snap to the row grid leaves the banks off them
# Only the orientations R0 and MY are taken, which keep the pins' heights
proc on_pin_tracks {inst y} {
  global block dbu
  foreach mterm [[$inst getMaster] getMTerms] {
    if {[$mterm getSigType] ne "SIGNAL"} continue
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        set layer [$box getTechLayer]
        if {$layer eq "NULL" || [$layer getDirection] ne "HORIZONTAL"} continue
        set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
        set tracks [[$block findTrackGrid $layer] getGridY]
        set first [lindex $tracks 0]
        set step [expr {[lindex $tracks 1] - $first}]
        set target [expr {round($y * $dbu) + $pin_y - $first}]
        return [expr {double($first + ($target / $step) * $step - $pin_y) / $dbu}]
      }
    }
  }
  return $y
}

# Stack the banks on the east edge of the core, in name order from the south
# The bank height and the gap are whole numbers of track pitches, so one snap keeps every bank on the tracks
set orient [facing [[lindex $banks 0] getMaster] $bank_edge]
set x [expr {$margin_x + $core_width - [macro_width [lindex $banks 0]]}]
set y [on_pin_tracks [lindex $banks 0] [expr {($die_height - $bank_count * $bank_height - ($bank_count - 1) * $bank_gap) / 2}]]
foreach bank $banks {
  place_fixed $bank [snap $x $site_width] $y $orient
  set y [expr {$y + $bank_height + $bank_gap}]
}

# Put the page buffer on the west edge of the core, below the north pin band
set buffer [lindex $buffers 0]
set y [expr {$margin_y + $core_height - $buffer_top_gap - [macro_height $buffer]}]
place_fixed $buffer $margin_x [on_pin_tracks $buffer [snap $y $row_height]] [facing [$buffer getMaster] $buffer_edge]

# Give every macro a halo and cut the rows under it
set halo [expr {round($macro_halo * $dbu)}]
foreach inst [concat $banks $buffers] {
  odb::dbBox_create $inst $halo $halo $halo $halo
}
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# Insert taps, then add one to any short row that the tap rule left bare
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master
set tap [[ord::get_db] findMaster $tap_master]
set taps_by_row {}
foreach inst [$block getInsts] {
  if {[$inst getMaster] ne $tap} continue
  lassign [$inst getLocation] x y
  dict lappend taps_by_row $y $x
}
set added 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set covered 0
  if {[dict exists $taps_by_row [$box yMin]]} {
    foreach x [dict get $taps_by_row [$box yMin]] {
      if {$x >= [$box xMin] && $x < [$box xMax]} {
        set covered 1
        break
      }
    }
  }
  if {$covered} continue
  set inst [odb::dbInst_create $block $tap "tap_short_[$row getName]"]
  $inst setOrient [$row getOrient]
  $inst setLocation [$box xMin] [$box yMin]
  $inst setPlacementStatus LOCKED
  incr added
}
puts "floorplan: [llength [$block getRows]] rows, $added short rows given a tap"

# Check the macros before any cell is placed
require_legal_macros

# Place the pins by group
proc span {side start end} {
  global die_width die_height
  set length [expr {$side in {north south} ? $die_width : $die_height}]
  set edge [dict get {north top south bottom west left east right} $side]
  format "%s:%.3f-%.3f" $edge [expr {$start * $length}] [expr {$end * $length}]
}

foreach {group spec} $pin_groups {
  lassign $spec side start end patterns
  set_io_pin_constraint -pin_names [get_ports $patterns] -region [span $side $start $end]
}
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical

write_stage 2_floorplan
