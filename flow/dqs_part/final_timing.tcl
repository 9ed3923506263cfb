# PARASITICS AT EACH CORNER
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}

# TIMING AT BOTH CORNERS
set lines {}
foreach corner {slow fast} {
  set scene [sta::find_scene $corner]
  foreach {side name} {max setup min hold} {
    lappend lines [format "%s %s: worst %.1f ps, total %.1f ps" $corner $name \
      [sta::time_sta_ui [sta::worst_slack_scene $scene $side]] \
      [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $side]]]
  }
}
set report [open $::env(REPORTS_DIR)/6_final_corners.rpt w]
puts $report [join $lines \n]
close $report
puts [join $lines \n]
