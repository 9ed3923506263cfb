# MACRO CLOCK PINS ON THE REGISTER TREE
# Each macro clock pin joins the leaf net of the nearest flop that shared its clock net, so
# that it is clocked with the flops around it. A net without flops gets the pin back.
set block [ord::get_db_block]
foreach entry $::part_macro_clocks {
  lassign $entry inst_name pin_name net_name flops
  set iterm [[$block findInst $inst_name] findITerm $pin_name]
  lassign [$iterm getAvgXY] found pin_x pin_y
  set best_net [$block findNet $net_name]
  set best_distance -1
  foreach flop $flops {
    lassign $flop flop_name flop_pin
    set flop_inst [$block findInst $flop_name]
    set flop_net [[$flop_inst findITerm $flop_pin] getNet]
    lassign [$flop_inst getLocation] flop_x flop_y
    set distance [expr { abs($flop_x - $pin_x) + abs($flop_y - $pin_y) }]
    if { $flop_net ne "NULL" && ($best_distance < 0 || $distance < $best_distance) } {
      set best_net $flop_net
      set best_distance $distance
    }
  }
  $iterm connect $best_net
  puts [format "Clock tree: %s/%s on %s, %.1f um from its flop" $inst_name $pin_name \
    [$best_net getName] [expr { max($best_distance, 0) / double([$block getDbUnitsPerMicron]) }]]
}

# PORT BUDGETS AFTER THE TREE
# at_mean_arrival takes a reference pin only once the tree is built, so the SDC is read again
# before timing repair, which the tree step itself skips.
set ::clock_tree_built 1
read_sdc $::env(PART_FUNC_SDC)
estimate_parasitics -placement

# TIMING REPAIR
repair_timing_helper
detailed_placement
check_placement -verbose

# TIMING AT BOTH CORNERS
estimate_parasitics -placement
set lines {}
foreach corner {slow fast} {
  set scene [sta::find_scene $corner]
  foreach {side name} {max setup min hold} {
    lappend lines [format "%s %s: worst %.1f ps, total %.1f ps" $corner $name \
      [sta::time_sta_ui [sta::worst_slack_scene $scene $side]] \
      [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $side]]]
  }
}
set report [open $::env(REPORTS_DIR)/4_cts_corners.rpt w]
puts $report [join $lines \n]
close $report
puts [join $lines \n]
report_clock_skew
