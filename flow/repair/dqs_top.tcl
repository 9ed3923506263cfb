# LIBRARIES AND DATABASE
# The typical corner is loaded only to read clock pin slew, which is judged there.
suppress_message STA 1212
suppress_message STA 1140
define_corners slow typical fast
foreach {corner libs} [list slow $::env(SLOW_LIB_FILES) typical $::env(TOP_TYPICAL_LIB_FILES) \
                         fast $::env(FAST_LIB_FILES)] {
  foreach lib $libs {
    read_liberty -corner $corner $lib
  }
}
read_db $::env(TOP_REPAIR_SOURCE)/6_final.odb
source $::env(LAYER_PARASITICS_FILE)
set_dont_use $::env(DONT_USE_CELLS)

# PARASITICS
# Sign-off's own extraction is read for each corner when it is newer than the database, and the
# flow's 6_final.spef otherwise.
foreach {corner name} {slow SS typical TT fast FF} {
  set spef $::env(TOP_SIGNOFF_PARASITICS)/$name.spef
  if { ![file exists $spef] || [file mtime $spef] < [file mtime $::env(TOP_REPAIR_SOURCE)/6_final.odb] } {
    utl::warn FLW 970 "No current sign-off parasitics in $spef, so the flow's 6_final.spef is read for $corner."
    set spef $::env(TOP_REPAIR_SOURCE)/6_final.spef
  }
  read_spef -corner $corner $spef
}
report_parasitic_annotation

set ::clock_tree_built 1
read_sdc $::env(TOP_FUNC_SDC)
set_propagated_clock [all_clocks]

source [file dirname [info script]]/figures.tcl
set report_lines [repair_figures before]

# ECO START
# The partitions are CORE masters from the start of the incremental global route to its end,
# as in the flow's global route.
set block [ord::get_db_block]
remove_fillers
source $::env(TOP_FLOW_DIR)/route_prepare.tcl
global_route -start_incremental

# Nets that the edits touch are estimated from placement, and every other net keeps its extracted
# parasitics. Clock wires are taken on M5, as the tree builder saw them.
est::set_parasitics_src placement
set_wire_rc -clock -layer M5

proc net_pins { block } {
  set pins [dict create]
  foreach net [$block getNets] {
    if { [$net isSpecial] } {
      continue
    }
    set names {}
    foreach iterm [$net getITerms] {
      lappend names [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    foreach bterm [$net getBTerms] {
      lappend names [$bterm getName]
    }
    dict set pins [$net getName] [lsort $names]
  }
  return $pins
}

set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
set pins_before [net_pins $block]

# FAR CLOCK SINKS
# Clock pins over the limit at TT with the margin are taken by leaf. The tree builder hung two
# registers of u_regs on a capture-clock leaf whose buffer stands 124 um away, and they saw 94 ps
# of slew at TT against 60 (top-signoff-6). Sinks that far from their leaf buffer get a leaf
# buffer of their own beside them, fed from the branch that feeds the old one, so that they keep
# its depth in the tree. Moving them to the nearest leaf of another depth broke setup and port
# skew (top-repair-3). A nearer group keeps its leaf as it is. A second buffer on a busy branch
# delayed that branch's other leaves and broke hold at FF on g_shaper[9] (top-repair-6), and a
# larger leaf buffer read better in the stage's estimate but worse at sign-off (top-repair-7).
set clock_buffer BUFx12_ASAP7_75t_R
set far_distance 60.0
set microns [$block getDbUnitsPerMicron]
set typical [list [sta::find_scene typical]]
proc clock_pin_slew { pin scenes } {
  set slew 0
  foreach vertex [$pin vertices] {
    foreach edge {rise fall} {
      set slew [expr { max($slew, [$vertex slew_scenes_string $edge $scenes max 0 3]) }]
    }
  }
  return $slew
}
proc leaf_driver { leaf } {
  foreach iterm [$leaf getITerms] {
    if { [$iterm isOutputSignal] } {
      return [$iterm getInst]
    }
  }
  return NULL
}
set far_sinks [dict create]
foreach pin [all_registers -clock_pins] {
  set slew [clock_pin_slew $pin $typical]
  if { $slew <= 57 } {
    continue
  }
  set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
  set iterm [$inst findITerm [get_property $pin lib_pin_name]]
  set leaf [$iterm getNet]
  set driver [leaf_driver $leaf]
  if { $driver eq "NULL" || ![string match BUF* [[$driver getMaster] getName]] } {
    puts [format "Far clock sink: %s at %.1f ps has no leaf buffer and is left as it is" [get_full_name $pin] $slew]
    continue
  }
  dict lappend far_sinks [$leaf getName] [list $iterm $pin]
  puts [format "Far clock sink: %s at %.1f ps on %s" [get_full_name $pin] $slew [$leaf getName]]
}

set clock_leaves 0
dict for {leaf_name entries} $far_sinks {
  set leaf [$block findNet $leaf_name]
  set iterms [lmap entry $entries { lindex $entry 0 }]
  set pins [lmap entry $entries { lindex $entry 1 }]
  set driver [leaf_driver $leaf]
  set sum_x 0
  set sum_y 0
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] found pin_x pin_y
    set sum_x [expr { $sum_x + $pin_x }]
    set sum_y [expr { $sum_y + $pin_y }]
  }
  set centre_x [expr { $sum_x / [llength $iterms] }]
  set centre_y [expr { $sum_y / [llength $iterms] }]
  lassign [$driver getLocation] driver_x driver_y
  set distance [expr { max(hypot($driver_x - $centre_x, $driver_y - $centre_y), 1.0) }]

  # Near sinks
  if { $distance / $microns <= $far_distance || [llength $iterms] >= [llength [$leaf getITerms]] - 1 } {
    puts [format "Far clock sink: %d pins of %s are %.0f um from their leaf buffer and keep it" \
      [llength $iterms] $leaf_name [expr { $distance / $microns }]]
    continue
  }

  # Far sinks
  # The buffer goes 4 um from the sinks' centre towards the old leaf buffer.
  set branch [[$driver findITerm A] getNet]
  set step [expr { min(4.0 * $microns, $distance) / $distance }]
  set x [expr { ($centre_x + ($driver_x - $centre_x) * $step) / $microns }]
  set y [expr { ($centre_y + ($driver_y - $centre_y) * $step) / $microns }]
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $branch
  }
  incr clock_leaves
  insert_buffer -buffer_cell $clock_buffer -net [get_nets [$branch getName]] -load_pins $pins \
    -location [list $x $y] -buffer_name clkbuf_far_$clock_leaves -net_name clknet_far_$clock_leaves
  puts [format "Far clock sink: %d pins of %s on clkbuf_far_%d at (%.1f, %.1f), %.0f um from the old leaf buffer" \
    [llength $iterms] $leaf_name $clock_leaves $x $y [expr { $distance / $microns }]]
}
lappend report_lines "far clock sinks: $clock_leaves leaf buffers added"

