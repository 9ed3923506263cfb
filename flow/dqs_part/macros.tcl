# PORT SLICES
# Port k owns the k-th quarter of the core, west to east. Its queue macro stands at the south
# edge at the slice's west side and its group macro above it, both mirrored (MY) so that the
# left-edge pins face east into the slice's logic.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set site [[lindex [$block getRows] 0] getSite]
set site_width [$site getWidth]
set row_height [$site getHeight]
set slice_width [expr { ([$core xMax] - [$core xMin]) / 4 }]
set slice_width [expr { $slice_width - $slice_width % $site_width }]
set gap [expr { int(ceil($::env(PART_MACRO_HALO_Y) * $dbu / $row_height)) * $row_height }]

# M4 TRACKS
# The register file pins are 24 nm squares on M4. A macro on an arbitrary row leaves them
# between two M4 tracks, and the detailed router then finds no path to some of them (DRT-0255).
# Each macro therefore goes to the first row at or above its place that puts its pins on the
# tracks, which is at most eight rows up.
set track_y [[$block findTrackGrid [[ord::get_db_tech] findLayer M4]] getGridY]
set track_origin [lindex $track_y 0]
set track_pitch [expr { [lindex $track_y 1] - $track_origin }]

proc on_track_row { master y row_height track_origin track_pitch } {
  set offset NULL
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        if { $offset eq "NULL" && [[$box getTechLayer] getName] eq "M4" && [$mterm getSigType] eq "SIGNAL" } {
          set offset [expr { ([$box yMin] + [$box yMax]) / 2 }]
        }
      }
    }
  }
  if { $offset eq "NULL" } {
    utl::error FLW 915 "[$master getName] has no signal pin on M4."
  }
  for { set step 0 } { $step < 8 } { incr step } {
    if { ($y + $offset - $track_origin) % $track_pitch == 0 } {
      return $y
    }
    incr y $row_height
  }
  utl::error FLW 916 "No row puts the pins of [$master getName] on the M4 tracks."
}

# The port slice is u_port<k>, or g_port[k].u_port where the RTL builds the slices in a loop.
proc find_macro { block port memory } {
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] isBlock] &&
         [regexp {^(?:u_port(\d)|g_port\\?\[(\d)\\?\]\.u_port)[./](\w+)[./]u_macro$} [$inst getName] \
           -> plain looped found] && "$plain$looped" eq $port && $found eq $memory } {
      return $inst
    }
  }
  utl::error FLW 905 "No macro u_port${port}/${memory}/u_macro in the netlist."
}

for { set port 0 } { $port < 4 } { incr port } {
  set queue [find_macro $block $port u_queue_ram]
  set group [find_macro $block $port u_group_ram]
  set x [expr { [$core xMin] + $port * $slice_width }]
  set queue_y [on_track_row [$queue getMaster] [$core yMin] $row_height $track_origin $track_pitch]
  set queue_top [expr { $queue_y + [[$queue getMaster] getHeight] }]
  set group_y [expr { $queue_y + int(ceil(($queue_top - $queue_y) / double($row_height))) * $row_height + $gap }]
  set group_y [on_track_row [$group getMaster] $group_y $row_height $track_origin $track_pitch]
  foreach {inst y} [list $queue $queue_y $group $group_y] {
    $inst setOrient MY
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    puts [format "Macro %s at %.3f %.3f MY" [$inst getName] [expr { $x / double($dbu) }] \
      [expr { $y / double($dbu) }]]
  }
}

# HOLD BUFFER SPACE
# Each macro input needs about five hold buffers near its pin. A soft blockage beside the pin
# edge keeps global placement out of a band that holds them at 70% fill, and legalization
# and timing repair may still use it.
set buffer [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
set buffer_area [expr { [$buffer getWidth] * double([$buffer getHeight]) }]
set pin_halo [expr { round($::env(PART_MACRO_HALO_X) * $dbu) }]
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  set inputs 0
  foreach mterm [[$inst getMaster] getMTerms] {
    if { [$mterm getIoType] eq "INPUT" && [$mterm getSigType] ne "CLOCK" &&
         ![regexp {clk} [$mterm getName]] } {
      incr inputs
    }
  }
  set box [$inst getBBox]
  set height [expr { [$box yMax] - [$box yMin] }]
  set band [expr { $inputs * $::env(PART_HOLD_BUFFERS_PER_PIN) * $buffer_area / 0.7 / $height }]
  set band [expr { int(ceil($band / $site_width)) * $site_width }]
  set x0 [expr { [$box xMax] + $pin_halo }]
  set blockage [odb::dbBlockage_create $block $x0 [$box yMin] [expr { $x0 + $band }] [$box yMax]]
  $blockage setSoft
  puts [format "Hold buffer band of %s: %d inputs, %.3f um wide" [$inst getName] $inputs \
    [expr { $band / double($dbu) }]]
}

# MACRO LEGALITY
set macros {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    lappend macros $inst
  }
}
foreach inst $macros {
  set box [$inst getBBox]
  if { [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
       [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax] } {
    utl::error FLW 906 "Macro [$inst getName] is not inside the core."
  }
  if { ([$box xMin] - [$core xMin]) % $site_width || ([$box yMin] - [$core yMin]) % $row_height } {
    utl::error FLW 907 "Macro [$inst getName] is off the placement grid."
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if { $other ne $inst && [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
         [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax] } {
      utl::error FLW 908 "Macros [$inst getName] and [$other getName] overlap."
    }
  }
}
puts "Macros: [llength $macros] placed inside the core, on the grid, without overlap"
