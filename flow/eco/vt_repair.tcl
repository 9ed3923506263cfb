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
set routed $::env(RESULTS_DIR)/6_1_fill.odb
read_db $routed
source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]

# EXTRACTION
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(OBJECTS_DIR)/eco.spef
foreach corner {slow typical fast} {
  read_spef -corner $corner $::env(OBJECTS_DIR)/eco.spef
}
set ::clock_tree_built 1
read_sdc $::env(PART_FUNC_SDC)
set_propagated_clock [all_clocks]

source [file dirname [info script]]/../repair/figures.tcl
set report_lines [repair_figures extracted]

set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}

# Only Vt swaps are made here. They keep each footprint and its pins, so no cell moves and no
# wire changes, and the routed database stays as the reroute rounds left it.
# Without an incremental global route open, swapMaster crashes in the router's callback.
global_route -start_incremental

# SLEW
# A held net that a reroute round moves can come out longer than it was (a 101-pin net of port 1
# went from 287 to 354 ps in part-eco-4). Each driver of a pin over the slew limit takes its SLVT
# twin, which gains a few ps where the wire does not dominate.
# report_check_types prints its report and returns nothing, so the report is caught.
with_output_to_variable slew_report { report_check_types -max_slew -violators -no_line_splits }
set slew_lines [split $slew_report \n]
set drivers {}
set over_pins 0
foreach line $slew_lines {
  if { ![regexp {^\s*(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> name] } {
    continue
  }
  incr over_pins
  set pin [get_pins -quiet $name]
  if { $pin eq "" } {
    continue
  }
  foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
    lappend drivers [sta::sta_to_db_inst [get_cells -of_objects $driver]]
  }
}
if { $over_pins == 0 && [sta::max_slew_violation_count] > 0 } {
  utl::error FLW 950 "[sta::max_slew_violation_count] pins are over the slew limit, but none was read from the report."
}
set slew_swaps 0
foreach inst [lsort -unique $drivers] {
  set master [[$inst getMaster] getName]
  set twin [regsub {_(R|L)$} $master _SL]
  if { $twin eq $master } {
    continue
  }
  set fast [[ord::get_db] findMaster $twin]
  if { $fast ne "NULL" } {
    $inst swapMaster $fast
    incr slew_swaps
  }
}
lappend report_lines "slew repair: $slew_swaps drivers of pins over the slew limit swapped to SLVT"

# SETUP
repair_timing -setup -sequence vt_swap -skip_last_gasp -setup_margin 5
global_route -end_incremental

set swaps {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if { [dict get $masters [$inst getName]] ne $master } {
    lappend swaps [$inst getName] $master
  }
}
lappend report_lines "Vt repair: [expr { [llength $swaps] / 2 }] cells swapped in all"
lappend report_lines {*}[repair_figures repaired]

# RESULTS
# The swaps are made in a fresh copy of the routed database, since this session's copy has lost
# the router's patches in the extraction.
set written [odb::dbDatabase_create]
odb::read_db $written $routed
set written_block [[$written getChip] getBlock]
foreach { name master } $swaps {
  [$written_block findInst $name] swapMaster [$written findMaster $master]
}
odb::write_db $written $routed

set report [open $::env(REPORTS_DIR)/eco.rpt a]
puts $report [join $report_lines \n]
close $report
puts [join $report_lines \n]
