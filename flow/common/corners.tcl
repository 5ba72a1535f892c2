# Corners and stage reports

# Read the technology, the cells and the SRAMs with each corner's Liberty
# The SRAMs have one typical view, which serves every corner
proc read_platform_corners {corners} {
  global platform

  # Read the technology, the three Vt flavours and the SRAMs
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach flavour {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
  }
  read_lef $platform/lef/fakeram_256x64.lef
  read_lef $platform/lef/fakeram_256x128.lef

  # Read each corner's Liberty, SRAMs last
  define_corners {*}$corners
  set libs $platform/lib/NLDM
  foreach corner $corners {
    foreach vt {RVT LVT SLVT} {
      foreach group {INVBUF SIMPLE AO OA} {
        read_liberty -corner $corner [lindex [lsort [glob $libs/asap7sc7p5t_${group}_${vt}_${corner}_nldm_2*.lib.gz]] 0]
      }
      read_liberty -corner $corner $libs/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
    }
    read_liberty -corner $corner $libs/fakeram_256x64.lib
    read_liberty -corner $corner $libs/fakeram_256x128.lib
  }
}

# Read the constraints of a stage behind the clock tree
# The port budgets then count from the mean arrival at the registers
proc read_clocked_constraints {sdc} {
  set ::clock_tree_built 1
  read_constraints $sdc
  set_propagated_clock [all_clocks]
  estimate_clock_wires
}

# Price clock wires on M5, where the tree is routed, and not at the platform's average
proc estimate_clock_wires {} {
  set_wire_rc -clock -layer M5
}

# Worst slack of one corner and side over every path group, in ps; a path-free corner gives "none"
# The report lists one slack a group, the path delay group first, so the least of them is taken.
proc corner_slack {corner side} {
  with_output_to_variable text { report_checks -path_delay $side -scenes $corner -format slack_only -digits 2 }
  set worst none
  foreach {line slack} [regexp -all -line -inline {(-?[0-9]+\.[0-9]+)\s*$} $text] {
    if {$worst eq "none" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# Write the paths and slacks of every corner, and one summary line each
proc report_stage_timing {stage corners} {
  global build
  set summary [open $build/reports/${stage}_timing.txt w]
  foreach corner $corners {
    report_checks -path_delay max -scenes $corner -group_path_count 5 -format full_clock_expanded > $build/reports/${stage}_${corner}_setup.rpt
    report_checks -path_delay min -scenes $corner -group_path_count 5 -format full_clock_expanded > $build/reports/${stage}_${corner}_hold.rpt
    set line [format "timing: %s %s setup %s hold %s ps" $stage $corner [corner_slack $corner max] [corner_slack $corner min]]
    puts $line
    puts $summary $line
  }
  with_output_to_variable area { report_design_area }
  lassign [count_cells] cells others
  set line "cells: $stage $cells standard cells, $others taps, fillers and macros, [string trim $area]"
  puts $line
  puts $summary $line
  close $summary
}

# Count standard cells apart from taps, end caps, fillers and macros
proc count_cells {} {
  set cells 0
  set others 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match *SPACER* [$master getType]] || [string match *WELLTAP* [$master getType]] || [string match ENDCAP* [$master getType]]} {
      incr others
    } else {
      incr cells
    }
  }
  list $cells $others
}

# Count the markers of a router or congestion report; a missing report counts none
proc count_markers {report} {
  if {![file exists $report]} { return 0 }
  set file [open $report]
  set count [llength [regexp -all -inline -line {^violation type} [read $file]]]
  close $file
  return $count
}
