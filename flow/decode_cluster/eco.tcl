# Cluster top timing ECO on the routed database
#
# The routes come out slower than their global estimates on some paths, so this stage times the
# extracted wires of both corners and repairs what misses there: setup first, then hold. Every cell
# that stood before the repair stays where it is; new cells are legalized into the gaps, and only
# the nets whose pins changed lose their wires and are routed again.

source flow/common/platform.tcl
source flow/decode_cluster/common.tcl
source flow/common/corners.tcl
set_thread_count $threads
source_layout_hooks
read_platform_corners $timing_corners
read_block_views $::env(PARTITION_LEF) $::env(PARTITION_VIEWS) $partition_master $timing_corners
read_stage 7_3_antenna
read_clocked_constraints $::env(TOP_SDC)
set_routing_layers -signal [join $signal_layers -] -clock [join $signal_layers -]

# Bound the reset pins into every synchronizer's first stage as sign-off does, with the clock latency
# ignored. Before routing the estimated clock wires put the pins' reference register about 140 ps
# later than the extracted routes do, which left that bound no room, so the earlier stages count the
# first stage's latency instead; a hold buffer that they put on a pin's shared net can then push a
# synchronizer of the other clock past the sign-off bound (narrow, run T10: -14 ps into the register
# file's core reset synchronizer).
set synchronizer_stages [get_pins {*reset_sync.stage1*/D}]
if {[llength $synchronizer_stages] == 0} {
  error "eco: no reset synchronizer's first stage found"
}
set_max_delay 1000 -ignore_clock_latency -from [get_ports {core_rst_n apb_rst_n}] -to $synchronizer_stages

set block [ord::get_db_block]

# Options of the repairs here: those of every repair, and the tool set's own for a routed database
proc eco_options {} {
  if {[info commands eco_tool_options] ne ""} {
    return [eco_tool_options]
  }
  return [repair_options]
}

# Each signal net's pins, with each pin's cell, master, place and orientation
proc net_signatures {block} {
  set signatures [dict create]
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    }
    foreach bterm [$net getBTerms] {
      lappend pins [list PORT [$bterm getName]]
    }
    dict set signatures [$net getName] [lsort $pins]
  }
  return $signatures
}

# Take hold buffers off the late paths where the fast corner keeps its hold without them
# The hold repairs of earlier stages padded some paths against a clock tree that their later
# repairs changed, and such a path can then miss setup behind buffers that no hold check needs. A
# buffer named by the hold repair goes where the worst hold slack through its output stays above
# the hold margin by the guard, which is more than any one such buffer's delay at the fast corner.
proc remove_spare_hold_buffers {setup_margin hold_margin guard} {
  set removed 0
  while {$removed < 1000} {
    set candidate ""
    foreach path_end [find_timing_paths -path_delay max -slack_max $setup_margin -group_path_count 1000 -endpoint_path_count 1] {
      foreach pin [[$path_end path] pins] {
        set inst [$pin instance]
        if {$inst eq "NULL" || ![regexp {^hold[0-9]+$} [get_full_name $inst]]} {
          continue
        }
        set output [get_pins -of_objects $inst -filter "direction == output"]
        if {[llength $output] != 1} {
          continue
        }
        set hold [get_property $output slack_min]
        if {$hold ne "" && $hold ne "INF" && $hold > $hold_margin + $guard} {
          set candidate [get_full_name $inst]
          break
        }
      }
      if {$candidate ne ""} {
        break
      }
    }
    if {$candidate eq ""} {
      break
    }
    # remove_buffers with no instance would take every buffer off, so it gets exactly one
    set buffers [get_cells -quiet $candidate]
    if {[llength $buffers] != 1} {
      error "eco: hold buffer $candidate not found"
    }
    remove_buffers $buffers
    incr removed
  }
  puts "eco: $removed spare hold buffers taken off late paths"
  return $removed
}

# Time the routed wires
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
report_stage_timing 7_4_eco_before $timing_corners

set misses {}
foreach corner $timing_corners {
  foreach side {max min} {
    set slack [corner_slack $corner $side]
    if {$slack eq "none"} {
      error "eco: no $side paths at $corner"
    }
    if {$slack < 0} {
      lappend misses "$corner $side $slack ps"
    }
  }
}

