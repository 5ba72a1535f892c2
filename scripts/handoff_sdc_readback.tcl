# Read-back of a delivered SDC in the plain timer

source scripts/port_slacks.tcl
set corners $::env(CORNERS)
set platform $::env(PLATFORM)
set libs $platform/lib/NLDM

# Read the cells of each corner, and the partition's model where the level has one
define_corners {*}$corners
foreach corner $corners {
  foreach vt {RVT LVT SLVT} {
    foreach group {INVBUF SIMPLE AO OA} {
      read_liberty -corner $corner [lindex [lsort [glob $libs/asap7sc7p5t_${group}_${vt}_${corner}_nldm_2*.lib.gz]] 0]
    }
    read_liberty -corner $corner $libs/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
  }
  read_liberty -corner $corner $libs/fakeram_256x64.lib
  read_liberty -corner $corner $libs/fakeram_256x128.lib
  if {$::env(BLOCK_LIBERTY) ne ""} {
    read_liberty -corner $corner [format $::env(BLOCK_LIBERTY) $corner]
  }
}
read_verilog $::env(NETLIST)
link_design $::env(CELL)
foreach corner $corners {
  read_spef -corner $corner [format $::env(SPEF) $corner]
}

# Read the delivered constraints alone, between two markers that the comparison reads the log by
if {[info commands at_mean_arrival] ne ""} {
  error "the helper is loaded, so the read-back would not stand alone"
}
puts "readback: constraints start"
read_sdc $::env(SDC)
puts "readback: constraints end"

# Write back what the timer holds, to compare with the delivered file
write_sdc -no_timestamp -digits 6 $::env(ROUNDTRIP)
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1
write_port_slacks $::env(SLACKS) $corners
puts "readback: done"
