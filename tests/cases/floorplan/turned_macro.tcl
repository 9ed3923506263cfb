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
write_db $::env(PART_TURNED_ODB)
