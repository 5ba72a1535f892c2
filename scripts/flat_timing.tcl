# Flat timing and clock balance

set check $::env(FLAT_CHECK)
set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set out $::env(FLAT_OUT)
set label "$mode $corner"
if {$check eq "clocks"} {
  set title "clock balance $corner"
} else {
  set title "flat timing $label"
}
file mkdir $out
fconfigure stdout -buffering line
set_thread_count $::env(FLAT_THREADS)

proc progress {text} {
  global title
  puts "$title: $text"
}

proc require_file {path} {
  if {![file isfile $path]} {
    error "missing file $path"
  }
  if {[file size $path] == 0} {
    error "empty file $path"
  }
}

# Read one figure from a report, or stop
proc parse_figure {text pattern what} {
  if {![regexp -line -- $pattern $text -> value]} {
    error "could not read $what from: [string range [string trim $text] 0 200]"
  }
  if {![string is double -strict $value]} {
    error "could not read $what: '$value' is no number"
  }
  return $value
}

proc format_ps {value} {
  format %+.2f $value
}

# Liberty
proc read_corner_liberty {corner} {
  set libs $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
  foreach vt {RVT LVT SLVT} {
    foreach group {INVBUF SIMPLE AO OA} {
      set found [lsort [glob -nocomplain $libs/asap7sc7p5t_${group}_${vt}_${corner}_nldm_2*.lib.gz]]
      if {![llength $found]} {
        error "missing Liberty of $group $vt at $corner in $libs"
      }
      read_liberty [lindex $found 0]
    }

    # Take the sequential cells from their run-time copy, whose clock gates pass the clock with scan_en held
    set sequential $::env(FLAT_LIBERTY)/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
    require_file $sequential
    read_liberty $sequential
  }

  # Read the SRAMs, whose one typical view serves every corner
  foreach sram {fakeram_256x64 fakeram_256x128} {
    require_file $libs/$sram.lib
    read_liberty $libs/$sram.lib
  }
}

# Parasitics of the top and of every partition copy
proc read_parasitics {} {
  global top_spef partition_spef copies
  read_spef $top_spef
  foreach copy $copies {
    read_spef -path $copy $partition_spef
  }
}

# Every loaded net must carry parasitics, and a driver with no load is left aside
proc check_annotation {} {
  global out
  with_output_to_variable text { report_parasitic_annotation -report_unannotated }
  set bare [parse_figure $text {^Found ([0-9]+) unannotated drivers} "the unannotated driver count"]
  set partial [parse_figure $text {^Found ([0-9]+) partially unannotated drivers} "the partly annotated driver count"]

  # List the unannotated drivers that reach a load
  set listed 0
  set loaded {}
  set ties 0
  foreach line [split $text \n] {
    if {[regexp {^Found [0-9]+ unannotated} $line]} {
      set listed 1
      continue
    }
    if {[regexp {^Found} $line]} {
      set listed 0
      continue
    }
    set name [string trim $line]
    if {!$listed || $name eq ""} continue
    set pin [get_pins -quiet $name]
    if {![llength $pin]} {
      set pin [get_ports -quiet $name]
    }
    if {![llength $pin]} {
      error "could not find the unannotated driver $name"
    }
    set net [get_nets -quiet -of_objects $pin]
    if {![llength $net]} continue

    # Leave tie cells aside, whose nets are constant and need no parasitics
    if {![get_property $pin is_port]} {
      set view [get_property [get_property $pin instance] liberty_cell]
      set inputs [lsearch -all -exact [lmap lib_pin [get_lib_pins -of_objects $view] { get_property $lib_pin direction }] input]
      if {![llength $inputs]} {
        incr ties
        continue
      }
    }

    # Count the net's pins and ports other than the driver
    set others [expr {[llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] - 1}]
    if {$others > 0} {
      lappend loaded $name
    }
  }

  set file [open $out/unannotated.txt w]
  puts $file [join $loaded \n]
  close $file
  progress "$bare drivers without parasitics, $ties of them tie cells and [llength $loaded] others loaded; $partial partly annotated"
  if {[llength $loaded] || $partial > 0} {
    error "[llength $loaded] loaded drivers without parasitics and $partial partly annotated, for example [lrange $loaded 0 4]"
  }
}

