# Strap phase in a pitch

# Mean of phases on a circle of one pitch
# Each phase is first moved by a whole pitch to within half a pitch of the first one, so that two
# phases on both sides of the wrap average to a point between them and not half a pitch away.
proc mean_phase {positions pitch} {
  set first [expr {fmod([lindex $positions 0], $pitch)}]
  set mean 0.0
  foreach position $positions {
    set phase [expr {fmod($position, $pitch)}]
    if {$phase - $first > $pitch / 2} {
      set phase [expr {$phase - $pitch}]
    } elseif {$first - $phase > $pitch / 2} {
      set phase [expr {$phase + $pitch}]
    }
    set mean [expr {$mean + $phase / [llength $positions]}]
  }
  if {$mean < 0} {
    set mean [expr {$mean + $pitch}]
  } elseif {$mean >= $pitch} {
    set mean [expr {$mean - $pitch}]
  }
  return $mean
}
