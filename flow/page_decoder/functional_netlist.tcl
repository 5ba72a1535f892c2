# Page decoder netlist without scan outputs

source flow/common/platform.tcl
read_platform
read_stage $::env(STAGE)

# Drop the scan outputs, which the RTL ties low and the chains now drive
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
  if {![string match "scan_out*" [$bterm getName]]} continue
  $bterm disconnect
  odb::dbBTerm_destroy $bterm
}
write_verilog $build/$::env(STAGE)_functional.v
