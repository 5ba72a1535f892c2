# Cluster top floorplan

source flow/common/platform.tcl
source flow/common/checks.tcl
set_thread_count $threads
read_platform
read_lef $::env(PARTITION_LEF)
read_liberty $::env(PARTITION_LIB)
read_verilog [expr {[info exists ::env(NETLIST)] ? $::env(NETLIST) : "$build/synth/decode_cluster.v"}]
link_design decode_cluster
read_constraints $::env(TOP_SDC)
require_clean_setup

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDefUnits]
file mkdir $build/reports

# Take the place size from the partition's LEF
set partition [$db findMaster $partition_master]
set partition_width [expr {double([$partition getWidth]) / $dbu}]
set partition_height [expr {double([$partition getHeight]) / $dbu}]

# Derive the grid of places
set channel_x [expr {$channel_most - $snap_margin}]
set channel_y [expr {min($channel_x, ($height - $south_strip - $north_margin - 3 * $partition_height) / 2)}]
set column_x {}
set row_y {}
for {set i 0} {$i < 3} {incr i} {
  lappend column_x [expr {$west_margin + $i * ($partition_width + $channel_x)}]
  lappend row_y [expr {$south_strip + (2 - $i) * ($partition_height + $channel_y)}]
}
set grid_east [expr {[lindex $column_x 2] + $partition_width}]
set row_top [lmap y $row_y { expr {$y + $partition_height} }]
if {$channel_y < $channel_least} {
  error "partition of $partition_height um leaves channels of $channel_y um"
}
if {$grid_east + $west_margin > $grid_width} {
  error "grid ends at $grid_east um, past [expr {$grid_width - $west_margin}] um"
}
set report [open $build/reports/floorplan_grid.txt w]
foreach line [list \
  [format "revision        %s" $revision] \
  [format "partition LEF   %.3f x %.3f um" $partition_lef_width $partition_lef_height] \
  [format "W base          (3 x %.3f + 2 x %.1f + 2 x %.1f) / %.2f = %.3f, on the %.3f um site %.3f um" \
    $partition_lef_width $channel_most $west_margin $narrow_share \
    [expr {(3 * $partition_lef_width + 2 * $channel_most + 2 * $west_margin) / $narrow_share}] $site_width $base_width] \
  [format "W narrow        %.2f x %.3f = %.3f, on the site %.3f um" $narrow_share $base_width \
    [expr {$narrow_share * $base_width}] $grid_width] \
  [format "H               %.1f + 3 x %.3f + 2 x %.1f + %.1f = %.3f, on the %.3f um row %.3f um" \
    $south_strip $partition_lef_height $channel_most $north_margin \
    [expr {$south_strip + 3 * $partition_lef_height + 2 * $channel_most + $north_margin}] $site_height $height] \
  [format "notch           W / 4 = %.3f and H / 4 = %.3f of the base outline, on the grid %.3f x %.3f um" \
    [expr {$base_width / 4}] [expr {$height / 4}] $notch_width $notch_height] \
  [format "outline         %.3f x %.3f um, notch %.3f x %.3f um" $width $height $notch_width $notch_height] \
  [format "partition       %.3f x %.3f um" $partition_width $partition_height] \
  [format "channels        %.3f um between columns, %.3f um between rows" $channel_x $channel_y] \
  [format "columns at      %s um" [lmap x $column_x { format %.3f $x }]] \
  [format "rows at         %s um, north first" [lmap y $row_y { format %.3f $y }]] \
  [format "grid east edge  %.3f um, narrow outline %.3f um" $grid_east $grid_width]] {
  puts "floorplan: $line"
  puts $report $line
}

# Make the L-shaped die with the notch cut from the north-west corner
set notch_floor [expr {$height - $notch_height}]
set outline [list 0 0 $width 0 $width $height $notch_width $height $notch_width $notch_floor 0 $notch_floor]
initialize_floorplan -site asap7sc7p5t -die_area $outline -core_area $outline
source $platform/openRoad/make_tracks.tcl

