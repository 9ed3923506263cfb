# FIFO CLOCK PINS ON THE REGISTER TREE
# Each FIFO clock pin joins the leaf net of the nearest flop that shared its clock net. A net
# without flops gets the pin back.
set block [ord::get_db_block]
foreach entry $::top_fifo_clocks {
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
read_sdc $::env(TOP_FUNC_SDC)
estimate_parasitics -placement

# ACLK BALANCE
# aclk is divided from clk outside the block with its edges aligned, but its tree is shallow and
# reached its registers 385 ps before clk's at SS, so the paths from the AXI slave to the
# registers missed hold by up to 164 ps. Buffers at its root bring its mean arrival to clk's.
set aclk_pin [[$block findBTerm aclk] getBBox]
set aclk_x [ord::dbu_to_microns [$aclk_pin xMax]]
set aclk_y [ord::dbu_to_microns [$aclk_pin yMin]]
set added 0
while { [mean_clock_arrival clk slow] - [mean_clock_arrival aclk slow] > 20 } {
  if { [incr added] > 30 } {
    utl::error FLW 941 "aclk is still [format %.1f [expr { [mean_clock_arrival clk slow] - \
      [mean_clock_arrival aclk slow] }]] ps ahead of clk after 30 root buffers."
  }
  insert_buffer -buffer_cell $::env(CTS_BUF_LIST) -net [get_nets aclk] \
    -location [list [expr { $aclk_x + 3.0 }] [expr { $aclk_y - 2.0 }]] -buffer_name aclk_balance_$added
  estimate_parasitics -placement
}
puts [format "Clock tree: %d buffers at the aclk root, mean arrival at SS %.1f ps for clk and %.1f ps for aclk" \
  $added [mean_clock_arrival clk slow] [mean_clock_arrival aclk slow]]

# SETUP REPAIR
repair_timing_helper -setup

# SCAN INPUTS APART
# A scan input shares its QN net with the flop's own loads. Where the input misses hold, the
# hold pass buffered the shared net, which the functional load could not take, and stalled at
# -129 ps on one such pin until the buffer limit (RSZ-0060). Each scan input that misses hold
# gets a buffer of its own first.
sta::worst_slack_cmd min
set scan_inputs {}
foreach pin [all_registers -data_pins] {
  if { ![string match */SI [get_full_name $pin]] } {
    continue
  }
  set path [sta::vertex_worst_slack_path [lindex [$pin vertices] 0] min]
  if { $path ne "NULL" && [sta::time_sta_ui [$path slack]] < $::env(HOLD_SLACK_MARGIN) } {
    lappend scan_inputs $pin
  }
}
# Without names of its own, insert_buffer crashed while naming the buffer in the hierarchy.
set count 0
foreach pin $scan_inputs {
  incr count
  insert_buffer -buffer_cell $::env(HOLD_BUF_CELL) -load_pins $pin -buffer_name scan_apart_$count \
    -net_name scan_apart_$count
}
estimate_parasitics -placement
puts "Clock tree: [llength $scan_inputs] scan inputs with a hold miss given a buffer of their own"

# HOLD REPAIR
# The port registers and the gated branches are clocked up to 150 ps after the mean that the port
# budgets count from, and at the stock limit of a fifth of the instances the pass stopped with
# 3,969 hold buffers (RSZ-0060). It may add twice as many.
repair_timing_helper -hold -max_buffer_percent 40
detailed_placement
check_placement -verbose

# TIMING AT BOTH CORNERS
estimate_parasitics -placement
foreach corner {slow fast} {
  set scene [sta::find_scene $corner]
  foreach {side name} {max setup min hold} {
    puts [format "Clock tree: %s %s worst %.1f ps, total %.1f ps" $corner $name \
      [sta::time_sta_ui [sta::worst_slack_scene $scene $side]] \
      [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $side]]]
  }
}
report_clock_skew -include_internal_latency
