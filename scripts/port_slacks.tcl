# Worst port slacks

# Write the worst slack of each port group at each corner, in ps
# A group with no constrained path gets "none", which the comparison fails.
proc write_port_slacks {file corners} {
  set inputs [all_inputs -no_clocks]
  set outputs [all_outputs]
  set groups [list input_setup max -from $inputs input_hold min -from $inputs \
    output_setup max -to $outputs output_hold min -to $outputs]
  set stream [open $file w]
  puts $stream "# corner\tgroup\tslack_ps\tstartpoint\tendpoint"
  set ends_stream [open $file.endpoints w]
  puts $ends_stream "# corner\tgroup\tendpoint\tslack_ps"
  foreach corner $corners {
    foreach {group side key ports} $groups {
      set worst {none - -}
      # Write the worst path of every endpoint, so that a budget that no group's worst path shows still counts
      foreach end [find_timing_paths $key $ports -path_delay $side -scenes $corner -group_path_count 1000000 -endpoint_path_count 1] {
        puts $ends_stream [join [list $corner $group [get_full_name [get_property $end endpoint]] [format %.4f [sta::time_sta_ui [$end slack]]]] \t]
      }
      foreach end [find_timing_paths $key $ports -path_delay $side -scenes $corner -group_path_count 1] {
        set slack [sta::time_sta_ui [$end slack]]
        if {[lindex $worst 0] eq "none" || $slack < [lindex $worst 0]} {
          set worst [list $slack [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
        }
      }
      lassign $worst slack from to
      if {$slack ne "none"} {
        set slack [format %.4f $slack]
      }
      puts $stream [join [list $corner $group $slack $from $to] \t]
      puts "port slacks: $corner $group $slack ps, $from to $to"
    }
  }
  close $stream
  close $ends_stream
}
