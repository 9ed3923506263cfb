# MACRO CLOCK PINS ON THE REGISTER TREE
# Each macro clock pin joins the leaf net of the nearest flop that shared its clock net, so
# that it is clocked with the flops around it. A net without flops gets the pin back.
set block [ord::get_db_block]
set microns [$block getDbUnitsPerMicron]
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
    [$best_net getName] [expr { max($best_distance, 0) / double($microns) }]]
}

# REGISTER FILE LEAF BUFFERS
# Both clock pins of a register file load 25 fF each, and the tree builder sized the flop's leaf
# for a few flops. On the routed partition such leaves drove about 61 fF over a long wire to the
# macro's edge, and their flops saw up to 92 ps of clock slew at TT against 60. Each register
# file therefore gets a leaf buffer of its own, 4 um from its pins.
#
# The buffer is fed one level above the flop's leaf. Fed beside the leaf, its 50 fF load made the
# read clock about 75 ps later than the flops that take the read data, and the paths from the
# read data were the partition's worst (-17.3 ps routed) while the paths into the macros kept
# more than 100 ps.
set macro_leaves 0
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  set pins {}
  set leaf NULL
  foreach iterm [$inst getITerms] {
    if { [[$iterm getMTerm] getIoType] eq "INPUT" && [regexp {clk$} [[$iterm getMTerm] getName]] } {
      lappend pins $iterm
      set leaf [$iterm getNet]
    }
  }
  if { $leaf eq "NULL" } {
    continue
  }
  set leaf_driver NULL
  foreach iterm [$leaf getITerms] {
    if { [$iterm isOutputSignal] } {
      set leaf_driver [$iterm getInst]
    }
  }
  if { $leaf_driver eq "NULL" || ![string match BUF* [[$leaf_driver getMaster] getName]] } {
    continue
  }
  set branch [[$leaf_driver findITerm A] getNet]
  foreach iterm [$branch getITerms] {
    if { [$iterm isOutputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]] } {
      set branch [[[$iterm getInst] findITerm A] getNet]
    }
  }

  lassign [[lindex $pins 0] getAvgXY] found pin_x pin_y
  lassign [$leaf_driver getLocation] driver_x driver_y
  set distance [expr { max(hypot($driver_x - $pin_x, $driver_y - $pin_y), 1.0) }]
  set step [expr { min(4.0 * $microns, $distance) / $distance }]
  set x [expr { $pin_x + ($driver_x - $pin_x) * $step }]
  set y [expr { $pin_y + ($driver_y - $pin_y) * $step }]

  set name [regsub -all {[^A-Za-z0-9_]} [string map {\\ {}} [$inst getName]] _]
  set buffer [odb::dbInst_create $block [$leaf_driver getMaster] clkbuf_macro_$name]
  set net [odb::dbNet_create $block clknet_macro_$name]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $branch
  [$buffer findITerm Y] connect $net
  foreach iterm $pins {
    $iterm disconnect
    $iterm connect $net
  }
  $buffer setLocation [expr { round($x) }] [expr { round($y) }]
  $buffer setPlacementStatus PLACED
  incr macro_leaves
}
puts "Clock tree: $macro_leaves register files on leaf buffers of their own, one level above the flops"

# SCAN OUTPUT BUFFERS
# The chains are stitched after the flow has buffered the ports, so each scan_out is still driven
# by the last flop of its chain.
set scan_buffers 0
foreach bterm [$block getBTerms] {
  if { ![string match scan_out* [$bterm getName]] } {
    continue
  }
  set net [$bterm getNet]
  set driver NULL
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      set driver [$iterm getInst]
    }
  }
  if { $driver eq "NULL" || ![[$driver getMaster] isSequential] } {
    continue
  }
  lassign [$bterm getFirstPinLocation] found port_x port_y
  set index [regsub -all {\D} [$bterm getName] {}]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_L] output_scan_out_$index]
  set port_net [odb::dbNet_create $block net_scan_out_$index]
  $bterm disconnect
  $bterm connect $port_net
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $port_net
  $buffer setLocation $port_x [expr { $port_y - $microns }]
  $buffer setPlacementStatus PLACED
  incr scan_buffers
}
puts "Scan: $scan_buffers scan_out ports buffered"
global_connect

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
