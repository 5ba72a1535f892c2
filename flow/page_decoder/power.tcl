# Page decoder power grid

source flow/common/platform.tcl
read_platform
read_stage 3_scan

set block [ord::get_db_block]

# Connect the supplies, macros' array supplies included
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDDPE$}
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDDCE$}
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSSE$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Build rails and followpins, with the M5 and M6 straps as the block's pins
# M5 repeats every 4.32 um, because at 5.4 um the drop beside the banks reached the 0.4% limit
define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layers
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 4.32 -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Reach the SRAMs' M4 supply pins from M5 straps over them
# The straps start 1 um in and repeat every 5 um, because a strap on a macro edge leaves no room for its via
define_pdn_grid -name sram -voltage_domains CORE -macro -cells [list $bank_master $buffer_master] -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 5.0 -offset 1.0
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

pdngen

# Stop on any supply pin left open
set open {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
    if {[$iterm getNet] eq "NULL"} { lappend open [$inst getName]/[[$iterm getMTerm] getName] }
  }
}
if {[llength $open]} {
  error "[llength $open] supply pins unconnected, first [lrange $open 0 4]"
}
puts "power: every supply pin connected"
foreach net {VDD VSS} {
  check_power_grid -net $net
}
puts "power: grid connected"

write_stage 4_power
