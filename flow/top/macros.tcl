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
# Each stands at the north end of a channel beside its partition, with its pins (west edge of the
# LEF) facing the open side of the channel, where its wires rise to the north strip. FIFOs 1 and 2
# share the middle channel, one above the other. Only R0 and MY keep the pins on the M4 tracks.
set fifo_width 8.36
set fifo_height 28.0
set gap 0.432
set fifo_top [snap_down [expr {$part_y + $part_height - $fifo_height}] 0.048]
set fifo_lower [snap_down [expr {$fifo_top - $fifo_height - 1.08}] 0.048]
set part_x [dict get $geometry part_x]
set fifo_places [list \
  [list [snap_up [expr {[lindex $part_x 0] + $part_width + $gap}] 0.048] $fifo_top MY] \
  [list [snap_up [expr {[lindex $part_x 1] + $part_width + $gap}] 0.048] $fifo_top MY] \
  [list [snap_down [expr {[lindex $part_x 2] - $gap - $fifo_width}] 0.048] $fifo_lower R0] \
  [list [snap_down [expr {[lindex $part_x 3] - $gap - $fifo_width}] 0.048] $fifo_top R0]]
for {set j 0} {$j < 4} {incr j} {
  set inst [find_macro $block "u_fifo$j*" fakeregfile_64x64]
  lassign [lindex $fifo_places $j] x y orientation
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
}
