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