# Start the row under the notch floor east of the notch
# The notch floor lies on a row edge, so that row's rail would run along the
# notch's edge, where the M7 straps end and no via can reach it.
set floor_dbu [expr {round($notch_floor * $dbu)}]
set notch_dbu [expr {round($notch_width * $dbu)}]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] != $floor_dbu || [$box xMin] >= $notch_dbu} continue
  set site [$row getSite]
  set site_dbu [$site getWidth]
  set start [expr {$site_dbu * int(ceil(double($notch_dbu) / $site_dbu))}]
  set sites [expr {([$box xMax] - $start) / $site_dbu}]
  set name [$row getName]
  set orient [$row getOrient]
  odb::dbRow_destroy $row
  odb::dbRow_create $block $name $site $start [$box yMin] $orient HORIZONTAL $sites $site_dbu
  puts "floorplan: row $name starts at [expr {double($start) / $dbu}] um"
}

# Place the decoders, the west column mirrored so that link pins face the channel
set halo [expr {round($partition_halo * $dbu)}]
dict for {decoder place} $decoder_places {
  lassign $place row column
  set inst [$block findInst "u_decoder_$decoder"]
  if {$inst eq "NULL"} {
    error "no instance u_decoder_$decoder"
  }
  set orient [expr {$column == $mirrored_column ? "MY" : "R0"}]
  place_macro -macro_name [$inst getName] -location [list [lindex $column_x $column] [lindex $row_y $row]] -orientation $orient
  $inst setPlacementStatus FIRM
  odb::dbBox_create $inst $halo $halo $halo $halo
  lassign [$inst getLocation] x y
  puts $report [format "u_decoder_%d     row %d column %d at %.3f %.3f %s" $decoder $row $column \
    [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] $orient]
}
close $report
require_legal_macros

# Take the grid from where the snapped partitions stand
dict for {decoder place} $decoder_places {
  lassign $place row column
  lassign [[$block findInst "u_decoder_$decoder"] getLocation] x y
  lset column_x $column [expr {double($x) / $dbu}]
  lset row_y $row [expr {double($y) / $dbu}]
}
set grid_east [expr {[lindex $column_x 2] + $partition_width}]
set row_top [lmap y $row_y { expr {$y + $partition_height} }]

# Cut the rows under the partitions and their halos
cut_rows -halo_width_x $partition_halo -halo_width_y $partition_halo

# Block placement over the notch as well
# The global placer spreads cells over the die's bounding box, and without
# this blockage it put cells into the notch.
odb::dbBlockage_create $block 0 [expr {round($notch_floor * $dbu)}] \
  [expr {round($notch_width * $dbu)}] [expr {round($height * $dbu)}]

# Build the placement regions
proc micron_box {owner x1 y1 x2 y2} {
  global dbu
  odb::dbBox_create $owner [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] \
    [expr {round($x2 * $dbu)}] [expr {round($y2 * $dbu)}]
}

proc make_region {name boxes} {
  global block region_boxes
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  foreach box $boxes {
    micron_box $region {*}$box
  }
  dict set region_boxes $name $boxes
  odb::dbGroup_create $region $name
}

# Match names with the netlist's escapes taken out
proc add_members {group pattern} {
  global block
  set count 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    if {![regexp $pattern [string map {\\ {}} [$inst getName]]]} continue
    $group addInst $inst
    incr count
  }
  if {$count == 0} {
    error "no instance matches $pattern"
  }
  return $count
}

set region_boxes {}
lassign $column_x west_column middle_column east_column
lassign $row_y north_row middle_row south_row
lassign $row_top north_top middle_top south_top

# Take the dispatcher to the L around the notch's inner corner
set group [make_region dispatcher [list \
  [list $notch_width $notch_floor $middle_column $height] \
  [list 0 $middle_top $middle_column $notch_floor]]]
add_members $group $dispatcher_pattern

# In the narrow revision, so does the link stage whose decoder's pins lie under the crossing
if {$width <= $grid_width} {
  puts "floorplan: [add_members $group $crossing_link_pattern] link stage cells join the dispatcher"
}

# Keep cells out of the crossing of the channels at the dispatcher's corner
# Every link but those of decoders 0 and 2 leaves the dispatcher through this
# crossing, and the cells packed into it left the router short of tracks. A
# blockage of partial density was not kept by the global placer, and taps
# stood under a full one, so the rows are cut round it as well.
set crossing_box [list \
  [expr {round(($middle_column - $crossing_west) * $dbu)}] [expr {round(($middle_top - $crossing_south) * $dbu)}] \
  [expr {round(($middle_column + $crossing_east) * $dbu)}] [expr {round(($middle_top + $crossing_north) * $dbu)}]]
