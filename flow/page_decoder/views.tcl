# Page decoder views for the top

source flow/common/platform.tcl
set corner $::env(CORNER)
read_platform $corner
read_stage 5_2_place
read_constraints constraints/page_decoder.func.views.sdc
estimate_parasitics -placement

# Write this corner's timing model, and the abstract, which is the same at every corner
write_timing_model -library_name page_decoder_$corner $build/views/page_decoder_$corner.lib
write_abstract_lef -bloat_occupied_layers $build/views/page_decoder.lef
puts "views: $corner written"