# Region of a pin, which is a partition copy or the top
proc region {name} {
  global copies
  foreach copy $copies {
    if {[string match $copy/* $name]} {
      return $copy
    }
  }
  return top
}

# Inputs, as the sign-off command writes each level
set top_netlist $::env(FLAT_TOP_OUT)/layout/final.v
set top_spef $::env(FLAT_TOP_OUT)/parasitics/$corner.spef
set partition_netlist $::env(FLAT_PARTITION_OUT)/layout/final.v
set partition_spef $::env(FLAT_PARTITION_OUT)/parasitics/$corner.spef
set partition $::env(FLAT_PARTITION)
set sdc $::env(FLAT_SDC_$mode)

if {[catch {
  foreach path [list $top_netlist $top_spef $partition_netlist $partition_spef $sdc] {
    require_file $path
  }

  # Load one corner and link the hierarchy
  progress "reading $corner Liberty"
  read_corner_liberty $corner
  # Check the time unit, because every figure and bar here is in ps
  with_output_to_variable units { report_units }
  if {![regexp -line {^\s*time 1ps\s*$} $units]} {
    error "the Liberty time unit is not 1 ps: [string trim $units]"
  }

  progress "reading $top_netlist and $partition_netlist"
  read_verilog $top_netlist
  read_verilog $partition_netlist
  link_design $::env(FLAT_TOP)

  # Find the partition copies, each of which gets the partition's parasitics
  set copies [lmap cell [get_cells * -filter "ref_name == $partition"] { get_full_name $cell }]
  if {[llength $copies] != $::env(FLAT_COPIES)} {
    error "the top holds [llength $copies] copies of $partition, not $::env(FLAT_COPIES)"
  }
  progress "[llength $copies] copies of $partition linked"

  progress "reading parasitics of the top and [llength $copies] copies"
  read_parasitics

  # Constraints with the tree built
  progress "reading $sdc"
  set ::clock_tree_built 1
  source $sdc

  # Set the derates, clocks and checks as sign-off does, whatever the SDC holds
  set_timing_derate -early 0.95 -cell_delay
  set_timing_derate -late 1.05 -cell_delay
  set_timing_derate -early 0.95 -net_delay
  set_timing_derate -late 1.05 -net_delay
  foreach clock [all_clocks] {
    if {![get_property $clock is_virtual]} {
      set_propagated_clock $clock
    }
  }
  set_operating_conditions -analysis_type on_chip_variation
  set ::sta_recovery_removal_checks_enabled 1
  set ::sta_gated_clock_checks_enabled 1

  # Read the parasitics again, because the SDC's loads reach nets already timed for the port budgets
  read_parasitics
  check_annotation
} message]} {
  puts "FAIL $title: $message"
  exit 1
}

# Setup and hold of every path
proc time_paths {} {
  global out failures
  set figures {}
  foreach {side name} {max setup min hold} {
    with_output_to_variable text { report_worst_slack -$side -digits 2 }
    set worst [parse_figure $text "^worst slack $side (\\S+)" "the worst $name slack"]
    with_output_to_variable text { report_tns -$side -digits 2 }
    set total [parse_figure $text "^tns $side (\\S+)" "the $name TNS"]
    dict set figures $name [list $worst $total]

    # Write the worst paths of each group, and check the report against the figure
    set report $out/$name.rpt
    report_checks -path_delay $side -group_path_count 10 -endpoint_path_count 1 -format full_clock_expanded \
      -fields {slew cap fanout} -digits 2 > $report
    require_file $report
    set file [open $report]
    set slacks [regexp -all -inline -line {^\s*(-?[0-9.]+)\s+slack \((?:MET|VIOLATED)\)} [read $file]]
    close $file
    if {![llength $slacks]} {
      error "no slack in $report"
    }
    set reported [tcl::mathfunc::min {*}[lmap {line value} $slacks { set value }]]
    if {abs($reported - $worst) > 0.02} {
      error "$report gives $reported ps against a worst $name slack of $worst ps"
    }
    progress "$name worst [format_ps $worst] ps, TNS [format %.2f $total] ps"
    if {$worst < 0} {
      lappend failures "$name [format_ps $worst] ps (TNS [format %.2f $total] ps)"
    }
  }
  return $figures
}

# Worst slack of the paths that end in each region
proc time_regions {} {
  global copies out
  set ends [dict create ports [all_outputs]]
  foreach pin [all_registers -data_pins] {
    dict lappend ends [region [get_full_name $pin]] $pin
  }
  set file [open $out/regions.txt w]
  puts $file [format "%-12s %8s %12s %12s" region ends "setup (ps)" "hold (ps)"]
  foreach name [concat ports top $copies] {
    if {![dict exists $ends $name]} {
      error "no register ends in $name"
    }
    set row [list $name [llength [dict get $ends $name]]]
    foreach side {max min} {
      with_output_to_variable text { report_checks -path_delay $side -to [dict get $ends $name] -format slack_only -digits 2 }

      # Take the worst of the path groups, which come one a line
      set slacks [regexp -all -inline -line {^\S.*\s(-?[0-9]+\.[0-9]+)\s*$} $text]
      if {![llength $slacks]} {
        error "could not read the $side slack of the ends in $name from: [string trim $text]"
      }
      lappend row [tcl::mathfunc::min {*}[lmap {line value} $slacks { set value }]]
    }
    puts $file [format "%-12s %8d %12.2f %12.2f" {*}$row]
  }
  close $file
  progress "region slacks written to $out/regions.txt"
}

# Clock arrival at each register clock pin, midway between early and late as the port budgets take it
proc clock_arrivals {clock_name} {
  set clock [get_clocks $clock_name]
  set waveform [$clock waveform]
  set arrivals {}
  foreach {edge mark at} [list rise {\^} [lindex $waveform 0] fall v [lindex $waveform 1]] {
    foreach pin [all_registers -${edge}_clock $clock_name -edge_triggered -clock_pins] {
      with_output_to_variable text { report_arrival -digits 3 $pin }
      set pattern "\\($clock_name $mark\\) r (\\S+):(\\S+) f (\\S+):(\\S+)"
      if {![regexp -- $pattern $text -> rise_early rise_late fall_early fall_late]} {
        error "could not read the $clock_name arrival at [get_full_name $pin] from: [string trim $text]"
      }
      if {[string is double -strict $rise_early] && [string is double -strict $rise_late]} {
        set time [expr {($rise_early + $rise_late) / 2 - $at}]
      } elseif {[string is double -strict $fall_early] && [string is double -strict $fall_late]} {
        set time [expr {($fall_early + $fall_late) / 2 - $at}]
      } else {
        error "$clock_name does not reach [get_full_name $pin]"
      }
      dict set arrivals [get_full_name $pin] [list $time [get_property $pin slew_max]]
    }
  }
  return $arrivals
}

proc statistics {values} {
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  list [llength $values] $low $high $mean [expr {$high - $low}]
}

# Insertion delay and skew of the clock over the top's registers and every copy's
proc balance_clock {} {
  global copies out corner failures
  set clock_name $::env(FLAT_CLOCK)
  if {![llength [get_clocks -quiet $clock_name]]} {
    error "no clock $clock_name"
  }
  set clock [get_clocks $clock_name]
  if {![get_property $clock is_propagated]} {
    error "$clock_name is ideal"
  }
  set period [get_property $clock period]

  # Take the offset bar of the sign-off command's clocks check, from its help on timing (item clocks).
  # On ASAP7 every register on a port path must lie within 5% of the period or 30 ps of the mean
  # arrival, whichever is larger, at every corner. The bar is applied here to every register of the
  # hierarchy, and FLAT_CLOCK_OFFSET_PS can only tighten it. The same help gives insertion delay and
  # skew as figures without a bar, so they are reported here and not judged.
  set bar [expr {max(0.05 * $period, 30.0)}]
  if {[info exists ::env(FLAT_CLOCK_OFFSET_PS)] && $::env(FLAT_CLOCK_OFFSET_PS) ne ""} {
    set bar [expr {min($bar, $::env(FLAT_CLOCK_OFFSET_PS))}]
  }

  # Take the slew bar of the same check, 60 ps at clock pins on ASAP7, judged at the typical corner
  set slew_bar 60.0

  progress "measuring $clock_name at every register clock pin"
  set arrivals [clock_arrivals $clock_name]

  # Sort the pins into registers and SRAMs, by region
  set registers {}
  set register_times {}
  set srams {}
  set slews {}
  set file [open $out/arrivals.tsv w]
  puts $file "pin\tregion\tkind\tarrival_ps\tslew_ps"
  dict for {name figures} $arrivals {
    lassign $figures time slew
    set cell [get_property [get_pins $name] instance]
    set kind [expr {[get_property [get_property $cell liberty_cell] is_sequential] ? "register" : "sram"}]
    set place [region $name]
    if {$kind eq "register"} {
      dict lappend registers $place $time
      dict lappend registers all $time
      lappend register_times [list $time $name]
    } else {
      dict lappend srams $place $time
    }
    lappend slews [list $slew $name]
    puts $file "$name\t$place\t$kind\t[format %.3f $time]\t[format %.3f $slew]"
  }
  close $file
  if {![dict exists $registers all]} {
    error "$clock_name reaches no register"
  }

  lassign [statistics [dict get $registers all]] count low high mean skew
  set rows [list [format "%-12s %8s %10s %10s %10s %10s %10s" region registers "pin (ps)" "min (ps)" "max (ps)" "mean (ps)" "skew (ps)"]]
  set counts {}
  foreach name [concat top $copies] {
    if {![dict exists $registers $name]} {
      error "$clock_name reaches no register in $name"
    }
    set pin_arrival -
    if {$name ne "top"} {
      with_output_to_variable text { report_arrival -digits 3 $name/$clock_name }
      set rise_early [parse_figure $text "\\($clock_name \\^\\) r (\\S+):" "the early arrival at $name/$clock_name"]
      set rise_late [parse_figure $text "\\($clock_name \\^\\) r \\S+:(\\S+)" "the late arrival at $name/$clock_name"]
      set pin_arrival [format %.1f [expr {($rise_early + $rise_late) / 2}]]
      dict incr counts [llength [dict get $registers $name]]
    }
    lassign [statistics [dict get $registers $name]] n region_low region_high region_mean region_skew
    lappend rows [format "%-12s %8d %10s %10.1f %10.1f %10.1f %10.1f" $name $n $pin_arrival $region_low $region_high $region_mean $region_skew]
  }
  lappend rows [format "%-12s %8d %10s %10.1f %10.1f %10.1f %10.1f" all $count - $low $high $mean $skew]

  # Every copy is the same partition, so each must reach the same register count
  if {[dict size $counts] != 1} {
    lappend failures "the copies reach different register counts: $counts"
  }

  # Farthest register from the mean, and the steepest clock pin
  set offset 0
  set farthest ""
  foreach entry $register_times {
    lassign $entry time name
    if {abs($time - $mean) > $offset} {
      set offset [expr {abs($time - $mean)}]
      set farthest $name
    }
  }
  lassign [lindex [lsort -real -decreasing -index 0 $slews] 0] slew steepest

  set file [open $out/clock_balance.txt w]
  puts $file [join $rows \n]
  foreach name [dict keys $srams] {
    lassign [statistics [dict get $srams $name]] n sram_low sram_high
    puts $file [format "SRAM clock pins in %s: %d, %.1f to %.1f ps" $name $n $sram_low $sram_high]
  }
  puts $file [format "farthest register from the mean: %s, %.1f ps off (bar %.1f ps)" $farthest $offset $bar]
  puts $file [format "steepest clock pin: %s, %.1f ps" $steepest $slew]
  close $file
  foreach row $rows {
    puts "$::title: $row"
  }
  progress [format "insertion %.1f to %.1f ps, mean %.1f, skew %.1f ps; farthest %.1f ps off the mean (bar %.1f); slew up to %.1f ps" \
    $low $high $mean $skew $offset $bar $slew]

  if {$offset > $bar} {
    lappend failures [format "%s lies %.1f ps off the mean arrival %.1f ps, over the bar of %.1f ps" $farthest $offset $mean $bar]
  }
  if {$corner eq "TT" && $slew > $slew_bar} {
    lappend failures [format "clock slew %.1f ps at %s, over %.0f ps" $slew $steepest $slew_bar]
  }
  return [list $low $high $mean $skew $offset $bar $slew]
}

# Run the chosen check
set failures {}
if {[catch {
  if {$check eq "timing"} {
    set figures [time_paths]
    time_regions
    lassign [dict get $figures setup] setup setup_total
    lassign [dict get $figures hold] hold hold_total
    set result [format "setup %s ps (TNS %.2f), hold %s ps (TNS %.2f)" [format_ps $setup] $setup_total [format_ps $hold] $hold_total]
  } elseif {$check eq "clocks"} {
    lassign [balance_clock] low high mean skew offset bar slew
    set result [format "insertion %.1f to %.1f ps (mean %.1f), skew %.1f ps, offset %.1f ps (bar %.1f), slew %.1f ps" \
      $low $high $mean $skew $offset $bar $slew]
  } else {
    error "unknown check '$check'"
  }
} message]} {
  puts "FAIL $title: $message"
  exit 1
}

if {[llength $failures]} {
  puts "FAIL $title: [join $failures {; }]"
  exit 1
}
puts "PASS $title: $result"
