# Platform and design loading

set platform $::env(FLOW_HOME)/platforms/asap7
set build $::env(BUILD)
set settings_file [expr {[info exists ::env(SETTINGS)] ? $::env(SETTINGS) : "flow/page_decoder/settings.tcl"}]
source $settings_file

proc read_platform {{corner SS}} {
  global platform

  # Read the technology, the three Vt flavours and the SRAMs
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach flavour {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
  }
  read_lef $platform/lef/fakeram_256x64.lef
  read_lef $platform/lef/fakeram_256x128.lef

  # Read one corner's Liberty, SRAMs last
  set libs $platform/lib/NLDM
  foreach vt {RVT LVT SLVT} {
    foreach group {INVBUF SIMPLE AO OA} {
      read_liberty [lindex [lsort [glob $libs/asap7sc7p5t_${group}_${vt}_${corner}_nldm_2*.lib.gz]] 0]
    }
    read_liberty $libs/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
  }
  read_liberty $libs/fakeram_256x64.lib
  read_liberty $libs/fakeram_256x128.lib
}

proc read_stage {stage} {
  global build
  read_db $build/$stage.odb
}

proc read_constraints {sdc} {
  global platform
  read_sdc $sdc
  source $platform/setRC.tcl

  # Bar the platform's weak cells, and scan flops and clock gates, which only the flow places
  set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG*}
}

proc write_stage {stage} {
  global build
  write_db $build/$stage.odb
  write_def $build/$stage.def
  puts "stage $stage written"
}

# Stop on an unconstrained endpoint or any other timing setup fault
proc require_clean_setup {} {
  with_output_to_variable faults { check_setup -verbose }
  if {[string trim $faults] ne ""} {
    puts $faults
    error "timing setup is not clean"
  }
  puts "check_setup: clean"
}
