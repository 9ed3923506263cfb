# FIFO LEAF BUFFERS
# Both clock pins of a FIFO macro load 25 fF each. Joined to the leaf net of the nearest flop,
# u_fifo2's pins were 37 um from that leaf's flops, and the leaf's 53 pins saw 185 ps of clock
# slew at TT against 60. Each FIFO therefore gets a leaf buffer of its own, 4 um from its pins,
# fed from the branch that feeds the nearest flop's leaf, so that its insertion delay stays that
# of the flops around it. A macro without flops on its clock net gets its pins back.
set block [ord::get_db_block]
set microns [$block getDbUnitsPerMicron]
set fifo_pins [dict create]
foreach entry $::top_fifo_clocks {
  lassign $entry inst_name pin_name net_name flops
  dict lappend fifo_pins $inst_name [list $pin_name $net_name $flops]
}
dict for {inst_name entries} $fifo_pins {
  set inst [$block findInst $inst_name]
  set iterms [lmap entry $entries { $inst findITerm [lindex $entry 0] }]
  lassign [[lindex $iterms 0] getAvgXY] found pin_x pin_y

  set leaf NULL
  set best_distance -1
  foreach flop [concat {*}[lmap entry $entries { lindex $entry 2 }]] {
    lassign $flop flop_name flop_pin
    set flop_inst [$block findInst $flop_name]
    set flop_net [[$flop_inst findITerm $flop_pin] getNet]
    lassign [$flop_inst getLocation] flop_x flop_y
    set distance [expr { abs($flop_x - $pin_x) + abs($flop_y - $pin_y) }]
    if { $flop_net ne "NULL" && ($best_distance < 0 || $distance < $best_distance) } {
      set leaf $flop_net
      set best_distance $distance
    }
  }
  set leaf_driver NULL
  if { $leaf ne "NULL" } {
    foreach iterm [$leaf getITerms] {
      if { [$iterm isOutputSignal] } {
        set leaf_driver [$iterm getInst]
      }
    }
  }
  if { $leaf_driver eq "NULL" || ![string match BUF* [[$leaf_driver getMaster] getName]] } {
    foreach iterm $iterms entry $entries {
      $iterm connect [$block findNet [lindex $entry 1]]
    }
    puts "Clock tree: $inst_name has no leaf buffer near it and keeps its clock nets"
    continue
  }
  set branch [[$leaf_driver findITerm A] getNet]

  lassign [$leaf_driver getLocation] driver_x driver_y
  set distance [expr { max(hypot($driver_x - $pin_x, $driver_y - $pin_y), 1.0) }]
  set step [expr { min(4.0 * $microns, $distance) / $distance }]
  set x [expr { $pin_x + ($driver_x - $pin_x) * $step }]
  set y [expr { $pin_y + ($driver_y - $pin_y) * $step }]

  set name [regsub -all {[^A-Za-z0-9_]} [string map {\\ {}} $inst_name] _]
  set buffer [odb::dbInst_create $block [$leaf_driver getMaster] clkbuf_macro_$name]
  set net [odb::dbNet_create $block clknet_macro_$name]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $branch
  [$buffer findITerm Y] connect $net
  foreach iterm $iterms {
    $iterm connect $net
  }
  $buffer setLocation [expr { round($x) }] [expr { round($y) }]
  $buffer setPlacementStatus PLACED
  puts [format "Clock tree: %s on a leaf buffer of its own, fed from %s, nearest flop %.1f um away" \
    $inst_name [$branch getName] [expr { $best_distance / double($microns) }]]
}
global_connect
detailed_placement

# REGISTER LEAVES BALANCED
# The tree builder leaves the top's clk registers spread over about 150 ps at SS, since the
# gated branches and the strip's long trunks end at different depths, and the port registers
# must stay within 5% of the period of their mean. Each leaf whose registers arrive more than
# 20 ps before the latest tenth of the leaves gets delay buffers at its input, one for each
# 30 ps of difference.
proc clock_leaves { clock } {
  set leaves [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if { [$master isBlock] || ![$master isSequential] || [string match ICG* [$master getName]] } {
      continue
    }
    set clock_pin [$inst findITerm CLK]
    if { $clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL" } {
      continue
    }
    set driver NULL
    foreach iterm [[$clock_pin getNet] getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver [$iterm getInst]
      }
    }
    if { $driver eq "NULL" || ![regexp {^(BUF|ICG)} [[$driver getMaster] getName]] } {
      continue
    }
    set pin [get_pins [$inst getName]/CLK]
    if { [get_name [lindex [get_property $pin clocks] 0]] ne $clock } {
      continue
    }
    dict lappend leaves [$driver getName] [get_property $pin arrival_max_rise]
  }
  return [dict map {name arrivals} $leaves {
    expr { [tcl::mathop::+ {*}$arrivals] / [llength $arrivals] }
  }]
}

