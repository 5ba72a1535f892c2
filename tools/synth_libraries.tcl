# Synthesis libraries and rules shared by both levels

set platform $::env(FLOW_HOME)/platforms/asap7
set libs $platform/lib/NLDM
set_thread_count 8

# Read the slow corner, regular Vt first because the first library sets the units
foreach vt {RVT LVT SLVT} {
  foreach group {INVBUF SIMPLE AO OA} {
    read_liberty [lindex [lsort [glob $libs/asap7sc7p5t_${group}_${vt}_SS_nldm_2*.lib.gz]] 0]
  }
  read_liberty $libs/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}

# Read the SRAM macros after the cells
read_liberty $libs/fakeram_256x64.lib
read_liberty $libs/fakeram_256x128.lib

# Bar weak cells as the platform does, and flops without a scan twin
# The set-and-clear flop stays free for the reset synchronizers, which are on no chain
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* SDF* DHL* DLL* ICGx*DC*}

# Keep registers by name, duplicated offset registers and those equal from reset included
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers
