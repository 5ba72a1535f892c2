# Cluster top views for integration

source flow/common/platform.tcl
source flow/decode_cluster/common.tcl
set_thread_count $threads
set corner $::env(CORNER)
set views $::env(VIEWS)

# Load one corner alone, because a second one would leak into this corner's model
define_corners $corner
read_platform $corner
read_block_views $::env(PARTITION_LEF) $::env(PARTITION_VIEWS) $partition_master [list $corner]
read_stage final/decode_cluster

# Time the built tree
set ::clock_tree_built 1
read_constraints constraints/decode_cluster.func.views.sdc
set_propagated_clock [all_clocks]

# Extract, write the wires and time on that same file
# The extraction hands the timer nothing of its own, so the written file is read back.
file mkdir $views
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $views/decode_cluster_$corner.spef
read_spef $views/decode_cluster_$corner.spef

# Write this corner's timing model
# Take the derates off first, because the integrator derates the model's arcs with its own factors.
# The model writer counts them into the setup and hold tables but not into the output arcs.
unset_timing_derate
write_timing_model -library_name decode_cluster_$corner $views/decode_cluster_$corner.lib

# Write the abstract and the netlist once, because neither depends on the corner
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $views/decode_cluster.lef
  write_verilog $views/decode_cluster.v
}
puts "views: $corner written from final/decode_cluster"
