# Layout picture
# Environment: DEF (the layout), PICTURE (the PNG to write), LEFS (extra LEF files), RESOLUTION (um per pixel)

set platform $::env(FLOW_HOME)/platforms/asap7

# Read the technology, the cells and the macros
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach lef [lsort [glob $platform/lef/asap7sc7p5t_28_*_1x_220121a.lef]] {
  read_lef $lef
}
read_lef $platform/lef/fakeram_256x64.lef
read_lef $platform/lef/fakeram_256x128.lef
if {[info exists ::env(LEFS)]} {
  foreach lef $::env(LEFS) {
    read_lef $lef
  }
}
read_def $::env(DEF)

# Show cells, macros and pins, without the supply straps and rails
set options {}
foreach layer {M1 M7 M8 M9 V7 V8} {
  lappend options -display_option [list "Layers/$layer" false]
}
lappend options -display_option [list "Misc/Instances/Names" false]

# Write the picture
set resolution 0.25
if {[info exists ::env(RESOLUTION)]} {
  set resolution $::env(RESOLUTION)
}
save_image -resolution $resolution {*}$options $::env(PICTURE)
puts "picture: $::env(PICTURE) from $::env(DEF)"