lassign $crossing_box cross_x1 cross_y1 cross_x2 cross_y2
odb::dbBlockage_create $block {*}$crossing_box
set cut 0
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] <= $cross_y1 || [$box yMin] >= $cross_y2 || [$box xMax] <= $cross_x1 || [$box xMin] >= $cross_x2} continue
  set site [$row getSite]
  set site_dbu [$site getWidth]
  set name [$row getName]
  set orient [$row getOrient]
  set west_sites [expr {($cross_x1 - [$box xMin]) / $site_dbu}]
  set east_start [expr {[$box xMin] + $site_dbu * int(ceil(double($cross_x2 - [$box xMin]) / $site_dbu))}]
  set east_sites [expr {([$box xMax] - $east_start) / $site_dbu}]
  set row_x [$box xMin]
  set row_y [$box yMin]
  odb::dbRow_destroy $row
  if {$west_sites > 0} {
    odb::dbRow_create $block ${name}_west $site $row_x $row_y $orient HORIZONTAL $west_sites $site_dbu
  }
  if {$east_sites > 0} {
    odb::dbRow_create $block ${name}_east $site $east_start $row_y $orient HORIZONTAL $east_sites $site_dbu
  }
  incr cut
}
puts "floorplan: $cut rows cut round the channel crossing"

# Put each staging FIFO and its value counter in the south strip below its decoder's column
set strip_edges [list 0 \
  [expr {($west_column + $partition_width + $middle_column) / 2}] \
  [expr {($middle_column + $partition_width + $east_column) / 2}] \
  $grid_width]
for {set column 0} {$column < 3} {incr column} {
  set group [make_region south_strip_$column [list \
    [list [lindex $strip_edges $column] 0 [lindex $strip_edges $column+1] $south_strip]]]
  dict for {decoder place} $decoder_places {
    if {[lindex $place 1] != $column} continue
    add_members $group "^gen_link\\\[$decoder\\\]\\.u_filter_link\\."
    add_members $group "^u_core_status\\.gen_decoder\\\[$decoder\\\]\\.u_values\\."
  }
}

# Keep the register file and reset synchronizers in the east strip
if {$width > $grid_width} {
  set group [make_region east_strip [list [list $grid_width 0 $width $height]]]
  add_members $group $east_pattern
}

# Keep the narrow revision's register file and counters in the east channel
if {$width <= $grid_width} {
  set group [make_region status [list [list [expr {$middle_column + $partition_width + $partition_halo}] \
    [expr {$south_top - $status_reach_south}] [expr {$east_column - $partition_halo}] [expr {$middle_row + $status_reach_north}]]]]
  add_members $group $status_pattern
}

# Take each region's gates into its group
# A region keeps out every cell that is not in its group, and the gates from
# synthesis carry flat names that no pattern finds. Left free, the gates
# between a region's registers stood in the channels around it. A gate joins
# a group when every grouped cell on its nets belongs to that group. Nets
# wider than the limit, such as a staging FIFO's read select, are not
# counted, because a gate that they barred kept the whole read multiplexer
# out of the south strip. Registers keep the region that their names give,
# so that the link pipeline stages stay free in the channels.
set free_cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isSequential] || [$inst getGroup] ne "NULL"} continue
  lappend free_cells $inst
}
for {set pass 1} {$pass <= $group_passes} {incr pass} {
  set joined {}
  set still_free {}
  foreach inst $free_cells {
    set groups {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK}} continue
      set pins [$net getITerms]
      if {[llength $pins] > $group_net_limit} continue
      foreach pin $pins {
        set group [[$pin getInst] getGroup]
        if {$group ne "NULL"} { dict set groups [$group getName] $group }
      }
    }
    if {[dict size $groups] == 1} {
      lappend joined [list $inst [lindex [dict values $groups] 0]]
    } else {
      lappend still_free $inst
    }
  }
  foreach entry $joined {
    lassign $entry inst group
    $group addInst $inst
  }
  set free_cells $still_free
  puts "floorplan: pass $pass took [llength $joined] gates into their regions"
  if {![llength $joined]} break
}

# Place the pins by the plan
source flow/decode_cluster/pins_base.tcl
set plan [open $build/reports/pin_plan.txt w]
puts $plan "port edge order layer x y"
foreach entry $pin_plan {
  puts $plan $entry
}
close $plan
puts "floorplan: [llength $pin_plan] pins placed"

# Stop on any port left without a pin
set free_ports {}
foreach bterm [$block getBTerms] {
  if {[llength [$bterm getBPins]] == 0} { lappend free_ports [$bterm getName] }
}
if {[llength $free_ports]} {
  error "ports without a place: [lrange $free_ports 0 9]"
}

