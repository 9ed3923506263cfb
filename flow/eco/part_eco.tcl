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
read_db $::env(PART_ECO_SOURCE_ODB)
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
source $::env(FASTROUTE_TCL)

# PARASITICS
# The routed database comes with the flow's extraction. A global-route database has none, and
# its nets are estimated from the guides.
set source_spef [file rootname $::env(PART_ECO_SOURCE_ODB)].spef
set ::clock_tree_built 1
read_sdc $::env(PART_FUNC_SDC)
set_propagated_clock [all_clocks]
if { [file exists $source_spef] } {
  foreach corner {slow typical fast} {
    read_spef -corner $corner $source_spef
  }
} else {
  utl::warn FLW 940 "No $source_spef beside the source database, so its nets are estimated from the global route."
  estimate_parasitics -global_routing
}

source [file dirname [info script]]/../repair/figures.tcl
set report_lines [repair_figures before]

# NET TABLE
# eco/class7_nets.py writes class7_ports from the source database's own netlist.
source $::env(PART_ECO_NETS)

# ECO START
set block [ord::get_db_block]
set start_time [clock seconds]
remove_fillers
global_route -start_incremental

set ::touched_nets {}
set ::changed_cells {}

proc eco_net { block name } {
  set net [$block findNet $name]
  if { $net eq "NULL" } {
    utl::error FLW 941 "ECO: no net $name in the database."
  }
  return $net
}

proc eco_inst { block name } {
  set inst [$block findInst $name]
  if { $inst eq "NULL" } {
    utl::error FLW 942 "ECO: no instance $name in the database."
  }
  return $inst
}

# Connects a pin to a net and notes both nets and the cell for the route.
proc eco_connect { inst pin net } {
  set iterm [$inst findITerm $pin]
  if { $iterm eq "NULL" } {
    utl::error FLW 943 "ECO: [$inst getName] has no pin $pin."
  }
  set old [$iterm getNet]
  if { $old ne "NULL" } {
    lappend ::touched_nets [$old getName]
    $iterm disconnect
  }
  $iterm connect $net
  lappend ::touched_nets [$net getName]
  lappend ::changed_cells $inst
}

# Takes the next free spare of a master in a port. Spare inputs are tied low and their outputs
# open, and both they and their tie nets are dont_touch, which odb enforces on connections. A
# spare in use becomes its SLVT twin, of the same footprint, since the masks lie on the S1 path
# to the macros' read address (6 ps of setup at SS on the global-route database).
proc eco_spare { port master } {
  set base [regsub {_ASAP7_75t_[A-Z]+$} $master {}]
  set key "$port $base"
  if { ![dict exists $::free_spares $key] || [llength [dict get $::free_spares $key]] == 0 } {
    utl::error FLW 944 "ECO: port $port has no free spare $base."
  }
  set inst [lindex [dict get $::free_spares $key] 0]
  dict set ::free_spares $key [lrange [dict get $::free_spares $key] 1 end]
  dict incr ::spares_used $key
  $inst setDoNotTouch 0
  set fast [[ord::get_db] findMaster ${base}_ASAP7_75t_SL]
  if { $fast ne "NULL" } {
    $inst swapMaster $fast
  }
  foreach iterm [$inst getITerms] {
    if { [$iterm isInputSignal] && [$iterm getNet] ne "NULL" } {
      [$iterm getNet] setDoNotTouch 0
    }
  }
  return $inst
}

proc eco_driver { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return [$iterm getInst]
    }
  }
  return NULL
}

# The copy of a net, behind its buffers, whose driver lies nearest to a cell. A register output
# is taken only when it has no buffered copy, since a long wire on it slows the paths it starts.
# Copies behind hold buffers are left alone, since they are late by design.
proc eco_tap { net inst } {
  set root $net
  while { [set driver [eco_driver $root]] ne "NULL" && [string match BUF* [[$driver getMaster] getName]] } {
    set root [[$driver findITerm A] getNet]
  }
  set copies {}
  set queue [list $root]
  while { [llength $queue] > 0 } {
    set queue [lassign $queue top]
    lappend copies $top
    foreach iterm [$top getITerms] {
      set load [$iterm getInst]
      if { [$iterm isInputSignal] && [string match BUF* [[$load getMaster] getName]] &&
           ![string match hold* [$load getName]] } {
        lappend queue [[$load findITerm Y] getNet]
      }
    }
  }
  set root_driver [eco_driver $root]
  if { [llength $copies] > 1 && $root_driver ne "NULL" && [[$root_driver getMaster] isSequential] } {
    set copies [lrange $copies 1 end]
  }
  lassign [$inst getLocation] x y
  set best $net
  set best_distance -1
  foreach copy $copies {
    set driver [eco_driver $copy]
    if { $driver eq "NULL" } {
      continue
    }
    lassign [$driver getLocation] copy_x copy_y
    set distance [expr { abs($copy_x - $x) + abs($copy_y - $y) }]
    if { $best_distance < 0 || $distance < $best_distance } {
      set best $copy
      set best_distance $distance
    }
  }
  return $best
}

