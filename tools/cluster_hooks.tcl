# Cluster top layout hooks

# Close the ends within reach while ends held by their constraints stay missed
proc place_tool_settings {} {
  set_opt_config -close_reachable 1
}

# Tell by register whether logic, wire or skew holds each failing path
proc place_tool_reports {folder} {
  report_failing_paths > $folder/place_failing.rpt
}

proc stage_tool_reports {path} {
  report_failing_paths -file $path
}

# Repair options that keep the logic: no pin swaps, gate copies, rebuilt cones or copied registers
proc repair_tool_options {} {
  return {-skip_pin_swap -skip_gate_cloning -skip_remap -copy_registers off}
}

# Repair options on the routed database: besides keeping the logic, move no placed cell and leave
# the die's placement as it stands, so that only new and resized cells need new wires
proc eco_tool_options {} {
  return [concat [repair_tool_options] {-skip_cell_moves -skip_placing_again}]
}
