# Plain mean of strap phases

# Bad input of the strap phase test: the mean before the wrap was handled
proc mean_phase {positions pitch} {
  set mean 0.0
  foreach position $positions {
    set mean [expr {$mean + fmod($position, $pitch) / [llength $positions]}]
  }
  return $mean
}
