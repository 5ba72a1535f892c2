# Page decoder views for the top

source flow/common/platform.tcl
set corner $::env(CORNER)
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "5_2_place"}]
set views $build/[expr {[info exists ::env(VIEWS)] ? $::env(VIEWS) : "views"}]
read_platform $corner
read_stage $stage

# Time a routed stage on its built tree and extracted wires, a placed one on estimates
set routed 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {$routed} {
  set ::clock_tree_built 1
}
read_constraints constraints/page_decoder.func.views.sdc
if {$routed} {
  set_propagated_clock [all_clocks]
  extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
} else {
  estimate_parasitics -placement
}

# Write this corner's timing model, and the abstract, which is the same at every corner
file mkdir $views
write_timing_model -library_name page_decoder_$corner $views/page_decoder_$corner.lib
write_abstract_lef -bloat_occupied_layers $views/page_decoder.lef
puts "views: $corner written from $stage"
