# Worst setup and hold slack of the whole block and of its port paths, one
# line a figure, for the comparison of the hand-off constraints.
proc worst_slack {side args} {
  set paths [find_timing_paths -path_delay $side -group_path_count 1 -sort_by_slack {*}$args]
  if {![llength $paths]} {
    return none
  }
  return [format %.6f [get_property [lindex $paths 0] slack]]
}

proc write_slack_figures {file} {
  set out [open $file w]
  puts $out "setup [format %.6f [sta::time_sta_ui [sta::worst_slack_cmd max]]]"
  puts $out "hold [format %.6f [sta::time_sta_ui [sta::worst_slack_cmd min]]]"
  puts $out "setup_from_inputs [worst_slack max -from [all_inputs]]"
  puts $out "hold_from_inputs [worst_slack min -from [all_inputs]]"
  puts $out "setup_to_outputs [worst_slack max -to [all_outputs]]"
  puts $out "hold_to_outputs [worst_slack min -to [all_outputs]]"
  close $out
}
