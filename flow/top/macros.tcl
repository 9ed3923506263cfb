source $::env(TOP_FLOW_DIR)/geometry.tcl
set geometry [top_geometry]
set block [ord::get_db_block]
set part_width [dict get $geometry part_width]
set part_height [dict get $geometry part_height]
set part_y [dict get $geometry part_y]

proc find_macro {block pattern master} {
  set found {}
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]] } {
      lappend found $inst
    }
  }
  if { [llength $found] != 1 } {
    error "expected one $master matching $pattern, found [llength $found]"
  }
  return [lindex $found 0]
}

# PARTITIONS
for {set j 0} {$j < 4} {incr j} {
  set inst [find_macro $block u_part$j dqs_part]
  set x [lindex [dict get $geometry part_x] $j]
  place_macro -macro_name [$inst getName] -location [list $x $part_y] -orientation R0 -exact
  $inst setPlacementStatus FIRM
}

# COMMAND FIFOS
# Each stands at the north end of the channel east of its partition, the last one in the east
# margin, with its pins (west edge of the LEF, mirrored) facing the open side of the channel, where
# its wires rise to the north strip. With two FIFOs in one channel, the wires of the lower one
# rose past the pins of the upper one through the 3 um beside it (16 of the 18 route markers of
# top-signoff-9). Only R0 and MY keep the pins on the M4 tracks.
set fifo_height 28.0
set gap 0.432
set fifo_top [snap_down [expr {$part_y + $part_height - $fifo_height}] 0.048]
set fifo_places {}
foreach x [dict get $geometry part_x] {
  lappend fifo_places [list [snap_up [expr {$x + $part_width + $gap}] 0.048] $fifo_top MY]
}
for {set j 0} {$j < 4} {incr j} {
  set inst [find_macro $block "u_fifo$j*" fakeregfile_64x64]
  lassign [lindex $fifo_places $j] x y orientation
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
}
