# Page decoder partition layout hooks

# Tell by register whether logic, wire or skew holds each failing path
proc place_tool_reports {folder} {
  report_failing_paths > $folder/place_failing.rpt
}

proc stage_tool_reports {path} {
  report_failing_paths -file $path
}
