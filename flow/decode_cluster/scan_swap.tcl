# Cluster top scan flop swap

source flow/common/platform.tcl
set_thread_count $threads
read_platform
read_lef $::env(PARTITION_LEF)
read_liberty $::env(PARTITION_LIB)
read_stage 2_floorplan

set block [ord::get_db_block]
set db [ord::get_db]

set scan_en_net [[$block findBTerm scan_en] getNet]
if {$scan_en_net eq "NULL"} {
  error "scan_en drives nothing"
}

# Swap every flop for its scan twin of the same Vt, keeping name, group and nets
# The twin has two more pins, so a new instance replaces the old one. The
# reset synchronizers' flops have no twin and stay off the chains.
set swapped 0
set kept {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![regexp {^(\w+)_ASAP7_75t_(R|L|SL)$} [$master getName] -> kind vt]} continue
  if {![dict exists $scan_flop_twins $kind]} {
    if {[string match DFF* $kind]} { lappend kept [$inst getName] }
    continue
  }
  set twin [$db findMaster [dict get $scan_flop_twins $kind]_ASAP7_75t_$vt]
  set name [$inst getName]
  set group [$inst getGroup]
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
  if {$group ne "NULL"} { $group addInst $inst }
  incr swapped
}
puts "scan swap: $swapped flops swapped"

# Stop on any flop left without a twin but the reset synchronizer stages
set unexpected [lsearch -all -inline -not -regexp $kept {^u_(core|apb)_reset_sync\.}]
if {[llength $unexpected]} {
  error "flops without a scan twin: [lrange $unexpected 0 9]"
}
puts "scan swap: [llength $kept] reset synchronizer flops left off the chains"

write_stage 3_scan