set_propagated_clock [all_clocks]
estimate_parasitics -placement
sta::worst_slack_cmd max
set leaves [clock_leaves clk]
set means [lsort -real [dict values $leaves]]
set target [lindex $means [expr { int(0.9 * [llength $means]) }]]
set inserted 0
dict for {name mean} $leaves {
  set count [expr { int(round(($target - $mean) / 30.0)) }]
  if { $target - $mean < 20 || $count < 1 } {
    continue
  }
  set driver [[ord::get_db_block] findInst $name]
  set input [expr { [string match ICG* [[$driver getMaster] getName]] ? "CLK" : "A" }]
  lassign [$driver getLocation] driver_x driver_y
  for { set k 0 } { $k < $count } { incr k } {
    incr inserted
    insert_buffer -buffer_cell $::env(CTS_BUF_LIST) -load_pins [get_pins $name/$input] \
      -location [list [ord::dbu_to_microns $driver_x] [ord::dbu_to_microns $driver_y]] \
      -buffer_name leaf_delay_$inserted -net_name leaf_delay_$inserted
  }
}
estimate_parasitics -placement
sta::worst_slack_cmd max
set after [lsort -real [dict values [clock_leaves clk]]]
puts [format "Clock tree: %d delay buffers on %d leaves, leaf means %.1f to %.1f ps before, %.1f to %.1f ps after, aim %.1f ps" \
  $inserted [llength $means] [lindex $means 0] [lindex $means end] [lindex $after 0] [lindex $after end] $target]

# PORT BUDGETS AFTER THE TREE
# at_mean_arrival takes a reference pin only once the tree is built, so the SDC is read again
# before timing repair, which the tree step itself skips. It is read after the leaves are
# balanced, since a port's reference pin can't be replaced once set.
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

# PARTITION CLOCK PINS
# The tree builder reaches the partitions' clock pins at about 254 ps at SS and counts their
# internal insertion delay (the slow view's min and max clock tree paths), but the top's own
# registers ended near 580 ps, and the partitions' flops ran 78 to 168 ps ahead of them across
# the boundary. Buffers before each partition's clock pin bring the mean of its flops, taken as
# the pin's arrival plus the mean of the two clock tree paths, to the mean of the top's registers.
set part_lib [open $::env(TOP_PART_SLOW_LIB)]
set part_insertion {}
foreach {match value} [regexp -all -inline {timing_type : (?:min|max)_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"\)} [read $part_lib]] {
  lappend part_insertion $value
}
close $part_lib
if { [llength $part_insertion] != 2 } {
  utl::error FLW 942 "The partition's slow view has [llength $part_insertion] clock tree paths, not a min and a max."
}
set part_insertion [expr { ([lindex $part_insertion 0] + [lindex $part_insertion 1]) / 2.0 }]
foreach part [$block getInsts] {
  if { [[$part getMaster] getName] ne "dqs_part" } {
    continue
  }
  set pin [get_pins [$part getName]/clk]
  lassign [[$part findITerm clk] getAvgXY] found pin_x pin_y
  set added 0
  while { 1 } {
    sta::worst_slack_cmd max
    # The pin's arrival is taken midway between early and late at SS, as mean_clock_arrival takes it.
    set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
    set flops [expr { [sta::time_sta_ui [dict get $times clk slow]] + $part_insertion }]
    set top [mean_clock_arrival clk slow]
    if { $top - $flops < 15 } {
      break
    }
    if { [incr added] > 12 } {
      utl::error FLW 943 [format "%s's flops are still %.1f ps ahead of the top's registers after 12 buffers." \
        [$part getName] [expr { $top - $flops }]]
    }
    insert_buffer -buffer_cell $::env(CTS_BUF_LIST) -load_pins $pin \
      -location [list [ord::dbu_to_microns $pin_x] [expr { [ord::dbu_to_microns $pin_y] + 1.0 + $added }]] \
      -buffer_name [$part getName]_clock_delay_$added -net_name [$part getName]_clock_delay_$added
    estimate_parasitics -placement
  }
  puts [format "Clock tree: %d buffers before %s/clk, its flops at %.1f ps against the top's %.1f ps at SS" \
    [expr { $added }] [$part getName] $flops $top]
}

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
