# Lane word nets

# Collect the nets from the lane pins of the north and middle rows through their repeaters
# The fan-out behind the last repeater, in the south strip, is left out.
proc lane_nets {} {
  global decoder_places
  set block [ord::get_db_block]
  set nets {}
  dict for {decoder place} $decoder_places {
    if {[lindex $place 0] == 2} continue
    foreach iterm [[$block findInst "u_decoder_$decoder"] getITerms] {
      if {![$iterm isOutputSignal] || ![string match lane_* [[$iterm getMTerm] getName]]} continue
      set net [$iterm getNet]
      while {$net ne ""} {
        set next ""
        foreach load [$net getITerms] {
          set inst [$load getInst]
          if {[$load isOutputSignal] || ![string match lane_repeater* [$inst getName]]} continue
          lappend nets [$net getName]
          set next [[$inst findITerm Y] getNet]
        }
        set net $next
      }
    }
  }
  return $nets
}
