# LIBRARIES AND DATABASE
# The typical corner is loaded only to read clock pin slew, which is judged there.
suppress_message STA 1212
suppress_message STA 1140
define_corners slow typical fast
foreach {corner libs} [list slow $::env(SLOW_LIB_FILES) typical $::env(PART_TYPICAL_LIB_FILES) \
                         fast $::env(FAST_LIB_FILES)] {
  foreach lib $libs {
    read_liberty -corner $corner $lib
  }
}
read_db $::env(PART_REPAIR_SOURCE)/6_final.odb
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
source $::env(FASTROUTE_TCL)

# PARASITICS
# Sign-off's own extraction is read for each corner. The flow's extraction is the fallback, and
# it reads a few ps away from sign-off's at the fast corner. A sign-off extraction older than the
# database belongs to an earlier route.
foreach {corner name} {slow SS typical TT fast FF} {
  set spef $::env(PART_SIGNOFF_PARASITICS)/$name.spef
  if { ![file exists $spef] || [file mtime $spef] < [file mtime $::env(PART_REPAIR_SOURCE)/6_final.odb] } {
    utl::warn FLW 930 "No current sign-off parasitics in $spef, so the flow's 6_final.spef is read for $corner."
    set spef $::env(PART_REPAIR_SOURCE)/6_final.spef
  }
  read_spef -corner $corner $spef
}
report_parasitic_annotation

set ::clock_tree_built 1
read_sdc $::env(PART_FUNC_SDC)
set_propagated_clock [all_clocks]

source [file dirname [info script]]/figures.tcl
set report_lines [repair_figures before]

# ECO START
set block [ord::get_db_block]
remove_fillers
global_route -start_incremental

# Nets that the edits touch are estimated from placement, and every other net keeps its extracted
# parasitics.
est::set_parasitics_src placement

set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
set touched_nets {}

# REGISTER FILE CLOCK LEAVES
# The tree hook hangs both clock pins of each register file (25 fF each) on the leaf net of its
# nearest flop, after the tree builder has sized that leaf for a few flops. The leaf buffer then
# drives three times its load over the long wire to the macro's edge, and the flops on that net
# saw up to 92 ps of slew at TT. Each register file gets a leaf buffer of its own, beside its pins
# and fed from the same branch as the old leaf, which keeps its insertion delay.
set clock_buffer BUFx12_ASAP7_75t_L
set clock_leaves 0
set microns [$block getDbUnitsPerMicron]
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
  if { $leaf_driver eq "NULL" || [llength [$leaf getITerms]] <= [llength $pins] + 1 } {
    continue
  }
  set branch [[$leaf_driver findITerm A] getNet]

  # The buffer goes 4 um from the pins towards the old leaf buffer.
  lassign [[lindex $pins 0] getAvgXY] found pin_x pin_y
  lassign [$leaf_driver getLocation] driver_x driver_y
  set distance [expr { max(hypot($driver_x - $pin_x, $driver_y - $pin_y), 1.0) }]
  set step [expr { min(4.0 * $microns, $distance) / $distance }]
  set x [expr { ($pin_x + ($driver_x - $pin_x) * $step) / $microns }]
  set y [expr { ($pin_y + ($driver_y - $pin_y) * $step) / $microns }]

  lappend touched_nets [$leaf getName]
  set load_pins {}
  foreach iterm $pins {
    $iterm disconnect
    $iterm connect $branch
    lappend load_pins [get_pins [string map {\\ {}} [$inst getName]]/[[$iterm getMTerm] getName]]
  }
  set name [regsub -all {[^A-Za-z0-9_]} [string map {\\ {}} [$inst getName]] _]
  insert_buffer -buffer_cell $clock_buffer -net [get_nets [$branch getName]] -load_pins $load_pins \
    -location [list $x $y] -buffer_name clkbuf_macro_$name -net_name clknet_macro_$name
  lappend touched_nets [$branch getName]
  incr clock_leaves
  puts [format "Clock leaf: %s on its own %s at (%.1f, %.1f), off %s" [$inst getName] $clock_buffer \
    $x $y [$leaf getName]]
}

# SCAN OUTPUT BUFFERS
# The chains are stitched after the flow buffers the ports, so each scan_out is still driven by
# the last flop of its chain.
set port_buffer BUFx2_ASAP7_75t_L
set port_buffers 0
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
  lappend touched_nets [$net getName]
  insert_buffer -buffer_cell $port_buffer -net [get_nets [$net getName]] \
    -load_pins [get_ports [$bterm getName]] \
    -location [list [expr { $port_x / double($microns) }] [expr { $port_y / double($microns) - 1.0 }]] \
    -buffer_name output_scan_out_$index -net_name net_scan_out_$index
  incr port_buffers
}

# SLEW
# The route can leave a pin a few ps over the slew limit at one corner of sign-off's extraction
# (11 scan-enable pins of u_cfg at FF behind one BUFx10 in part-route-8), which the flow's own
# report at SS does not show. Their drivers are repaired here, with every corner loaded.
repair_design -slew_margin 0 -cap_margin 0

