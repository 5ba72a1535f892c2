# Page decoder global placement, scan stitching and legalization

source flow/common/platform.tcl
source flow/common/checks.tcl
read_platform
read_stage 4_power
read_constraints constraints/page_decoder.flow.sdc
set_routing_layers -signal [join $signal_layers -] -clock [join $signal_layers -]

set block [ord::get_db_block]
set dbu [$block getDefUnits]

# Keep the strip before the bank pins half empty, because every bank pin escapes through it on M3
# The blockages serve the global placer alone and go before legalization, which would take them as hard
set strips {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $bank_master} continue
  set box [$inst getBBox]
  set right [expr {[$box xMin] - round($macro_halo * $dbu)}]
  set left [expr {$right - round($bank_strip * $dbu)}]
  set strip [odb::dbBlockage_create $block $left [$box yMin] $right [$box yMax]]
  $strip setMaxDensity $bank_strip_density
  lappend strips $strip
}

global_placement -timing_driven -density 0.6
foreach strip $strips {
  odb::dbBlockage_destroy $strip
}

# Order the scan flops along a serpentine of horizontal bands from the north
set band [expr {round(10.0 * $dbu)}]
set top [[$block getDieArea] yMax]
set flops {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] findMTerm SI] eq "NULL"} continue
  lassign [$inst getLocation] x y
  set row [expr {($top - $y) / $band}]
  set key [expr {$row % 2 ? -$x : $x}]
  lappend flops [list $row $key $inst]
}
set flops [lsort -integer -index 1 $flops]
set flops [lsort -integer -index 0 $flops]

# Cut the order into equal chains and stitch each from its scan_in to its scan_out
proc port_net {name} {
  global block
  set bterm [$block findBTerm $name]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

set count [llength $flops]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set first [expr {$chain * $count / $scan_chains}]
  set last [expr {($chain + 1) * $count / $scan_chains - 1}]
  set previous [port_net "scan_in\[$chain\]"]
  for {set i $first} {$i <= $last} {incr i} {
    set inst [lindex $flops $i 2]
    [$inst findITerm SI] connect $previous
    set previous [[$inst findITerm QN] getNet]
  }

  # Move the scan output off its tie onto the last flop's output net
  set port [$block findBTerm "scan_out\[$chain\]"]
  set tied [$port getNet]
  $port disconnect
  $port connect $previous
  if {$tied ne "NULL" && [llength [$tied getITerms]] <= 1 && [llength [$tied getBTerms]] == 0} {
    foreach iterm [$tied getITerms] { odb::dbInst_destroy [$iterm getInst] }
    odb::dbNet_destroy $tied
  }
  puts "scan: chain $chain has [expr {$last - $first + 1}] flops"
}

# Buffer scan_en and the other wide nets into trees
estimate_parasitics -placement
set_max_fanout 32 [current_design]
repair_design
set scan_en_buffers 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] eq [[$block findBTerm scan_en] getNet]} { incr scan_en_buffers }
  }
}
puts "scan: scan_en port drives $scan_en_buffers loads after buffering"

# Legalize, then check placement, macros and constraints once every scan input is connected
detailed_placement
check_placement -verbose
require_legal_macros
require_clean_setup

write_stage 5_1_global
write_verilog $build/5_1_global.v
