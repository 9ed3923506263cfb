# FIGURES
# Clock pin slew is judged at the typical corner, so the session must load it.
proc repair_figures { label } {
  set lines {}
  foreach corner {slow fast} {
    set scene [sta::find_scene $corner]
    foreach {side name} {max setup min hold} {
      lappend lines [format "%s %s %s: worst %.1f ps, total %.1f ps" $label $corner $name \
        [sta::time_sta_ui [sta::worst_slack_scene $scene $side]] \
        [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $side]]]
    }
  }
  lappend lines [format "%s endpoints below 0 at any corner: %d setup, %d hold" $label \
    [sta::endpoint_violation_count max] [sta::endpoint_violation_count min]]

  # Limits
  # These come in the library units (ps and fF), not in seconds.
  set slew_limit [sta::max_slew_check_limit]
  set capacitance_limit [sta::max_capacitance_check_limit]
  lappend lines [format "%s max slew: %d pins over the limit, worst %.1f ps against %.1f ps" $label \
    [sta::max_slew_violation_count] [expr { $slew_limit - [sta::max_slew_check_slack] }] $slew_limit]
  lappend lines [format "%s max capacitance: %d pins over the limit, worst %.1f fF against %.1f fF" \
    $label [sta::max_capacitance_violation_count] \
    [expr { $capacitance_limit - [sta::max_capacitance_check_slack] }] $capacitance_limit]

  # Clock pin slew
  set scenes [list [sta::find_scene typical]]
  set worst_slew 0
  set worst_pin ""
  set over 0
  foreach pin [all_registers -clock_pins] {
    set slew 0
    foreach vertex [$pin vertices] {
      foreach edge {rise fall} {
        set slew [expr { max($slew, [$vertex slew_scenes_string $edge $scenes max 0 3]) }]
      }
    }
    if { $slew > 60 } {
      incr over
    }
    if { $slew > $worst_slew } {
      set worst_slew $slew
      set worst_pin [get_full_name $pin]
    }
  }
  lappend lines [format "%s typical clock pin slew: worst %.1f ps at %s, %d pins over 60 ps" \
    $label $worst_slew $worst_pin $over]

  # Scan outputs
  set bare 0
  foreach bterm [[ord::get_db_block] getBTerms] {
    if { ![string match scan_out* [$bterm getName]] } {
      continue
    }
    foreach iterm [[$bterm getNet] getITerms] {
      if { [$iterm isOutputSignal] && [[[$iterm getInst] getMaster] isSequential] } {
        incr bare
      }
    }
  }
  lappend lines "$label scan_out ports driven by a flop: $bare"
  puts [join $lines \n]
  return $lines
}
