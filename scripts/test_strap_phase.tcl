# Strap phase test

# Usage: tclsh scripts/test_strap_phase.tcl PROC_FILE
source [lindex $argv 0]
set pitch 10.8
set failed 0

# Compare one mean with its expected phase
proc expect {positions expected} {
  global pitch failed
  set mean [mean_phase $positions $pitch]
  set error [expr {abs($mean - $expected)}]
  set error [expr {min($error, $pitch - $error)}]
  set verdict [expr {$error < 1e-9 ? "pass" : "FAIL"}]
  if {$verdict ne "pass"} { incr failed }
  puts [format "strap phase: %s %s -> %.4f um, expected %.4f um" $verdict $positions $mean $expected]
}

# Channels on one side of the wrap, as in both revisions today
expect {10.49 10.13} 10.31
expect {21.29 31.73} 10.31
expect {3.0 5.0} 4.0

# Channels on both sides of the wrap
expect {10.7 0.1} 0.0
expect {0.1 10.7} 0.0
expect {10.5 0.3} 0.0
expect {21.4 11.0} 0.0
expect {10.0 11.2} 10.6

# Without a wrap the mean must equal the plain mean of the two phases bit for bit, so that the
# grid and every layout after it stay as they were
expr {srand(7)}
set differ 0
for {set trial 0} {$trial < 2000} {incr trial} {
  set west [expr {10 + rand() * 500}]
  set east [expr {$west + (rand() - 0.5) * $pitch * 0.9}]
  if {abs(fmod($west, $pitch) - fmod($east, $pitch)) > $pitch / 2} continue
  set plain [expr {0.0 + fmod($west, $pitch) / 2 + fmod($east, $pitch) / 2}]
  if {[mean_phase [list $west $east] $pitch] != $plain} { incr differ }
}
puts "strap phase: $differ means without a wrap differ from the plain mean"
if {$differ} { incr failed }

if {$failed} {
  puts "FAIL strap phase: $failed checks failed"
  exit 1
}
puts "PASS strap phase: every mean as expected"
