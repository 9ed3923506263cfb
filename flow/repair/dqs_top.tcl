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

# SLEW AND CAPACITANCE
repair_design -slew_margin $::env(TOP_REPAIR_SLEW_MARGIN) -cap_margin $::env(TOP_REPAIR_CAP_MARGIN) -verbose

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