# A gate from the spares of a port, with its inputs and a new output net. Each input is taken
# from the nearest copy of its net.
proc eco_gate { block port master inputs output_name } {
  set inst [eco_spare $port $master]
  foreach {pin net} $inputs {
    eco_connect $inst $pin [eco_tap $net $inst]
  }
  set output [odb::dbNet_create $block $output_name]
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] } {
      eco_connect $inst [[$iterm getMTerm] getName] $output
    }
  }
  return $output
}

# Moves the listed pins onto a net.
proc eco_move { block net pins } {
  foreach pair $pins {
    lassign $pair inst_name pin
    eco_connect [eco_inst $block $inst_name] $pin $net
  }
}

# Free spares by port and master, in the order of their names
set ::spares_used [dict create]
set ::free_spares [dict create]
set spare_names {}
foreach inst [$block getInsts] {
  if { [string match spare_p* [$inst getName]] && ![[$inst getMaster] isSequential] &&
       ![string match *tielo* [$inst getName]] } {
    lappend spare_names [$inst getName]
  }
}
foreach name [lsort -dictionary $spare_names] {
  set inst [$block findInst $name]
  regexp {^spare_p(\d)_} $name -> port
  dict lappend ::free_spares "$port [regsub {_ASAP7_75t_[A-Z]+$} [[$inst getMaster] getName] {}]" $inst
}

