# DATABASE
read_db $::env(ECO_CHECK_SOURCE)
set block [ord::get_db_block]
source [file dirname [info script]]/route.tcl
set ::eco_obstruction_shapes {}
set bin [$block getDbUnitsPerMicron]
set reference [expr { [info exists ::env(ECO_CHECK_REFERENCE)] ? $::env(ECO_CHECK_REFERENCE) : "" }]

# NETS ROUTED BY THE STAGE
set routed [dict create]
set channel [open $::env(ECO_CHECK_NETS)]
while { [gets $channel line] >= 0 } {
  if { [string trim $line] ne "" } {
    dict set routed [string trim $line] 1
  }
}
close $channel
# With a reference the whole die is checked, which still holds when the stage routed no net (a
# repair that changed nothing).
if { [dict size $routed] == 0 && $reference eq "" } {
  utl::error FLW 990 "Route check: $::env(ECO_CHECK_NETS) names no net."
}

# AREAS TO CHECK
# A round can end with no marker in the router's own count and still leave some, so each clean
# round is checked afresh. With a reference database (the one the stage started from) the whole
# die is checked and a marker counts when the reference has none at the same place: part-repair-8
# changed wires of nets that it never routed by name (11 markers around g_port[0].u_port/net7089),
# which a filter by net name missed. Without a reference only the routed nets' wires and 2 um
# around them are checked, and a marker counts when it names a routed net.
set die [$block getDieArea]
if { $reference ne "" } {
  set area [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
} else {
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  set area {}
  dict for {name unused} $routed {
    set net [$block findNet $name]
    if { $net eq "NULL" || [$net getWire] eq "NULL" } {
      continue
    }
    set iterator [odb::dbWirePathItr]
    $iterator begin [$net getWire]
    while { [$iterator getNextPath $path] } {
      while { [$iterator getNextShape $path_shape] } {
        set shape [$path_shape cget -shape]
        set box [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        if { $area eq "" } {
          set area $box
        } else {
          set area [list [expr { min([lindex $area 0], [lindex $box 0]) }] [expr { min([lindex $area 1], [lindex $box 1]) }] \
            [expr { max([lindex $area 2], [lindex $box 2]) }] [expr { max([lindex $area 3], [lindex $box 3]) }]]
        }
      }
    }
  }
  if { $area eq "" } {
    utl::error FLW 993 "Route check: no net of $::env(ECO_CHECK_NETS) has a wire."
  }
  set reach [expr { 2 * $bin }]
  set area [list [expr { max([$die xMin], [lindex $area 0] - $reach) }] [expr { max([$die yMin], [lindex $area 1] - $reach) }] \
    [expr { min([$die xMax], [lindex $area 2] + $reach) }] [expr { min([$die yMax], [lindex $area 3] + $reach) }]]
}

# The area is checked in tiles of 40 um, since one check of the whole partition took 34.5 GB.
# Each tile is checked with 2 um around it and keeps only the markers centred inside it.
set tile [expr { 40 * $bin }]
set margin [expr { 2 * $bin }]
set areas {}
for { set x [lindex $area 0] } { $x < [lindex $area 2] } { incr x $tile } {
  for { set y [lindex $area 1] } { $y < [lindex $area 3] } { incr y $tile } {
    lappend areas [list $x $y [expr { min([lindex $area 2], $x + $tile) }] [expr { min([lindex $area 3], $y + $tile) }]]
  }
}

# CHECK
set entries [dict create]
set count 0
set skipped 0
foreach area $areas {
  lassign $area ax1 ay1 ax2 ay2
  set box [list [expr { max([$die xMin], $ax1 - $margin) }] [expr { max([$die yMin], $ay1 - $margin) }] \
    [expr { min([$die xMax], $ax2 + $margin) }] [expr { min([$die yMax], $ay2 + $margin) }]]
  utl::info FLW 994 "Route check: area [lmap value $box { expr { $value / double($bin) } }] um."
  file delete $::env(ECO_CHECK_REPORT)
  drt::check_drc -box $box -output_file $::env(ECO_CHECK_REPORT)
  eco_marker_nets $block $::env(ECO_CHECK_REPORT) [expr { $reference eq "" ? $routed : {} }]
  incr skipped $::eco_marker_skipped
  foreach entry $::eco_marker_entries {
    lassign $entry layer x1 y1 x2 y2
    set x [expr { ($x1 + $x2) / 2 }]
    set y [expr { ($y1 + $y2) / 2 }]
    if { $x < $ax1 || $x >= $ax2 || $y < $ay1 || $y >= $ay2 } {
      continue
    }
    incr count
    dict set entries [lrange $entry 0 4] [lindex $entry 5]
  }
}
utl::info FLW 997 "Route check: $count markers in [llength $areas] areas, [dict size $entries] places, $skipped on no routed net."

# MARKERS OF THE REFERENCE
# The checker also reports false markers where its own tiles meet (408 of 412 on a probed copy of
# part-route-6). They fall on the same places in the reference, which is checked over the same
# boxes in a session of its own, so only the places that the reference lacks are checked again.
# The reference's places are kept beside the report for later rounds.
proc run_reference { mode places found } {
  set ::env(ECO_CHECK_MODE) $mode
  set ::env(ECO_CHECK_PLACES) $places
  set ::env(ECO_CHECK_FOUND) $found
  file delete $found
  exec openroad -exit -no_init -no_splash -threads [ord::thread_count] \
    [file dirname [info script]]/check_reference.tcl >@ stdout 2>@ stderr
  if { ![file exists $found] } {
    utl::error FLW 998 "Route check: the reference check wrote no $found."
  }
  set result {}
  set channel [open $found]
  while { [gets $channel line] >= 0 } {
    if { [string trim $line] ne "" } {
      lappend result [string trim $line]
    }
  }
  close $channel
  return $result
}
if { $reference ne "" } {
  set tiles [file join [file dirname $::env(ECO_CHECK_REPORT)] reference_tiles.txt]
  set tile_markers [file join [file dirname $::env(ECO_CHECK_REPORT)] reference_markers.txt]
  if { ![file exists $tile_markers] || [file mtime $tile_markers] < [file mtime $reference] } {
    set channel [open $tiles w]
    foreach area $areas {
      puts $channel $area
    }
    close $channel
    run_reference tiles $tiles $tile_markers
  }
  set channel [open $tile_markers]
  set shared 0
  while { [gets $channel line] >= 0 } {
    if { [dict exists $entries [string trim $line]] } {
      dict unset entries [string trim $line]
      incr shared
    }
  }
  close $channel
  utl::info FLW 986 "Route check: $shared places also hold a marker in the reference, [dict size $entries] left."
}

# RECHECK OF EACH MARKER
set recheck [file rootname $::env(ECO_CHECK_REPORT)]_recheck.rpt
set kept [dict create]
dict for {place entry_names} $entries {
  if { [eco_marker_found $block {*}$place $recheck] } {
    dict set kept $place $entry_names
  }
}
utl::info FLW 995 "Route check: [dict size $kept] of [dict size $entries] markers found again."

# COMPARISON WITH THE REFERENCE
# The reference is read in a session of its own, which checks each kept marker's place there.
if { $reference ne "" && [dict size $kept] > 0 } {
  set places [file rootname $::env(ECO_CHECK_REPORT)]_places.txt
  set channel [open $places w]
  dict for {place entry_names} $kept {
    puts $channel $place
  }
  close $channel
  set shared 0
  foreach place [run_reference places $places [file rootname $::env(ECO_CHECK_REPORT)]_reference.txt] {
    dict unset kept $place
    incr shared
  }
  utl::info FLW 999 "Route check: $shared of them also in the reference $reference."
}
set names [dict create]
dict for {place entry_names} $kept {
  utl::info FLW 989 "Route check: marker on [lindex $place 0] at [lmap value [lrange $place 1 end] { expr { $value / double($bin) } }] um, nets $entry_names."
  foreach name $entry_names {
    dict set names $name 1
  }
}
set names [dict keys $names]

# RESULT
if { [dict size $kept] > 0 } {
  file rename -force $::env(ECO_CHECK_SOURCE) $::env(ECO_CHECK_FAILED)
  if { [llength $names] == 0 } {
    utl::error FLW 988 "Route check: [dict size $kept] markers name no signal net to route again."
  }
  set ::eco_next_nets $names
  eco_write_next_nets $::env(ECO_CHECK_NEXT)
  utl::error FLW 991 "Route check: [dict size $kept] markers, [llength $names] nets for another round."
}
utl::info FLW 992 "Route check: no new marker after the stage's [dict size $routed] routed nets."
