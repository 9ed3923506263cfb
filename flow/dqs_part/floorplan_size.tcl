# CELL AND MACRO AREA
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr { [$master getWidth] * [$master getHeight] / double($dbu * $dbu) }]
  if { [$master isBlock] } {
    set macro_area [expr { $macro_area + $area }]
  } else {
    set cell_area [expr { $cell_area + $area }]
  }
}

# CORE AT THE STARTING UTILIZATION
foreach lib [[ord::get_db] getLibs] {
  set site [$lib findSite $::env(PLACE_SITE)]
  if { $site ne "NULL" } {
    break
  }
}
set site_width [expr { [$site getWidth] / double($dbu) }]
set row_height [expr { [$site getHeight] / double($dbu) }]
set core_area [expr { ($cell_area + $macro_area) / ($::env(PART_UTILIZATION) / 100.0) }]
set core_width [expr { sqrt($core_area / $::env(PART_ASPECT_RATIO)) }]
set core_height [expr { $core_area / $core_width }]

# Four equal port slices need a width in whole sites per slice.
set core_width [expr { ceil($core_width / (4 * $site_width)) * 4 * $site_width }]
set core_height [expr { ceil($core_height / $row_height) * $row_height }]

# DIE AND CORE
set margin $::env(PART_CORE_MARGIN)
set die_width [expr { $core_width + 2 * $margin }]
set die_height [expr { $core_height + 2 * $margin }]
set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin \
  [expr { $margin + $core_width }] [expr { $margin + $core_height }]]
puts [format "Partition area: cells %.1f um2, macros %.1f um2, core %.1f um2 at %s%%" \
  $cell_area $macro_area [expr { $core_width * $core_height }] $::env(PART_UTILIZATION)]
puts [format "Partition outline: %.3f x %.3f um (core %.3f x %.3f um)" \
  $die_width $die_height $core_width $core_height]
