# TURNED MACRO
# Port 1's queue macro is set back to R0, so that its pins face away from its slice.
read_db $::env(PART_ODB)
foreach inst [[ord::get_db_block] getInsts] {
  if { [[$inst getMaster] isBlock] &&
       [regexp {^(?:u_port1|g_port\\?\[1\\?\]\.u_port)[./]u_queue_ram[./]u_macro$} [$inst getName]] } {
    set box [$inst getBBox]
    set x [$box xMin]
    set y [$box yMin]
    $inst setPlacementStatus PLACED
    $inst setOrient R0
    $inst setLocation $x $y
  }
}

# OFF-TRACK MACRO
# Port 2's group macro is moved up by half an M4 pitch, so that its pins fall between tracks.
foreach inst [[ord::get_db_block] getInsts] {
  if { [[$inst getMaster] isBlock] &&
       [regexp {^(?:u_port2|g_port\\?\[2\\?\]\.u_port)[./]u_group_ram[./]u_macro$} [$inst getName]] } {
    set box [$inst getBBox]
    $inst setPlacementStatus PLACED
    $inst setLocation [$box xMin] [expr {[$box yMin] + 24}]
  }
}
write_db $::env(PART_TURNED_ODB)
