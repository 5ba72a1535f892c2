# Cluster top stage helpers

source flow/common/checks.tcl

# Read a hardened block's abstract and its Liberty for each corner
# Each view was written in a session with its own corner alone
proc read_block_views {lef folder master corners} {
  read_lef $lef
  foreach corner $corners {
    read_liberty -corner $corner $folder/${master}_$corner.lib
  }
}

# Load the tool set's own settings and reports, where the flow names a file of them
proc source_layout_hooks {} {
  if {[info exists ::env(LAYOUT_HOOKS)] && $::env(LAYOUT_HOOKS) ne ""} {
    uplevel #0 [list source $::env(LAYOUT_HOOKS)]
  }
}

# Options of every timing repair: keep the logic, size and buffer cells only
# The tool set's hooks may name options of its own for the same end.
proc repair_options {} {
  if {[info commands repair_tool_options] ne ""} {
    return [repair_tool_options]
  }
  return {-skip_pin_swap -skip_gate_cloning}
}

# Count a router report's markers, less those where a notch pin meets the outside of the die
# The router takes the notch as an obstruction, so each pin on the notch's inner edges
# abuts it and reads as a short and an end-of-line space. The pins stay on the edge,
# where the DMA tile meets them.
proc count_route_markers {report} {
  global notch_width notch_height height
  if {![file exists $report]} { return 0 }
  set notch_floor [expr {$height - $notch_height}]
  set count 0
  set sources ""
  set file [open $report]
  foreach line [split [read $file] \n] {
    if {[regexp {^\s*srcs:(.*)$} $line -> sources]} continue
    if {![regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $line -> x1 y1 x2 y2]} continue
    set at_notch [expr {(abs($x1 - $notch_width) < 0.06 && $y1 >= $notch_floor - 0.01) || (abs($y1 - $notch_floor) < 0.06 && $x2 <= $notch_width + 0.01)}]
    set only_port [expr {[llength [regexp -all -inline {net:} $sources]] == 1 && [string match *obstruction* $sources] && [regexp {net:dma_} $sources]}]
    if {!($at_notch && $only_port)} {
      incr count
    }
  }
  close $file
  return $count
}
