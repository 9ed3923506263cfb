proc snap_down {value grid} {
  return [expr {floor($value / $grid + 1e-6) * $grid}]
}

proc snap_up {value grid} {
  return [expr {ceil($value / $grid - 1e-6) * $grid}]
}

proc top_geometry {} {
  set part [[ord::get_db] findMaster dqs_part]
  if { $part eq "NULL" } {
    error "dqs_part has no LEF view"
  }
  set part_width [ord::dbu_to_microns [$part getWidth]]
  set part_height [ord::dbu_to_microns [$part getHeight]]

  # Partition origins sit on the sites and the M1 to M5 tracks in x (0.432 um) and on the rows and
  # the M4 tracks in y (2.16 um), so that the partition's pins line up with the top's tracks.
  set x_grid 0.432
  set y_grid 2.16
  set margin $::env(TOP_SIDE_MARGIN)
  set pitch [snap_down [expr {$part_width + $::env(TOP_CHANNEL_MAX)}] $x_grid]
  set channel [expr {$pitch - $part_width}]
  set part_y [expr {round($::env(TOP_SOUTH_STRIP) / $y_grid) * $y_grid}]
  set north [snap_up $::env(TOP_NORTH_STRIP) 0.27]

  set part_x {}
  for {set j 0} {$j < 4} {incr j} {
    lappend part_x [expr {$margin + $j * $pitch}]
  }
  # The east margin is as wide as a channel, since it holds the last command FIFO.
  set die_width [expr {$margin + 4 * $part_width + 4 * $channel}]
  set die_height [expr {$part_y + $part_height + $north}]

  return [dict create part_width $part_width part_height $part_height channel $channel \
    part_x $part_x part_y $part_y die_width $die_width die_height $die_height]
}
