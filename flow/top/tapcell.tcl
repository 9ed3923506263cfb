source $::env(TOP_FLOW_DIR)/geometry.tcl
set geometry [top_geometry]
set block [ord::get_db_block]
set part_width [dict get $geometry part_width]
set part_height [dict get $geometry part_height]
set part_x [dict get $geometry part_x]
set part_y [dict get $geometry part_y]
set halo $::env(TOP_PART_HALO)

proc keep_out {block x1 y1 x2 y2} {
  odb::dbBlockage_create $block [ord::microns_to_dbu $x1] [ord::microns_to_dbu $y1] \
    [ord::microns_to_dbu $x2] [ord::microns_to_dbu $y2]
}

# KEEP-OUTS
# A halo around each partition, the channels between them and the east margin. They are made
# after macro placement, which would count them against the free area a second time.
foreach x $part_x {
  keep_out $block [expr {$x - $halo}] [expr {$part_y - $halo}] \
    [expr {$x + $part_width + $halo}] [expr {$part_y + $part_height + $halo}]
}
for {set j 0} {$j < 4} {incr j} {
  set west [expr {[lindex $part_x $j] + $part_width}]
  set east [expr {$west + [dict get $geometry channel]}]
  keep_out $block $west [expr {$part_y - $halo}] $east [expr {$part_y + $part_height + $halo}]
}

# ROWS AND TAPS
# Rows narrower than 14 um, in the channels and beside the macros, get no taps from tapcell, so
# they are removed and the top's cells stay in the two strips.
tapcell \
  -distance 25 \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x $::env(MACRO_ROWS_HALO_X) \
  -halo_width_y $::env(MACRO_ROWS_HALO_Y) \
  -row_min_width 14

# TAP CHECK
set block [ord::get_db_block]
set narrow 0
foreach row [$block getRows] {
  if { [ord::dbu_to_microns [[$row getBBox] dx]] < 14 } {
    incr narrow
  }
}
if { $narrow > 0 } {
  error "$narrow rows narrower than 14 um are left without taps"
}