# SLEW AND CAPACITANCE
repair_design -slew_margin $::env(TOP_REPAIR_SLEW_MARGIN) -cap_margin $::env(TOP_REPAIR_CAP_MARGIN) -verbose

# SLOW DRIVERS
# repair_design leaves some drivers over the slew limit as they are. In top-repair-2 it left 62
# pins, mostly INVx2 of u_qs_in and u_regs that drive about 130 um of north-strip wire to the pins
# of two partitions, and sign-off found 54 of them. Each driver of a pin still over the limit on
# its extracted net is sized up to the next drive strength of its own kind, up to four steps,
# until it meets the limit with the margin. report_check_types prints its report and returns
# nothing, so the report is caught.
# Drivers within the guard below the limit are taken too, with a tighter limit on the design for
# the report alone. Sign-off found 6 drivers over the limit after top-repair-8 that this step had
# read at 303 to 316 ps, since the ECO route added up to 11% to their wires.
set slow [list [sta::find_scene slow]]
set slew_limit [sta::max_slew_check_limit]
set slew_goal [expr { $slew_limit * (1.0 - $::env(TOP_REPAIR_SLEW_MARGIN) / 100.0) }]
proc driver_slew { pin scenes } {
  set slew 0
  foreach vertex [$pin vertices] {
    foreach edge {rise fall} {
      set slew [expr { max($slew, [$vertex slew_scenes_string $edge $scenes max 0 3]) }]
    }
  }
  return $slew
}
set_max_transition [expr { $slew_limit * (1.0 - $::env(TOP_REPAIR_SLEW_GUARD) / 100.0) }] [current_design]
with_output_to_variable slew_report { report_check_types -max_slew -violators -no_line_splits }
set_max_transition $slew_limit [current_design]
set drivers {}
set over_pins 0
foreach line [split $slew_report \n] {
  if { ![regexp {^\s*(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> name] } {
    continue
  }
  incr over_pins
  foreach driver [get_pins -quiet -of_objects [get_nets -of_objects [get_pins $name]] -filter "direction == output"] {
    lappend drivers [get_full_name $driver]
  }
}
if { $over_pins == 0 && [sta::max_slew_violation_count] > 0 } {
  utl::error FLW 972 "[sta::max_slew_violation_count] pins are over the slew limit, but none was read from the report."
}
set sized_up 0
foreach name [lsort -unique $drivers] {
  set pin [get_pins $name]
  set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
  set master [[$inst getMaster] getName]
  if { ![regexp {^(.+)x([0-9]+)_ASAP7_75t_([A-Z]+)$} $master -> kind size vt] } {
    puts "Slow driver: $name is a $master, left as it is"
    continue
  }
  set sizes {}
  foreach cell [get_lib_cells -quiet */${kind}x*_ASAP7_75t_$vt] {
    if { [regexp "^${kind}x(\[0-9\]+)_ASAP7_75t_$vt\$" [get_name $cell] -> other] && $other > $size } {
      lappend sizes $other
    }
  }
  set start [driver_slew $pin $slow]
  set slew $start
  foreach other [lrange [lsort -integer -unique $sizes] 0 3] {
    $inst swapMaster [[ord::get_db] findMaster ${kind}x${other}_ASAP7_75t_$vt]
    set slew [driver_slew $pin $slow]
    if { $slew <= $slew_goal } {
      break
    }
  }
  incr sized_up
  puts [format "Slow driver: %s %s to %s, %.1f ps to %.1f ps" $name $master [[$inst getMaster] getName] $start $slew]
}
lappend report_lines "slow drivers: $sized_up of [llength [lsort -unique $drivers]] sized up, $over_pins pins were over the guard"

# TIMING REPAIR
repair_timing -setup -setup_margin $::env(TOP_REPAIR_SETUP_MARGIN) -skip_buffer_removal -verbose
repair_timing -hold -hold_margin $::env(TOP_REPAIR_HOLD_MARGIN) -skip_buffer_removal -verbose

# LEGALIZATION
# Unchanged cells are locked, so that only new and resized cells move, with the flow's padding.
set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName] &&
       [$inst getPlacementStatus] eq "PLACED" } {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# The padding is off for the check, since the tree and the flow's repairs placed some cells
# without it.
set_placement_padding -global -left 0 -right 0
check_placement -verbose

# CHANGE COUNTS AND TOUCHED NETS
set added 0
set resized 0
set moved 0
set changed_boxes {}
set touched_nets {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { ![dict exists $before $name] } {
    incr added
  } else {
    lassign [dict get $before $name] master location
    if { $master ne [[$inst getMaster] getName] } {
      incr resized
    } elseif { $location ne [$inst getLocation] } {
      incr moved
    } else {
      continue
    }
  }
  set box [$inst getBBox]
  lappend changed_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net ne "NULL" && ![$net isSpecial] } {
      lappend touched_nets [$net getName]
    }
  }
}
set removed [expr { [dict size $before] + $added - [llength [$block getInsts]] }]

