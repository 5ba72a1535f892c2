# Cluster top filler cells

source flow/common/platform.tcl
set_thread_count $threads
read_platform
read_lef $::env(PARTITION_LEF)
read_stage 7_4_eco

# Fill the row gaps with fillers that carry no metal but the rails
# Decap cells are left out, because their M1 can break spacing to routed wires
filler_placement $filler_masters
global_connect
check_placement -verbose

# Count the fillers
set block [ord::get_db_block]
set fillers 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $filler_masters} { incr fillers }
}
puts "fill: $fillers fillers placed"

write_stage 8_fill