# Count slews within the margin of their limits too, because sign-off extracts the lane wires a
# little heavier (run T11: 346 ps at a lane repeater's input, where the limit is 320)
set slew_room [sta::max_slew_check_slack_limit]
if {$slew_room < $eco_slew_margin / 100.0} {
  lappend misses [format "slew within %.1f%% of its limit" [expr {100.0 * $slew_room}]]
}

# Size up the lane repeaters that drive a wire which sign-off reads over its slew limit while this
# extraction reads it within (run T14, base: 343 ps at lane_repeater1783/A, behind a BUFx6f across
# the middle row, against 320)
set lane_upsize [dict get {base {lane_repeater2307} narrow {}} $::env(REVISION)]
if {[llength $lane_upsize] > 0} {
  lappend misses "[llength $lane_upsize] lane repeaters to size up"
}

if {[llength $misses] == 0} {
  puts "eco: nothing misses, the routed database stands"
} else {
  puts "eco: repairing [join $misses {, }]"

  # Hold every placed cell in place, and note each cell's master and each net's pins
  set held {}
  set masters [dict create]
  foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend held [$inst getName]
    }
  }
  set before [net_signatures $block]

  # Take the larger repeater before the repairs, so that they time it
  foreach name $lane_upsize {
    set repeater [get_cells -quiet $name]
    if {[llength $repeater] != 1} {
      error "eco: lane repeater $name not found"
    }
    unset_dont_touch $repeater
    replace_cell $repeater $lane_repeater_long
    set_dont_touch $repeater
  }

  global_route -start_incremental
  remove_spare_hold_buffers $eco_setup_margin $eco_hold_margin $eco_hold_guard
  repair_design -slew_margin $eco_slew_margin
  repair_timing -setup -setup_margin $eco_setup_margin -repair_tns 100 {*}[eco_options]
  repair_timing -hold -hold_margin $eco_hold_margin {*}[eco_options]

  # Let resized cells move with the new ones, legalize them, then free the rest again
  set resized 0
  set added 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $masters $name]} {
      incr added
    } elseif {[dict get $masters $name] ne [[$inst getMaster] getName]} {
      incr resized
      if {[$inst getPlacementStatus] eq "LOCKED"} {
        $inst setPlacementStatus PLACED
      }
    }
  }
  puts "eco: $added cells added, $resized resized"
  detailed_placement
  check_placement -verbose
  foreach name $held {
    set inst [$block findInst $name]
    if {$inst ne "NULL" && [$inst getPlacementStatus] eq "LOCKED"} {
      $inst setPlacementStatus PLACED
    }
  }

  # Take the wires off every net whose pins changed, and route those nets again
  set after [net_signatures $block]
  set rewired 0
  dict for {name pins} $after {
    if {[dict exists $before $name] && [dict get $before $name] eq $pins} {
      continue
    }
    set net [$block findNet $name]
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    incr rewired
  }
  puts "eco: $rewired nets to route again"
  global_route -end_incremental
  detailed_route -bottom_routing_layer [lindex $signal_layers 0] -top_routing_layer [lindex $signal_layers 1] -droute_time_limit $route_time_limit -output_drc $build/reports/7_4_eco_drc.rpt -verbose 1

  # Count what the router's checker still marks, and the antenna rules on the new wires
  file delete $build/reports/7_4_eco_check.rpt
  detailed_route -check_only -output_drc $build/reports/7_4_eco_check.rpt
  set violations [count_route_markers $build/reports/7_4_eco_check.rpt]
  set opens [check_wiring]
  set antennas [check_antennas -report_file $build/reports/7_4_eco_antenna.rpt]
  puts "eco: $violations route violations, $opens wiring faults, $antennas antenna violations"
  if {$violations > 0 || $opens > 0 || $antennas > 0} {
    error "eco: routing after the repair is not clean"
  }
}

require_port_buffers {core_clk apb_clk}
write_stage 7_4_eco

# Report both corners on the extracted wires of the result
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
report_stage_timing 7_4_eco $timing_corners
if {[info commands stage_tool_reports] ne ""} {
  stage_tool_reports $build/reports/7_4_eco_failing.json
}
