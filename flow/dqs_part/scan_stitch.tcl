# CHAIN ORDER BY LOCATION
# The scan flops are cut into equal vertical bands, one chain each, west to east. A chain runs
# down the west half of its band and back up the east half, so that it starts and ends near
# the scan pins on the north edge.
set block [ord::get_db_block]
set chains $::env(PART_SCAN_CHAINS)
set flops {}
foreach inst [$block getInsts] {
  if { [string match SDFH* [[$inst getMaster] getName]] } {
    lassign [$inst getLocation] x y
    lappend flops [list $inst $x $y]
  }
}
set count [llength $flops]
# Too many flops still get stitched, so that placement goes on; check_floorplan fails the
# chain length.
if { $count > $chains * $::env(PART_SCAN_CHAIN_MAX) } {
  utl::warn FLW 910 "$count scan flops do not fit $chains chains of $::env(PART_SCAN_CHAIN_MAX)."
}
set flops [lsort -integer -index 1 $flops]
set order {}
set start 0
for { set chain 0 } { $chain < $chains } { incr chain } {
  set end [expr { ($chain + 1) * $count / $chains }]
  set band [lrange $flops $start [expr { $end - 1 }]]
  set half [expr { [llength $band] / 2 }]
  set down [lsort -integer -decreasing -index 2 [lrange $band 0 [expr { $half - 1 }]]]
  set up [lsort -integer -increasing -index 2 [lrange $band $half end]]
  lappend order [lmap entry [concat $down $up] { lindex $entry 0 }]
  set start $end
}

# STITCHING
# The chain enters at scan_in[i] and each flop's QN feeds the next flop's SI. The RTL ties
# scan_out low, so the tie (and the port buffer in front of it, if any) is taken off the port
# and the last QN drives it instead.
set channel [open $::env(PART_SCAN_ORDER) w]
for { set chain 0 } { $chain < $chains } { incr chain } {
  set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set position 0
  foreach inst [lindex $order $chain] {
    set scan_pin [$inst findITerm SI]
    $scan_pin disconnect
    $scan_pin connect $previous
    set previous [[$inst findITerm QN] getNet]
    puts $channel "$chain $position [$inst getName]"
    incr position
  }

  set port [$block findBTerm "scan_out\[$chain\]"]
  set port_net [$port getNet]
  set driver NULL
  foreach iterm [$port_net getITerms] {
    if { [$iterm isOutputSignal] } {
      set driver $iterm
    }
  }
  set tie NULL
  if { $driver ne "NULL" && [string match TIELO* [[[$driver getInst] getMaster] getName]] } {
    set tie [$driver getInst]
    $port disconnect
    $port connect $previous
  } elseif { $driver ne "NULL" && [[[$driver getInst] getMaster] getType] eq "CORE" &&
             [llength [[$driver getInst] getITerms]] > 0 } {
    set buffer_input [[$driver getInst] findITerm A]
    set tie_net [$buffer_input getNet]
    foreach iterm [$tie_net getITerms] {
      if { [$iterm isOutputSignal] && [string match TIELO* [[[$iterm getInst] getMaster] getName]] } {
        set tie [$iterm getInst]
      }
    }
    if { $tie eq "NULL" } {
      utl::error FLW 911 "scan_out\[$chain\] is not tied low in the netlist."
    }
    $buffer_input disconnect
    $buffer_input connect $previous
  } else {
    utl::error FLW 911 "scan_out\[$chain\] is not tied low in the netlist."
  }
  set tie_net [[$tie findITerm L] getNet]
  set loads 0
  if { $tie_net ne "NULL" } {
    set loads [expr { [llength [$tie_net getITerms]] + [llength [$tie_net getBTerms]] - 1 }]
  }
  if { $loads == 0 } {
    odb::dbInst_destroy $tie
    if { $tie_net ne "NULL" } {
      odb::dbNet_destroy $tie_net
    }
  }
  puts "Scan chain $chain: [llength [lindex $order $chain]] flops"
}
close $channel

# TIMING AFTER GLOBAL PLACEMENT
estimate_parasitics -placement
set report $::env(REPORTS_DIR)/3_3_place_gp_timing.rpt
report_checks -path_delay max -group_path_count 20 -corner slow -format full_clock_expanded \
  -fields {slew cap input_pins fanout} > $report
report_tns >> $report
report_wns >> $report
report_worst_slack -max >> $report
report_worst_slack -max -digits 1
puts "Timing after global placement in $report"
