# DATABASE AND ROUTER SETUP
read_db $::env(ECO_REROUTE_SOURCE)
set block [ord::get_db_block]
foreach variable {ECO_REROUTE_SETUP ECO_REROUTE_PREPARE ECO_REROUTE_FINISH} {
  if { ![info exists ::env($variable)] } {
    set ::env($variable) ""
  }
}
if { ![info exists ::env(ECO_REROUTE_FILL)] } {
  set ::env(ECO_REROUTE_FILL) 1
}
if { $::env(ECO_REROUTE_SETUP) ne "" } {
  source $::env(ECO_REROUTE_SETUP)
}

# NETS OF THE LAST ROUND'S MARKERS
set names {}
set channel [open $::env(ECO_REROUTE_NETS)]
while { [gets $channel line] >= 0 } {
  if { [string trim $line] ne "" } {
    lappend names [string trim $line]
  }
}
close $channel
if { [llength $names] == 0 } {
  utl::error FLW 980 "Reroute: $::env(ECO_REROUTE_NETS) names no net."
}

# GLOBAL ROUTE
# Each net gets new guides, and its old wire is removed.
remove_fillers
if { $::env(ECO_REROUTE_PREPARE) ne "" } {
  source $::env(ECO_REROUTE_PREPARE)
}
global_route -start_incremental
foreach name $names {
  set net [$block findNet $name]
  if { $net eq "NULL" } {
    utl::error FLW 981 "Reroute: net $name is not in the database."
  }
  if { [$net getWire] ne "NULL" } {
    odb::dbWire_destroy [$net getWire]
  }
  grt::add_net_to_route $net
}
global_route -end_incremental
if { $::env(ECO_REROUTE_FINISH) ne "" } {
  source $::env(ECO_REROUTE_FINISH)
}

# DETAILED ROUTE
source [file dirname [info script]]/route.tcl

# A round of a few dozen nets can draw obstructions further from their guides at little cost.
# The wires beside the markers that part-signoff-5 found had probably left their guides by more
# than the first round's margin. Longer lists keep the first round's margin, which draws fewer
# shapes.
if { [llength $names] <= 40 } {
  set ::eco_obstruction_margin 2000
}
# The router's stubborn-tiles iteration (number 5, counted from 0) grew round 2 of the
# partition's repair from 27 GB past 44 GB on 65 markers that iterations 3 and 4 had not lowered,
# so a stage can end its rounds sooner (the last iteration, inclusive) and leave the markers to
# the next round.
set passes 6
if { [info exists ::env(ECO_REROUTE_PASSES)] && $::env(ECO_REROUTE_PASSES) ne "" } {
  set passes $::env(ECO_REROUTE_PASSES)
}
lassign [eco_route $block $names {} $::env(ECO_REROUTE_REPORT) $passes] violations lines
puts [join $lines \n]

# FILL AND SUPPLIES
# A database from before the flow's fill step (the top's clean route) is left without fill.
if { $::env(ECO_REROUTE_FILL) } {
  filler_placement $::env(FILL_CELLS)
}
check_placement
global_connect

# RESULTS
# A clean database takes the result's name. Otherwise the database and the nets for another
# round are written beside it, and the stage fails.
file delete $::env(ECO_REROUTE_NEXT)
if { $violations > 0 || ![design_is_routed] } {
  write_db $::env(ECO_REROUTE_FAILED)
  eco_write_next_nets $::env(ECO_REROUTE_NEXT)
  utl::error FLW 982 "Reroute left $violations violations or unrouted nets."
}
write_db $::env(ECO_REROUTE_RESULT)
