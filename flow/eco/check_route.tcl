# DATABASE
read_db $::env(ECO_CHECK_SOURCE)
set block [ord::get_db_block]
source [file dirname [info script]]/route.tcl
set ::eco_obstruction_shapes {}

# NETS ROUTED BY THE STAGE
set routed [dict create]
set channel [open $::env(ECO_CHECK_NETS)]
while { [gets $channel line] >= 0 } {
  if { [string trim $line] ne "" } {
    dict set routed [string trim $line] 1
  }
}
close $channel
if { [dict size $routed] == 0 } {
  utl::error FLW 990 "Route check: $::env(ECO_CHECK_NETS) names no net."
}

# CHECK
# A round can end with no marker in the router's own count and still leave some: part-signoff-5's
# fresh check found 12 corner-spacing markers on M2 and M3 beside a net routed in round 1, against
# held wires that were not drawn as obstructions. The checker is therefore run on the whole
# database, and a marker that names a net of the stage sends the nets that it names to another
# round. Markers on other nets only are the base route's and are left alone here.
# The check covers the routed nets' wires and 2 um around them. A check of the whole partition
# took 27.5 GB.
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
set margin [expr { 2 * [$block getDbUnitsPerMicron] }]
set die [$block getDieArea]
set area [list [expr { max([$die xMin], [lindex $area 0] - $margin) }] [expr { max([$die yMin], [lindex $area 1] - $margin) }] \
  [expr { min([$die xMax], [lindex $area 2] + $margin) }] [expr { min([$die yMax], [lindex $area 3] + $margin) }]]
utl::info FLW 994 "Route check: area [lmap value $area { expr { $value / double([$block getDbUnitsPerMicron]) } }] um."
file delete $::env(ECO_CHECK_REPORT)
drt::check_drc -box $area -output_file $::env(ECO_CHECK_REPORT)
eco_marker_nets $block $::env(ECO_CHECK_REPORT) $routed

# RECHECK OF EACH MARKER
# A check over a large area also reports markers on lines where its tiles meet: on the base route,
# end-of-line markers at y = 75.78 um left no marker when checked again in a 5 by 4 um box around
# them. Each marker is therefore checked again in a box 2 um around it, and kept only if a marker
# on its layer comes back there.
set reach [expr { 2 * [$block getDbUnitsPerMicron] }]
set recheck [file rootname $::env(ECO_CHECK_REPORT)]_recheck.rpt
set names [dict create]
set kept 0
foreach entry $::eco_marker_entries {
  lassign $entry layer x1 y1 x2 y2 entry_names
  drt::check_drc -box [list [expr { $x1 - $reach }] [expr { $y1 - $reach }] [expr { $x2 + $reach }] [expr { $y2 + $reach }]] \
    -output_file $recheck
  set found 0
  set channel [open $recheck]
  while { [gets $channel line] >= 0 } {
    if { [regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)} $line -> \
            rx1 ry1 rx2 ry2 rlayer] } {
      set bin [$block getDbUnitsPerMicron]
      if { $rlayer eq $layer && $rx1 * $bin <= $x2 + 100 && $rx2 * $bin >= $x1 - 100 && \
           $ry1 * $bin <= $y2 + 100 && $ry2 * $bin >= $y1 - 100 } {
        set found 1
      }
    }
  }
  close $channel
  if { $found } {
    incr kept
    foreach name $entry_names {
      dict set names $name 1
    }
  }
}
utl::info FLW 995 "Route check: $kept of $::eco_marker_count markers on the stage's nets found again."
set ::eco_marker_count $kept
set names [dict keys $names]

# RESULT
if { $::eco_marker_count > 0 } {
  file rename -force $::env(ECO_CHECK_SOURCE) $::env(ECO_CHECK_FAILED)
  set ::eco_next_nets $names
  eco_write_next_nets $::env(ECO_CHECK_NEXT)
  utl::error FLW 991 "Route check: $::eco_marker_count markers on the stage's nets, [llength $names] nets for another round."
}
utl::info FLW 992 "Route check: no marker on the [dict size $routed] nets of the stage."