# Hold the reset synchronizers beside the reset pins
# With the bottom row out, the narrow revision placed them far from the pins, and the bound from
# core_rst_n to the register file's synchronizer missed by 21 ps after the ECO (trial of
# runs/t10_closure.rst); the base's east strip let that bound miss by 52 ps before the ECO. The
# region takes the synchronizers' registers alone, after the gates have joined their groups.
set reset_low {}
set reset_high {}
foreach port $reset_ports {
  set box [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
  lappend reset_low [expr {double([$box yMin]) / $dbu}]
  lappend reset_high [expr {double([$box yMax]) / $dbu}]
}
set sync_box [list [expr {$east_column + $partition_width + $partition_halo}] \
  [expr {[tcl::mathfunc::min {*}$reset_low] - $reset_sync_reach}] \
  $grid_width [expr {[tcl::mathfunc::max {*}$reset_high] + $reset_sync_reach}]]
set group [make_region reset_synchronizers [list $sync_box]]
puts "floorplan: [add_members $group $reset_sync_pattern] reset synchronizer registers held beside the reset pins"

# Take the gates between the reset pins and the first stages into the region too
# Left free, the test bypass gate in front of the register file's synchronizer stood 230 um away and
# the path missed its bound by 187 ps (run T11, the narrow revision).
set front {}
foreach inst [$group getInsts] {
  if {[regexp {stage1} [$inst getName]]} { lappend front $inst }
}
set gates 0
for {set level 0} {$level < $reset_sync_levels} {incr level} {
  set next {}
  foreach inst $front {
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal]} continue
      set net [$iterm getNet]
      if {$net eq "NULL"} continue
      foreach driver [$net getITerms] {
        if {![$driver isOutputSignal]} continue
        set gate [$driver getInst]
        set master [$gate getMaster]
        if {[$master isBlock] || [$master isSequential] || [$gate getGroup] eq $group} continue
        if {[$gate getGroup] ne "NULL"} {
          [$gate getGroup] removeInst $gate
        }
        $group addInst $gate
        lappend next $gate
        incr gates
      }
    }
  }
  set front $next
}
puts "floorplan: $gates gates in front of the reset synchronizers held with them"

# Take out the bottom row, so that no cell stands on it
# That row's VSS rail lies on the die's south edge, where the pins on M5 block its via stacks to the
# M7 straps (28 stacks against 48 on the next VSS rail up, run T10). The row's cells were then fed
# only along the thin rail, and the drop reached 2.51% at a filter link's output flop there.
set bottom_rows 0
foreach row [$block getRows] {
  if {[[$row getBBox] yMin] != 0} continue
  odb::dbRow_destroy $row
  incr bottom_rows
}
if {$bottom_rows == 0} {
  error "floorplan: no row on the die's south edge"
}
puts "floorplan: $bottom_rows rows on the south edge taken out"

# Insert taps, then add one to any short row that the tap rule left bare
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master
set tap [$db findMaster $tap_master]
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

# Report each region's fill by the registers assigned to it
proc cell_area {inst} {
  global dbu
  set master [$inst getMaster]
  expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}
}

set report [open $build/reports/floorplan_regions.txt w]
set placed_in_region 0.0
foreach group [$block getGroups] {
  set name [$group getName]
  set area 0.0
  foreach box [dict get $region_boxes $name] {
    lassign $box x1 y1 x2 y2
    set area [expr {$area + ($x2 - $x1) * ($y2 - $y1)}]
  }
  set used 0.0
  foreach inst [$group getInsts] {
    set used [expr {$used + [cell_area $inst]}]
  }
  set placed_in_region [expr {$placed_in_region + $used}]
  set line [format "%-16s %6d cells %9.1f um2 in %9.1f um2, utilization %.3f" $name [llength [$group getInsts]] $used $area [expr {$used / $area}]]
  puts "floorplan: $line"
  puts $report $line
}
set total 0.0
set free 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || [$inst getMaster] eq $tap} continue
  set total [expr {$total + [cell_area $inst]}]
  if {[$inst getGroup] eq "NULL"} { incr free }
}
set line [format "%-16s %6d cells %9.1f um2" "free" $free [expr {$total - $placed_in_region}]]
puts "floorplan: $line"
puts $report $line
close $report

write_stage 2_floorplan
