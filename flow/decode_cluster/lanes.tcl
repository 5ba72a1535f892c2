# Lane word routing

# Collect the nets from the lane pins of the north and middle rows through their repeaters
proc lane_nets {} {
  global decoder_places
  set block [ord::get_db_block]
  set nets {}
  dict for {decoder place} $decoder_places {
    if {[lindex $place 0] == 2} continue
    foreach iterm [[$block findInst "u_decoder_$decoder"] getITerms] {
      if {![$iterm isOutputSignal] || ![string match lane_* [[$iterm getMTerm] getName]]} continue
      set queue [list [$iterm getNet]]
      while {[llength $queue]} {
        set queue [lassign $queue net]
        lappend nets [$net getName]
        foreach load [$net getITerms] {
          set inst [$load getInst]
          if {[$load isOutputSignal] || ![string match BUF* [[$inst getMaster] getName]]} continue
          lappend queue [[$inst findITerm Y] getNet]
        }
      }
    }
  }
  return $nets
}

# Keep the lane words of the north and middle rows on M7
# Over a partition only M7 is free, and the estimate at the average layer
# read the 190 um drops to the south strip as slow enough to take repeaters,
# which could stand only in the vertical channels. Each stage that estimates
# or routes wires sets the layer again.
proc route_lanes_on_top_layer {} {
  global lane_layer
  set nets [lane_nets]
  set_net_routing -layers $lane_layer [get_nets $nets]
  puts "lanes: [llength $nets] lane nets kept on $lane_layer"
}
