# Page decoder scan flop swap

source flow/common/platform.tcl
read_platform
read_stage 2_floorplan

set block [ord::get_db_block]
set db [ord::get_db]

# Swap every flop for its scan twin of the same Vt, keeping name, place and nets
# A new instance is made because the twin has two more pins than the flop
set scan_en [$block findBTerm scan_en]
set scan_en_net [$scan_en getNet]
if {$scan_en_net eq "NULL"} {
  set scan_en_net [odb::dbNet_create $block scan_en]
  $scan_en connect $scan_en_net
}
set swapped 0
set left {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![regexp {^(\w+)_ASAP7_75t_(R|L|SL)$} [$master getName] -> kind vt]} continue
  if {![dict exists $scan_flop_twins $kind]} {
    if {[string match DFF* $kind]} { lappend left [$inst getName] }
    continue
  }
  set twin [$db findMaster [dict get $scan_flop_twins $kind]_ASAP7_75t_$vt]
  set name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $block $twin $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} { [$inst findITerm $pin] connect $net }
  }
  [$inst findITerm SE] connect $scan_en_net
  incr swapped
}
puts "scan swap: $swapped flops swapped"
if {[llength $left]} {
  error "flops without a scan twin: [lrange $left 0 9]"
}

write_stage 3_scan
