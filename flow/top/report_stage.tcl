source $::env(SCRIPTS_DIR)/load.tcl
set stage $::env(TOP_STAGE)
set databases {cts {4 4_cts} grt {5 5_1_grt} route {5 5_route} final {6 6_final}}
lassign [dict get $databases $stage] number database
load_design $database.odb $database.sdc

# PARASITICS
# Placement estimates for the tree, with clock wires on M5 as the tree builder saw them, global
# routes for global routing, and extraction once routed. ASAP7 has one set of extraction rules,
# which serves both corners.
switch $stage {
  cts {
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
  }
  grt {
    estimate_parasitics -global_routing
  }
  route {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $::env(OBJECTS_DIR)/5_route.spef
    foreach corner {slow fast} {
      read_spef -corner $corner $::env(OBJECTS_DIR)/5_route.spef
    }
  }
  final {
    foreach corner {slow fast} {
      read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
    }
  }
}
set lines [list "Stage $stage, $database.odb"]

# CELLS AND UTILIZATION
set block [ord::get_db_block]
set counts [dict create logic 0 taps 0 fillers 0 macros 0]
set cell_area 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  switch [$master getType] {
    BLOCK { dict incr counts macros; continue }
    CORE_SPACER { dict incr counts fillers; continue }
    CORE_WELLTAP { dict incr counts taps }
    default { dict incr counts logic }
  }
  set cell_area [expr { $cell_area + double([$master getWidth]) * [$master getHeight] }]
}
set row_area 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr { $row_area + double([$box dx]) * [$box dy] }]
}
lappend lines [format "Cells: %d standard cells, %d taps, %d fillers, %d macros, %.1f%% of the rows" \
  [dict get $counts logic] [dict get $counts taps] [dict get $counts fillers] [dict get $counts macros] \
  [expr { 100 * $cell_area / $row_area }]]

# SLACK AT BOTH CORNERS
foreach corner {slow fast} {
  set scene [sta::find_scene $corner]
  foreach {side name} {max setup min hold} {
    lappend lines [format "%s %s: worst %.1f ps, total %.1f ps" $corner $name \
      [sta::time_sta_ui [sta::worst_slack_scene $scene $side]] \
      [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $side]]]
  }
}
with_output_to_variable limits { report_check_types -max_slew -max_capacitance -max_fanout -violators }
lappend lines "Limit violations (slew, capacitance, fanout): [regexp -all {VIOLATED} $limits]"

# CLOCK ARRIVALS
# Latest rising edge at each clock pin, by clock and corner. The partitions' flops are clocked
# after their pin by the insertion delay of the partition's view.
proc clock_arrivals {pin} {
  set found {}
  set vertex [lindex [$pin vertices] 0]
  set paths [$vertex path_iterator rise max]
  while { [$paths has_next] } {
    set path [$paths next]
    if { [regexp {^\S+ (\S+) \S+ (\S+) \^ \(clock prop\)} [$path tag] -> corner clock] } {
      dict set found $clock $corner [expr { [$path arrival] * 1e12 }]
    }
  }
  $paths finish
  return $found
}

proc part_insertion {lib_file} {
  set channel [open $lib_file]
  set text [read $channel]
  close $channel
  set start [string first {pin("clk")} $text]
  set block [string range $text $start [string first "pin(" $text [expr { $start + 1 }]]]
  set insertion {}
  foreach side {min max} {
    set pattern "timing_type : ${side}_clock_tree_path;\\s*cell_rise\\(scalar\\)\\s*.\\s*values\\(\"(\[-0-9.eE+\]+)\"\\)"
    if { $start < 0 || ![regexp $pattern $block -> value] } {
      error "no $side clock tree path on the clk pin of $lib_file"
    }
    lappend insertion $value
  }
  return $insertion
}

sta::worst_slack_cmd max
set groups [dict create]
foreach pin [sta::all_registers -clock_pins] {
  set cell [[$pin instance] cell]
  set cell_name [sta::get_name $cell]
  if { [string match ICG* $cell_name] || $cell_name eq "dqs_part" } {
    continue
  }
  set kind [expr { $cell_name eq "fakeregfile_64x64" ? "FIFO macros" : "registers" }]
  dict for {clock corners} [clock_arrivals $pin] {
    dict for {corner arrival} $corners {
      dict lappend groups [list $clock $corner $kind] $arrival
    }
  }
}
set means [dict create]
foreach key [lsort [dict keys $groups]] {
  set values [dict get $groups $key]
  set mean [expr { [tcl::mathop::+ {*}$values] / [llength $values] }]
  dict set means $key $mean
  lassign $key clock corner kind
  lappend lines [format "%s at %s, %d %s: %.1f to %.1f ps, mean %.1f ps" $clock $corner [llength $values] \
    $kind [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] $mean]
}

set libraries {slow TOP_PART_SLOW_LIB fast TOP_PART_FAST_LIB}
foreach pin [get_pins u_part*/clk] {
  dict for {clock corners} [clock_arrivals $pin] {
    dict for {corner arrival} $corners {
      lassign [part_insertion $::env([dict get $libraries $corner])] early late
      set mean [dict get $means [list $clock $corner registers]]
      lappend lines [format "%s at %s: %.1f ps at the pin, flops inside at %.1f to %.1f ps, %+.1f to %+.1f ps from the top's mean" \
        [get_full_name $pin] $corner $arrival [expr { $arrival + $early }] [expr { $arrival + $late }] \
        [expr { $arrival + $early - $mean }] [expr { $arrival + $late - $mean }]]
    }
  }
}

# REPORT
set report $::env(REPORTS_DIR)/${database}_stage.rpt
set output [open $report w]
puts $output [join $lines \n]
puts $output ""
puts $output $limits
close $output
puts [join $lines \n]
report_clock_skew -include_internal_latency >> $report
puts "Stage figures written to $report"
