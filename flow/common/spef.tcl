# Routed block parasitics

source flow/common/platform.tcl
set corner $::env(CORNER)
set stage $::env(STAGE)
set spef $::env(SPEF)
read_platform $corner
read_stage $stage

# Extract the routed wires
extract_parasitics -ext_model_file $platform/rcx_patterns.rules

# Write this corner's file
file mkdir [file dirname $spef]
write_spef $spef
puts "spef: $corner written from $stage"
