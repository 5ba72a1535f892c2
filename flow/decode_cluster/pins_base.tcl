# Cluster top pin plan

# Every pin but those on the east edge is placed in microns from the west or
# south edge, so the narrow revision keeps them where they are.

# Edges as a fixed coordinate, the axis along the edge, the layer and the side
# on which the die lies
set notch_floor [expr {$height - $notch_height}]
set pin_edges [dict create \
  notch_east  [list x $notch_width  y $pin_layer_horizontal  1] \
  notch_south [list y $notch_floor  x $pin_layer_vertical   -1] \
  south       [list y 0.0           x $pin_layer_vertical    1] \
  east        [list x $width        y $pin_layer_horizontal -1]]

proc bus {name first last} {
  set bits {}
  for {set i $first} {$i <= $last} {incr i} {
    lappend bits "$name\[$i\]"
  }
  return $bits
}

# Interleave each byte's keep bit with its eight data bits
proc dma_word {word} {
  set ports {}
  for {set byte 0} {$byte < 16} {incr byte} {
    set bit [expr {$word * 128 + $byte * 8}]
    lappend ports "dma_tkeep\[[expr {$word * 16 + $byte}]\]"
    lappend ports {*}[bus dma_tdata $bit [expr {$bit + 7}]]
  }
  return $ports
}

# Name the filter port that a lane pin of a link's decoder feeds
proc filter_port {lane_pin link} {
  if {[regexp {^lane_data\[(\d+)\]$} $lane_pin -> bit]} {
    return "filter_data\[[expr {256 * $link + $bit}]\]"
  }
  if {[regexp {^lane_keep\[(\d+)\]$} $lane_pin -> bit]} {
    return "filter_keep\[[expr {4 * $link + $bit}]\]"
  }
  set names {lane_valid filter_valid lane_last filter_last lane_credit filter_ready}
  if {![dict exists $names $lane_pin]} {
    error "no filter port for $lane_pin"
  }
  return "[dict get $names $lane_pin]\[$link\]"
}

# Groups: edge, start and end along it in microns, ports in order from the start
set pin_groups {}

# DMA link on the notch's inner edges, control at the inner corner
lappend pin_groups [list notch_east [expr {$notch_floor + 1.0}] [expr {$notch_floor + 4.0}] \
  [list dma_tvalid dma_tready dma_tlast {*}[bus dma_tdest 0 2]]]
lappend pin_groups [list notch_east [expr {$notch_floor + 5.0}] [expr {$height - 2.0}] \
  [concat [dma_word 0] [dma_word 1]]]
lappend pin_groups [list notch_south 2.0 [expr {$notch_width - 3.0}] \
  [concat [dma_word 2] [dma_word 3]]]

# Filter links under the lane pins that feed them
# The links of a column share the span of their decoders' lane pins, and
# the pins of one lane bit stand side by side in decoder order, so that a
# lane bit, its staging entries and its filter pins line up. A lane word
# that had to run sideways to its pins took chains of repeaters through the
# channels. The span grows where its pins would stand closer than the step.
set filter_pin_step 0.1
foreach column {0 1 2} {
  set links {}
  dict for {decoder place} $decoder_places {
    if {[lindex $place 1] == $column} { lappend links $decoder }
  }
  set links [lsort -integer $links]
  set lane_pins {}
  foreach iterm [[[ord::get_db_block] findInst "u_decoder_[lindex $links 0]"] getITerms] {
    set name [[$iterm getMTerm] getName]
    if {![string match lane_* $name]} continue
    lassign [$iterm getAvgXY] found x y
    lappend lane_pins [list $x $name]
  }
  set lane_pins [lsort -integer -index 0 $lane_pins]
  set ports {}
  foreach entry $lane_pins {
    foreach link $links {
      lappend ports [filter_port [lindex $entry 1] $link]
    }
  }
  set dbu [[ord::get_db_block] getDefUnits]
  set low [expr {double([lindex $lane_pins 0 0]) / $dbu}]
  set high [expr {double([lindex $lane_pins end 0]) / $dbu}]
  set span [expr {max($high - $low, [llength $ports] * $filter_pin_step)}]
  set centre [expr {($low + $high) / 2}]
  lappend pin_groups [list south [expr {$centre - $span / 2}] [expr {$centre + $span / 2}] $ports]
}

# Test, reset, clock and APB on the east edge, from the south
lappend pin_groups [list east 20.0 60.0 [concat [bus scan_in 0 15] [bus scan_out 0 15]]]
lappend pin_groups [list east 62.0 66.0 {scan_en test_mode}]
lappend pin_groups [list east 280.0 284.0 {core_rst_n apb_rst_n}]
lappend pin_groups [list east 287.0 291.0 {core_clk apb_clk}]
lappend pin_groups [list east 294.0 340.0 [concat {apb_psel apb_penable apb_pwrite} \
  [bus apb_paddr 0 11] [bus apb_pwdata 0 31] [bus apb_prdata 0 31] {apb_pready apb_pslverr irq}]]

# Snap a coordinate along an edge to the nearest track of the layer
proc snap_to_track {layer value} {
  global track_grids
  set dbu [[ord::get_db_block] getDefUnits]
  if {![info exists track_grids($layer)]} {
    set tech_layer [[ord::get_db_tech] findLayer $layer]
    set grid [[ord::get_db_block] findTrackGrid $tech_layer]
    if {[$tech_layer getDirection] eq "HORIZONTAL"} {
      set coordinates [$grid getGridY]
    } else {
      set coordinates [$grid getGridX]
    }
    set origin [lindex $coordinates 0]
    set track_grids($layer) [list $origin [expr {[lindex $coordinates 1] - $origin}]]
  }
  lassign $track_grids($layer) origin pitch
  set track [expr {round(($value * $dbu - $origin) / double($pitch))}]
  expr {double($origin + $track * $pitch) / $dbu}
}

# Place each group's pins evenly over its span, on the layer's tracks
set pin_depth 0.084
set pin_plan {}
foreach group $pin_groups {
  lassign $group edge start end ports
  lassign [dict get $pin_edges $edge] fixed_axis fixed along_axis layer inward
  set step [expr {($end - $start) / [llength $ports]}]
  set index 0
  foreach port $ports {
    set along [expr {$start + ($index + 0.5) * $step}]
    set along [snap_to_track $layer $along]
    set across [expr {$fixed + $inward * $pin_depth / 2}]
    if {$fixed_axis eq "x"} {
      set location [list $across $along]
    } else {
      set location [list $along $across]
    }
    place_pin -pin_name $port -layer $layer -location $location
    lappend pin_plan [list $port $edge $index $layer {*}$location]
    incr index
  }
}
