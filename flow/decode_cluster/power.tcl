# Cluster top power grid

source flow/common/platform.tcl
source flow/decode_cluster/strap_phase.tcl
set_thread_count $threads
read_platform
read_lef $::env(PARTITION_LEF)
read_liberty $::env(PARTITION_LIB)

# The narrow revision has no scan stage, because its flops come stitched from the base revision
read_stage [expr {$revision eq "narrow" ? "2_floorplan" : "3_scan"}]

set block [ord::get_db_block]

# Connect the supplies of the cells and of the partitions
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Build rails in the rows, M7 straps over the whole die and the M8 and M9 mesh
# Every via up to M7 takes a cut pitch of 0.078 um, or the V6 cuts break their
# spacing rule, and M8 to M9 takes 0.114 um for the same reason.
#
# The M7 straps come in VSS and VDD pairs, each pair astride the middle of the channels between the
# partition columns. With the straps spread evenly, a channel's east end stood 9.6 um from the
# nearest VDD via stack, where a clock buffer dropped 1.82% on VDD (run T10, the narrow revision);
# centred, no cell in a channel stands more than 7 um from either supply. A further pair of straps
# down each channel was tried and congested the channel crossing at the dispatcher's corner.
set dbu [$block getDbUnitsPerMicron]
set partitions [lsearch -all -inline -exact -index 1 [lmap inst [$block getInsts] { list $inst [[$inst getMaster] getName] }] $partition_master]
set partition_width [expr {double([[[lindex $partitions 0 0] getMaster] getWidth]) / $dbu}]
set columns [lsort -unique -real [lmap entry $partitions { expr {double([lindex [[lindex $entry 0] getLocation] 0]) / $dbu} }]]
if {[llength $columns] != 3} {
  error "power: [llength $columns] partition columns, three expected"
}
set core_x [expr {double([[$block getCoreArea] xMin]) / $dbu}]
set middles [lmap west [lrange $columns 0 1] east [lrange $columns 1 2] { expr {($west + $partition_width + $east) / 2 - $core_x} }]
set channel_phase [mean_phase $middles $strap_pitch_m7]
set core_offset [expr {fmod($channel_phase - $core_pair_gap / 2 + $strap_pitch_m7, $strap_pitch_m7)}]
puts [format "power: core M7 pairs from %.3f um, channel middles at %.3f um in the pitch" $core_offset $channel_phase]

define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M7 -width $strap_width_m7 -pitch $strap_pitch_m7 -offset $core_offset \
  -spacing [expr {$core_pair_gap - $strap_width_m7}]
add_pdn_stripe -grid core -layer M8 -width $strap_width_upper -pitch $strap_pitch_upper -offset 2.0
add_pdn_stripe -grid core -layer M9 -width $strap_width_upper -pitch $strap_pitch_upper -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Drop the M7 straps onto the partitions' M6 straps
define_pdn_grid -name partition -voltage_domains CORE -macro -cells $partition_master -grid_over_boundary
# Each partition's M7 straps come in pairs, VSS to the west and VDD to the east, one pair astride the
# partition's middle. The drop analysis of sign-off feeds each partition's whole current into each
# of its M6 pin straps at the partition's middle, and from there the nearest VDD strap stood 3.7 um
# away, which read 1.67% (run T10).
# The pairs stop short of the partition's edges, because one more, beyond the ends of its M6
# straps, stood over the channel and fed nothing.
set pair_offset [expr {fmod($partition_width / 2 - $strap_pair_gap / 2, $strap_pitch_m7)}]
set pairs [expr {int(floor(($partition_width - 2 * $pair_offset - $strap_pair_gap) / $strap_pitch_m7 + 1e-6)) + 1}]
add_pdn_stripe -grid partition -layer M7 -width $strap_width_m7 -pitch $strap_pitch_m7 -offset $pair_offset \
  -spacing [expr {$strap_pair_gap - $strap_width_m7}] -number_of_straps $pairs
add_pdn_connect -grid partition -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid partition -layers {M7 M8}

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