# A net can also change its pins without a changed cell on it, as when a buffer takes part of its
# loads or the resizer swaps the inputs of a cell in place. Its old wire would then end on pins
# that are no longer its own.
set rewired 0
dict for {name pins} [net_pins $block] {
  if { ![dict exists $pins_before $name] || [dict get $pins_before $name] ne $pins } {
    lappend touched_nets $name
    incr rewired
  }
}
set touched_nets [lsort -unique $touched_nets]

set destroyed 0
foreach name $touched_nets {
  set net [$block findNet $name]
  if { $net ne "NULL" && [$net getWire] ne "NULL" } {
    odb::dbWire_destroy [$net getWire]
    incr destroyed
  }
}
set counts [format "changes: %d cells added, %d resized, %d removed, %d moved, %d nets with other pins, %d touched nets, %d wires removed" \
  $added $resized $removed $moved $rewired [llength $touched_nets] $destroyed]
puts $counts
lappend report_lines $counts

global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_repair.rpt
source $::env(TOP_FLOW_DIR)/route_finish.tcl

# Estimating every net from the global route would drop the extracted parasitics, so these
# figures keep them and estimate only the touched nets from placement.
lappend report_lines {*}[repair_figures edited]

# DETAILED ROUTE
# Only the touched nets, and those with wires over the changed cells, are routed. Every other
# net is held as it is, with its shapes near the routed nets drawn as obstructions
# (flow/eco/route.tcl). Later rounds for the nets of the markers run in sessions of their own.
source [file dirname [info script]]/../eco/route.tcl
lassign [eco_route $block $touched_nets $changed_boxes $::env(REPORTS_DIR)/5_route_drc.rpt] violations route_lines
lappend report_lines {*}$route_lines

set antenna_nets [check_antennas -report_file $::env(REPORTS_DIR)/repair_antennas.log]
lappend report_lines "antenna check: $antenna_nets nets over the ratio"

# FILL AND SUPPLIES
filler_placement $::env(FILL_CELLS)
check_placement
global_connect

# RESULTS
# The database is written ahead of the extraction, which rewrites every wire in order and drops
# the router's patch shapes.
# A route with markers leaves its database and the nets for another round (make top-repair).
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
file copy -force $::env(RESULTS_DIR)/6_1_fill.sdc $::env(RESULTS_DIR)/6_final.sdc
if { $violations > 0 || ![design_is_routed] } {
  write_db $::env(RESULTS_DIR)/6_1_fill-failed.odb
  eco_write_next_nets $::env(RESULTS_DIR)/reroute_nets.txt
  set report [open $::env(REPORTS_DIR)/repair.rpt w]
  puts $report [join $report_lines \n]
  close $report
  puts [join $report_lines \n]
  utl::error FLW 971 "Detailed route left $violations violations or unrouted nets."
}
write_db $::env(RESULTS_DIR)/6_1_fill.odb

# TIMING AFTER EXTRACTION
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(OBJECTS_DIR)/repair.spef
foreach corner {slow typical fast} {
  read_spef -corner $corner $::env(OBJECTS_DIR)/repair.spef
}
lappend report_lines {*}[repair_figures extracted]

set report [open $::env(REPORTS_DIR)/repair.rpt w]
puts $report [join $report_lines \n]
close $report
puts [join $report_lines \n]