# LOAD SPLITS
# repair_design left the 64 data pins of u_cfg's class and group quantum registers that share
# one write data bit (one BUFx10 over the block's width) at 323.2 ps against 320 ps at FF in
# sign-off's extraction (part-signoff-12). The loads of each net that still has a pin over the
# limit are split, and the half farther from the driver gets a buffer of the driver's own cell at
# its centre.
# report_check_types prints its report and returns nothing, so the report is caught.
with_output_to_variable slew_report { report_check_types -max_slew -violators -no_line_splits }
set split_nets {}
foreach line [split $slew_report \n] {
  if { [regexp {^\s*(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> name] } {
    set pin [get_pins -quiet $name]
    if { $pin ne "" } {
      lappend split_nets [get_full_name [get_nets -of_objects $pin]]
    }
  }
}
set load_splits 0
foreach net_name [lsort -unique $split_nets] {
  set net [$block findNet $net_name]
  set driver NULL
  set loads {}
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      set driver $iterm
    } else {
      lassign [$iterm getAvgXY] found x y
      lappend loads [list $iterm $x $y]
    }
  }
  if { $driver eq "NULL" || [llength $loads] < 4 } {
    continue
  }
  lassign [$driver getAvgXY] found driver_x driver_y
  set by_distance [lsort -real -index 0 [lmap load $loads {
    list [expr { abs([lindex $load 1] - $driver_x) + abs([lindex $load 2] - $driver_y) }] {*}$load
  }]]
  set far [lrange $by_distance [expr { [llength $by_distance] / 2 }] end]
  set load_pins {}
  set sum_x 0.0
  set sum_y 0.0
  foreach load $far {
    lassign $load distance iterm x y
    lappend load_pins [get_pins [string map {\\ {}} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]]
    set sum_x [expr { $sum_x + $x }]
    set sum_y [expr { $sum_y + $y }]
  }
  set centre [list [expr { $sum_x / [llength $far] / $microns }] [expr { $sum_y / [llength $far] / $microns }]]
  lappend touched_nets $net_name
  insert_buffer -buffer_cell [[[$driver getInst] getMaster] getName] -net [get_nets $net_name] \
    -load_pins $load_pins -location $centre -buffer_name slew_split_$load_splits \
    -net_name net_slew_split_$load_splits
  puts [format "Load split: %s, %d of %d loads behind slew_split_%d at (%.1f, %.1f)" $net_name \
    [llength $far] [llength $loads] $load_splits {*}$centre]
  incr load_splits
}

# TIMING REPAIR
# The clock edits move the register files' clocks by some ps either way, so setup and hold are
# repaired after them, each to a small margin. Setup repair adds no buffers: on part-route-4 a
# rebuffer stopped the stage with RSZ-0074 on a net whose global route the incremental router
# had not rebuilt, and sizes, swaps and clones serve a few ps.
repair_timing -setup -setup_margin $::env(PART_REPAIR_SETUP_MARGIN) -skip_buffer_removal -skip_buffering
repair_timing -hold -hold_margin $::env(PART_REPAIR_HOLD_MARGIN) -skip_buffer_removal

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

set destroyed 0
foreach name [lsort -unique $touched_nets] {
  set net [$block findNet $name]
  if { $net ne "NULL" && [$net getWire] ne "NULL" } {
    odb::dbWire_destroy [$net getWire]
    incr destroyed
  }
}
set counts [format "changes: %d clock leaf buffers, %d scan_out buffers, %d load splits, %d cells added in all, %d resized, %d removed, %d moved, %d nets rerouted" \
  $clock_leaves $port_buffers $load_splits $added $resized $removed $moved $destroyed]
puts $counts
lappend report_lines $counts

global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_repair.rpt

# Estimating every net from the global route would drop the extracted parasitics, so these
# figures keep them and estimate only the touched nets from placement.
lappend report_lines {*}[repair_figures edited]

# DETAILED ROUTE
# Only the touched nets, and those with wires over the changed cells, are routed. Every other
# net is held as it is, and its shapes near the routed nets are drawn as obstructions, since
# part-repair-3's route broke corner spacing against them (flow/eco/route.tcl). Later rounds for
# the nets of the markers run in sessions of their own.
source [file dirname [info script]]/../eco/route.tcl
lassign [eco_route $block [lsort -unique $touched_nets] $changed_boxes $::env(REPORTS_DIR)/5_route_drc.rpt] violations route_lines
lappend report_lines {*}$route_lines

# FILL AND SUPPLIES
filler_placement $::env(FILL_CELLS)
check_placement
global_connect

# RESULTS
# The database is written ahead of the extraction, which rewrites every wire in order and drops
# the router's patch shapes (75,117 RECT patches on part-route-3).
# A route with markers leaves its database and the nets for another round (make part-repair).
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
file copy -force $::env(RESULTS_DIR)/6_1_fill.sdc $::env(RESULTS_DIR)/6_final.sdc
if { $violations > 0 || ![design_is_routed] } {
  write_db $::env(RESULTS_DIR)/6_1_fill-failed.odb
  eco_write_next_nets $::env(RESULTS_DIR)/reroute_nets.txt
  set report [open $::env(REPORTS_DIR)/repair.rpt w]
  puts $report [join $report_lines \n]
  close $report
  puts [join $report_lines \n]
  utl::error FLW 931 "Detailed route left $violations violations or unrouted nets."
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
