# LIBRARIES AND DATABASE
suppress_message STA 1212
suppress_message STA 1140
define_corners slow typical fast
foreach {corner libs} [list slow $::env(SLOW_LIB_FILES) typical $::env(PART_TYPICAL_LIB_FILES) \
                         fast $::env(FAST_LIB_FILES)] {
  foreach lib $libs {
    read_liberty -corner $corner $lib
  }
}
read_db $::env(ECO_SLEW_SOURCE)
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
source $::env(FASTROUTE_TCL)
set block [ord::get_db_block]

# PARASITICS
# Extracted from the same database in a session of its own (flow/eco/extract.tcl).
foreach corner {slow typical fast} {
  read_spef -corner $corner $::env(ECO_SLEW_SPEF)
}
set ::clock_tree_built 1
read_sdc $::env(PART_FUNC_SDC)
set_propagated_clock [all_clocks]

source [file dirname [info script]]/../repair/figures.tcl
set report_lines [repair_figures "slew step, extracted"]

proc write_report { lines } {
  set report [open $::env(REPORTS_DIR)/eco.rpt a]
  puts $report [join $lines \n]
  close $report
  puts [join $lines \n]
}

# A database with no pin over the limit is passed on as it is.
if { [sta::max_slew_violation_count] == 0 } {
  lappend report_lines "slew step: no pin over the limit, database unchanged"
  write_report $report_lines
  file copy -force $::env(ECO_SLEW_SOURCE) $::env(RESULTS_DIR)/6_1_fill.odb
  exit 0
}

# ECO START
# Nets that the edits touch are estimated from placement, and every other net keeps its
# extracted parasitics, so only the nets over the limit on the routed wires are buffered.
remove_fillers
global_route -start_incremental
est::set_parasitics_src placement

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
    dict set pins [$net getName] [lsort $names]
  }
  return $pins
}

set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
set pins_before [net_pins $block]

# SLEW
# A held net that an ECO route takes up again is routed as a whole, and it can come out longer
# than it was: a 101-pin net of port 1 went from 287 to 352 ps in part-eco-5, and an SLVT driver
# gained only 2 ps there, since the wire dominates. Such a net is split by buffers in free sites.
repair_design -slew_margin $::env(PART_ECO_SLEW_MARGIN) -verbose

# LEGALIZATION
# Unchanged cells are locked, so that only new and resized cells move.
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

# A net whose loads a new buffer took has no changed cell of its own on it.
dict for {name pins} [net_pins $block] {
  if { ![dict exists $pins_before $name] || [dict get $pins_before $name] ne $pins } {
    lappend touched_nets $name
  }
}
set touched_nets [lsort -unique $touched_nets]
if { [llength $touched_nets] == 0 } {
  utl::error FLW 951 "Slew step: [sta::max_slew_violation_count] pins are over the limit, but repair_design changed nothing."
}
set destroyed 0
foreach name $touched_nets {
  set net [$block findNet $name]
  if { $net ne "NULL" && [$net getWire] ne "NULL" } {
    odb::dbWire_destroy [$net getWire]
    incr destroyed
  }
}
lappend report_lines [format "slew step: %d cells added, %d resized, %d removed, %d moved, %d nets touched, %d wires removed" \
  $added $resized $removed $moved [llength $touched_nets] $destroyed]
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_slew.rpt
lappend report_lines {*}[repair_figures "slew step, edited"]

# DETAILED ROUTE
source [file dirname [info script]]/route.tcl
lassign [eco_route $block $touched_nets $changed_boxes $::env(REPORTS_DIR)/5_route_drc_slew.rpt] violations route_lines
lappend report_lines {*}$route_lines

# FILL AND SUPPLIES
filler_placement $::env(FILL_CELLS)
check_placement
global_connect

# RESULTS
# A route with markers leaves its database and the nets for the reroute rounds.
if { $violations > 0 || ![design_is_routed] } {
  write_db $::env(RESULTS_DIR)/6_1_fill-failed.odb
  eco_write_next_nets $::env(RESULTS_DIR)/reroute_nets.txt
  write_report $report_lines
  utl::error FLW 952 "Slew step: the detailed route left $violations violations or unrouted nets."
}
write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_report $report_lines
