read_db $::env(TOP_CLEAN_SOURCE)
set block [ord::get_db_block]
set microns [$block getDbUnitsPerMicron]

# MARKERS
# The router's own report of its last pass. Each marker names its sources as net:, iterm:,
# bterm: or inst: with the names escaped as in the database.
set markers {}
set entries 0
set report [open $::env(TOP_CLEAN_MARKERS)]
while { [gets $report line] >= 0 } {
  if { [regexp {^violation type: (.*)$} $line -> type] } {
    set sources {}
    incr entries
  } elseif { [regexp {^\s*srcs:(.*)$} $line -> text] } {
    set sources [regexp -all -inline {\S+} $text]
  } elseif { [regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)} $line -> \
                x1 y1 x2 y2 layer] } {
    lappend markers [list $type $layer $sources [list $x1 $y1 $x2 $y2]]
  }
}
close $report
if { $entries == 0 || [llength $markers] != $entries } {
  utl::error FLW 974 "[llength $markers] markers read from $entries entries of $::env(TOP_CLEAN_MARKERS)."
}
utl::info FLW 970 "[llength $markers] markers read from $::env(TOP_CLEAN_MARKERS)."

# NETS OF THE MARKERS
# A marker whose sources are all supply nets, macro obstructions or fixed pins cannot be mended
# by routing, and its cause lies in the floorplan, the pins or the grid. The stage stops on it
# before any routing.
set released [dict create]
set fixed_markers {}
foreach marker $markers {
  lassign $marker type layer sources
  set signal 0
  foreach source $sources {
    set name [string range $source [expr { [string first : $source] + 1 }] end]
    set net NULL
    switch -glob $source {
      net:* {
        set net [$block findNet $name]
        set found [expr { $net ne "NULL" }]
      }
      iterm:* {
        set iterm [$block findITerm $name]
        set found [expr { $iterm ne "NULL" }]
        if { $found } {
          set net [$iterm getNet]
        }
      }
      bterm:* {
        set bterm [$block findBTerm $name]
        set found [expr { $bterm ne "NULL" }]
        if { $found } {
          set net [$bterm getNet]
        }
      }
      default {
        set found 1
      }
    }
    if { !$found } {
      utl::error FLW 975 "A marker names $source, which is not in the database."
    }
    if { $net ne "NULL" && ![$net isSpecial] } {
      dict set released [$net getName] marker
      set signal 1
    }
  }
  if { !$signal } {
    lappend fixed_markers $marker
  }
}
foreach marker $fixed_markers {
  lassign $marker type layer sources box
  puts "not routable: $type on $layer at ($box): $sources"
}
if { [llength $fixed_markers] > 0 } {
  utl::error FLW 973 "[llength $fixed_markers] markers name no signal net, so no route can mend them."
}
utl::info FLW 971 "[dict size $released] nets named by the markers."

# PIN BOXES
# Held nets with a wire on M2 or below over a cell of a rerouted net are rerouted as well, so
# that they cannot shut its pins off (flow/eco/route.tcl). Nets within half a micron of a marker
# on its layer were rerouted as neighbours in a first version. On top-route-4's layout that took
# 77 long bus nets of the north strip in with 6 markers, and the route stalled at 23 violations,
# most of them on those buses.
#
# Only cells within 1 um of a marker count. No cell moved, so every other pin keeps the access
# that its held neighbours already left it. With every cell of the named bus nets, top-route-17
# rerouted 1,004 neighbours and drew 576,617 obstructions, and its first round grew past 46 GB.
# Within 5 um, top-route-18's first round rerouted 675 neighbours and ended at 66 violations from
# 57. Within 1 um the same database took 225 and ended at 23.
set reach [expr { 1 * $microns }]
set marker_boxes [lmap marker $markers {
  lassign [lindex $marker 3] x1 y1 x2 y2
  list [expr { round($x1 * $microns) - $reach }] [expr { round($y1 * $microns) - $reach }] \
    [expr { round($x2 * $microns) + $reach }] [expr { round($y2 * $microns) + $reach }]
}]
set boxes {}
set far_cells 0
dict for {name reason} $released {
  foreach iterm [[$block findNet $name] getITerms] {
    set inst [$iterm getInst]
    if { [[$inst getMaster] isBlock] } {
      continue
    }
    set box [$inst getBBox]
    set near 0
    foreach marker_box $marker_boxes {
      lassign $marker_box mx1 my1 mx2 my2
      if { [$box xMin] < $mx2 && [$box xMax] > $mx1 && [$box yMin] < $my2 && [$box yMax] > $my1 } {
        set near 1
        break
      }
    }
    if { !$near } {
      incr far_cells
      continue
    }
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
utl::info FLW 976 "[llength [lsort -unique $boxes]] cells of the named nets near a marker, $far_cells pins on cells farther away."

# GLOBAL ROUTE OF THE RELEASED NETS
# The route hooks set the layers and make dqs_part a CORE master around the global route, as in
# the route stage.
source $::env(TOP_FLOW_DIR)/route_prepare.tcl
global_route -start_incremental
set destroyed 0
dict for {name reason} $released {
  set net [$block findNet $name]
  if { [$net getWire] ne "NULL" } {
    odb::dbWire_destroy [$net getWire]
    incr destroyed
  }
  grt::add_net_to_route $net
}
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_clean.rpt
source $::env(TOP_FLOW_DIR)/route_finish.tcl

# DETAILED ROUTE
# Every other net is held as fixed shapes, with its shapes on M2 to M4 near the routed nets
# drawn as obstructions, in a round of six passes that ends ahead of the router's passes on
# stubborn tiles (flow/eco/route.tcl). Later rounds run in sessions of their own. On
# top-route-4's layout the count stood at 20 from pass 4 on, and the first such pass grew to
# 10 GB in two minutes (38 GB in top-route-6).
source $::env(TOP_FLOW_DIR)/../eco/route.tcl
set start [clock seconds]
lassign [eco_route $block [dict keys $released] [lsort -unique $boxes] \
  $::env(REPORTS_DIR)/5_route_clean_drc.rpt] violations route_lines
set seconds [expr { [clock seconds] - $start }]

# RESULTS
set lines [list "markers read: [llength $markers]" \
  "nets named by markers: [dict size $released]" \
  "wires destroyed: $destroyed" \
  {*}$route_lines \
  "detailed route: $violations violations in $seconds s"]
set summary [open $::env(REPORTS_DIR)/route_clean.rpt w]
puts $summary [join $lines \n]
close $summary
puts [join $lines \n]

if { $violations > 0 || ![design_is_routed] } {
  write_db [file rootname $::env(TOP_CLEAN_RESULT)]-failed.odb
  eco_write_next_nets [file rootname $::env(TOP_CLEAN_RESULT)]-nets.txt
  utl::error FLW 972 "The clean route left $violations violations or unrouted nets."
}
write_db $::env(TOP_CLEAN_RESULT)
