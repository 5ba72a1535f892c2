# Cluster top layout picture

set platform $::env(FLOW_HOME)/platforms/asap7
set build $::env(BUILD)
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "5_2_place"}]

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $::env(PARTITION_LEF)
read_def $build/$stage.def

# Show cells, partitions and pins without the supply grid
save_image -resolution 0.25 -display_option {Nets/Power false} -display_option {Nets/Ground false} $build/$stage.png
puts "picture: $build/$stage.png"
