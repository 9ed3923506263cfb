# Markers of the reference database for flow/eco/check_route.tcl. In tiles mode each line of
# ECO_CHECK_PLACES is a tile, checked with 2 um around it, and every marker centred inside it is
# written to ECO_CHECK_FOUND. In places mode each line is a marker's layer and box, and those that
# come back in a box 2 um around them are written.
read_db $::env(ECO_CHECK_REFERENCE)
set block [ord::get_db_block]
source [file dirname [info script]]/route.tcl
set ::eco_obstruction_shapes {}
set bin [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set margin [expr { 2 * $bin }]
set report [file rootname $::env(ECO_CHECK_FOUND)].rpt
set output [open $::env(ECO_CHECK_FOUND).part w]
set channel [open $::env(ECO_CHECK_PLACES)]
while { [gets $channel line] >= 0 } {
  if { $::env(ECO_CHECK_MODE) eq "tiles" } {
    if { [llength $line] != 4 } {
      utl::error FLW 985 "Reference check: cannot read the tile '$line'."
    }
    lassign $line ax1 ay1 ax2 ay2
    set box [list [expr { max([$die xMin], $ax1 - $margin) }] [expr { max([$die yMin], $ay1 - $margin) }] \
      [expr { min([$die xMax], $ax2 + $margin) }] [expr { min([$die yMax], $ay2 + $margin) }]]
    file delete $report
    drt::check_drc -box $box -output_file $report
    eco_marker_nets $block $report {}
    foreach entry $::eco_marker_entries {
      lassign $entry layer x1 y1 x2 y2
      set x [expr { ($x1 + $x2) / 2 }]
      set y [expr { ($y1 + $y2) / 2 }]
      if { $x >= $ax1 && $x < $ax2 && $y >= $ay1 && $y < $ay2 } {
        puts $output [lrange $entry 0 4]
      }
    }
  } else {
    if { [llength $line] != 5 } {
      utl::error FLW 987 "Reference check: cannot read the place '$line'."
    }
    if { [eco_marker_found $block {*}$line $report] } {
      puts $output $line
    }
  }
}
close $channel
close $output
file rename -force $::env(ECO_CHECK_FOUND).part $::env(ECO_CHECK_FOUND)