# CLASS-7 OVERRIDE
set tied 0
set ties {}
foreach inst [$block getInsts] {
  if { [string match spare_p*_tielo_* [$inst getName]] } {
    lappend ties $inst
  }
}
foreach entry $class7_ports {
  set port [dict get $entry port]

  # S1: the choice logic sees the waiting bits of classes 0 to 6 masked while class 7 waits.
  # Where a waiting bit also feeds class_round for s2_class_round, its gate is copied for the
  # choice, and the original keeps the class_round loads. The masks are built from the registers
  # behind class7_waiting, one gate from their outputs, since the waiting bits are on the path to
  # the macros' read address. A class is masked when it is paused, or when class 7 is seen and
  # not paused.
  lassign [dict get $entry waiting7_inputs] active_n head_n pause7_n
  set pause7 [eco_gate $block $port INVx2 [list A [eco_net $block $pause7_n]] eco_p${port}_pause7]

  # Two copies of the AND share the eight loads.
  set unseen7 {}
  foreach copy {0 1} {
    lappend unseen7 [eco_gate $block $port AND2x2 [list A [eco_net $block $active_n] B [eco_net $block $head_n]] \
      eco_p${port}_class7_unseen_$copy]
  }
  set waiting7 [eco_gate $block $port NOR2x1 [list A [lindex $unseen7 1] B $pause7] eco_p${port}_waiting7]

  # A pin that takes the inverted pause gets the mask through an INVx1, one gate more on the
  # path to the read address. Gates of one class share a mask.
  set masks [dict create]
  set copy_count 0
  foreach item [dict get $entry waiting] {
    lassign $item driver_name master pause_pin polarity class pause_n_name moves
    if { ![dict exists $masks "$class high"] } {
      dict set masks "$class high" [eco_gate $block $port OAI21x1 [list A1 [lindex $unseen7 [expr { $class / 4 }]] \
        A2 $pause7 B [eco_net $block $pause_n_name]] eco_p${port}_pause_$class]
    }
    if { $polarity eq "low" && ![dict exists $masks "$class low"] } {
      dict set masks "$class low" [eco_gate $block $port INVx1 [list A [dict get $masks "$class high"]] \
        eco_p${port}_pause_n_$class]
    }
    set pause [dict get $masks "$class $polarity"]
    set driver [eco_inst $block $driver_name]
    if { [llength $moves] == 0 } {
      eco_connect $driver $pause_pin $pause
    } else {
      set inputs {}
      foreach iterm [$driver getITerms] {
        set pin [[$iterm getMTerm] getName]
        if { [$iterm isInputSignal] } {
          lappend inputs $pin [expr { $pin eq $pause_pin ? $pause : [$iterm getNet] }]
        }
      }
      eco_move $block [eco_gate $block $port $master $inputs eco_p${port}_waiting_${class}_$copy_count] $moves
      incr copy_count
    }
  }

  # The choice's class_round is class_round or class7_waiting. Class 7's request term takes
  # class7_waiting on its not-spent input instead, off the class_round path, and other readers
  # of class_round in the choice take the masked copy. s2_class_round keeps the unmasked one.
  set term 0
  foreach item [dict get $entry not_spent7] {
    lassign $item net_name polarity moves
    if { $polarity eq "high" } {
      set masked [eco_gate $block $port OR2x2 [list A [eco_net $block $net_name] B $waiting7] \
        eco_p${port}_not_spent7_$term]
    } else {
      set masked [eco_gate $block $port NOR2x1 [list A [eco_net $block [lindex [dict get $entry spent7] 1]] \
        B $waiting7] eco_p${port}_spent7_$term]
    }
    eco_move $block $masked $moves
    incr term
  }
  set terms [lmap name [dict get $entry class_round_terms] { eco_net $block $name }]
  foreach name [dict get $entry class_round_inverters] {
    set inverted [eco_net $block $name]
    set loads {}
    foreach iterm [$inverted getITerms] {
      if { [$iterm isInputSignal] } {
        lappend loads [list [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
      }
    }
    if { [llength $terms] == 2 } {
      set masked [eco_gate $block $port AOI21x1 [list A1 [lindex $terms 0] A2 [lindex $terms 1] B $waiting7] \
        eco_p${port}_class_round_n]
    } else {
      set masked [eco_gate $block $port NOR2x1 [list A [lindex $terms 0] B $waiting7] eco_p${port}_class_round_n]
    }
    eco_move $block $masked $loads
  }
  # A term that is high while some class is eligible is cleared instead, by an AO22 with
  # class7_waiting's inverse as (class 7 unseen or paused). Four AO22 are kept for the class
  # pointer and class_spent[7], so further terms take an AND2 with an inverted class7_waiting.
  set term 0
  foreach item [dict get $entry class_round] {
    lassign $item root_name polarity moves
    set root [eco_net $block $root_name]
    if { $polarity eq "high" } {
      set masked [eco_gate $block $port OR2x2 [list A $root B $waiting7] eco_p${port}_class_round_$term]
    } elseif { [llength [dict get $::free_spares "$port AO22x1"]] > 4 } {
      set masked [eco_gate $block $port AO22x1 [list A1 $root A2 [lindex $unseen7 0] B1 $root B2 $pause7] \
        eco_p${port}_class_round_$term]
    } else {
      if { ![info exists not_waiting7] } {
        set not_waiting7 [eco_gate $block $port INVx1 [list A $waiting7] eco_p${port}_not_waiting7]
      }
      set masked [eco_gate $block $port AND2x2 [list A $root B $not_waiting7] eco_p${port}_class_round_$term]
    }
    eco_move $block $masked $moves
    incr term
  }
  unset -nocomplain not_waiting7

  # S2: s2_class == 7
  lassign [dict get $entry s2_class7] first second
  set pair [list A [eco_net $block $first] B [eco_net $block $second]]
  set s2_class7 [eco_gate $block $port AND2x2 $pair eco_p${port}_s2_class7]
  set s2_class7_n [eco_gate $block $port NAND2x1 $pair eco_p${port}_s2_class7_n]
  set reset_low [eco_net $block [dict get $entry reset_low]]

  # A class-7 grant holds the class pointer, ahead of the reset term.
  set bit 0
  foreach item [dict get $entry pointer] {
    lassign $item flop_name pointer_n_name
    set flop [eco_inst $block $flop_name]
    set next [[$flop findITerm D] getNet]
    set held [eco_gate $block $port NOR2x1 [list A [eco_net $block $pointer_n_name] B $reset_low] \
      eco_p${port}_pointer_held_$bit]
    set chosen [eco_gate $block $port AO22x1 [list A1 $s2_class7 A2 $held B1 $s2_class7_n B2 $next] \
      eco_p${port}_pointer_next_$bit]
    eco_connect $flop D $chosen
    incr bit
  }

  # A class-7 grant never sets class_spent[7]. It keeps the bit unless a class round clears it.
  lassign [dict get $entry spent7] flop_name spent7_n_name
  set flop [eco_inst $block $flop_name]
  set next [[$flop findITerm D] getNet]
  set kept [eco_gate $block $port OR2x2 [list A [eco_net $block $spent7_n_name] B $reset_low] \
    eco_p${port}_spent7_reset]
  set round [eco_gate $block $port NOR2x1 [list A [eco_net $block [dict get $entry s2_valid_n]] \
    B [eco_net $block [dict get $entry s2_class_round_n]]] eco_p${port}_round_granted]
  set held [eco_gate $block $port NOR2x1 [list A $kept B $round] eco_p${port}_spent7_held]
  set chosen [eco_gate $block $port AO22x1 [list A1 $s2_class7 A2 $held B1 $s2_class7_n B2 $next] \
    eco_p${port}_spent7_next]
  eco_connect $flop D $chosen

  # Class 7's deficit and owed flops load zero. Each takes the nearest spare tie, of any port,
  # since some of these flops lie far from their own port's group.
  foreach flop_name [dict get $entry class7_values] {
    set flop [eco_inst $block $flop_name]
    lassign [$flop getLocation] flop_x flop_y
    set nearest ""
    set best 0
    foreach tie $ties {
      lassign [$tie getLocation] tie_x tie_y
      set distance [expr { abs($tie_x - $flop_x) + abs($tie_y - $flop_y) }]
      if { $nearest eq "" || $distance < $best } {
        set nearest $tie
        set best $distance
      }
    }
    set low [[$nearest findITerm L] getNet]
    $low setDoNotTouch 0
    eco_connect $flop D $low
    incr tied
  }
}

# CHANGE COUNTS
set used 0
set kinds [dict create]
set by_port [dict create]
foreach key [lsort [dict keys $::spares_used]] {
  lassign $key port base
  set count [dict get $::spares_used $key]
  incr used $count
  dict incr kinds $base $count
  dict lappend by_port $port "$count $base"
}
foreach port [lsort [dict keys $by_port]] {
  lappend report_lines "port $port: [join [dict get $by_port $port] {, }]"
}
set cell_line "changes: $used spare gates used ([join [lmap {base count} [lsort -stride 2 $kinds] { list $count $base }] {, }]), 0 cells added, moved or removed"
set ::touched_nets [lsort -unique $::touched_nets]
set changed_boxes {}
foreach inst [lsort -unique $::changed_cells] {
  set box [$inst getBBox]
  lappend changed_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set destroyed 0
foreach name $::touched_nets {
  set net [$block findNet $name]
  if { $net ne "NULL" && [$net getWire] ne "NULL" } {
    odb::dbWire_destroy [$net getWire]
    incr destroyed
  }
}
lappend report_lines $cell_line "D pins tied low: $tied" "nets changed: [llength $::touched_nets], $destroyed of them with a wire destroyed"
puts [join [lrange $report_lines end-6 end] \n]

global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt

# On a global-route source every net is estimated again from the new guides. On a routed source
# the SPEF still holds the old parasitics of the changed nets, so the figures wait for the
# extraction after the route.
if { ![file exists $source_spef] } {
  estimate_parasitics -global_routing
  lappend report_lines {*}[repair_figures edited]
}

# The global-route database of the partition is for the early equivalence run only: it has no
# detailed routes to hold, so the stage stops after the edits.
if { [info exists ::env(PART_ECO_EDITS_ONLY)] && $::env(PART_ECO_EDITS_ONLY) } {
  write_db $::env(RESULTS_DIR)/6_0_eco_edits.odb
  set report [open $::env(REPORTS_DIR)/eco.rpt w]
  puts $report [join $report_lines \n]
  close $report
  report_checks -path_delay max -corner slow -format full_clock_expanded -fields {fanout cap slew} \
    -digits 1 > $::env(REPORTS_DIR)/eco_edits_setup.rpt
  exit 0
}

# DETAILED ROUTE
# Only the changed nets, and those with wires over the changed cells, are routed. Every other
# net is held as it is, and its shapes near the routed nets are drawn as obstructions
# (flow/eco/route.tcl). Later rounds for the nets of the markers run in sessions of their own.
source [file dirname [info script]]/route.tcl
lassign [eco_route $block $::touched_nets $changed_boxes $::env(REPORTS_DIR)/5_route_drc.rpt] violations route_lines
lappend report_lines {*}$route_lines

# FILL AND SUPPLIES
filler_placement $::env(FILL_CELLS)
check_placement
global_connect

# RESULTS
# The database is written ahead of the extraction, which drops the router's patch shapes.
# A route with markers leaves its database and the nets for another round (make part-eco).
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
file copy -force $::env(RESULTS_DIR)/6_1_fill.sdc $::env(RESULTS_DIR)/6_final.sdc
if { $violations > 0 || ![design_is_routed] } {
  write_db $::env(RESULTS_DIR)/6_1_fill-failed.odb
  eco_write_next_nets $::env(RESULTS_DIR)/reroute_nets.txt
  set report [open $::env(REPORTS_DIR)/eco.rpt w]
  puts $report [join $report_lines \n]
  close $report
  puts [join $report_lines \n]
  utl::error FLW 945 "Detailed route left $violations violations or unrouted nets."
}
write_db $::env(RESULTS_DIR)/6_1_fill.odb
lappend report_lines "ECO stage before extraction: [expr { [clock seconds] - $start_time }] s"

# The setup and slew repair by Vt swaps runs after the last reroute round (flow/eco/vt_repair.tcl).

set report [open $::env(REPORTS_DIR)/eco.rpt w]
puts $report [join $report_lines \n]
close $report
puts [join $report_lines \n]
