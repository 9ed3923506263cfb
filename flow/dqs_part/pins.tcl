# PIN ORDER
# All pins are on the north edge, centred on clk, where the top's buses arrive. Status lanes
# lie west of clk, commands, configuration and test east of it.
set block [ord::get_db_block]
set west_patterns {evt_valid* evt_qid* evt_empty* evt_eop* evt_field*}
set east_patterns {port_ok* port_picked* pause* cmd_valid* cmd_qid* cmd_len* cmd_eop* cfg_* ready rst_n scan_en scan_in* scan_out*}

proc pins_matching { block patterns } {
  set names {}
  foreach pattern $patterns {
    set group {}
    foreach bterm [$block getBTerms] {
      if { [string match $pattern [$bterm getName]] } {
        lappend group [$bterm getName]
      }
    }
    foreach name [lsort -dictionary $group] {
      if { $name ni $names } {
        lappend names $name
      }
    }
  }
  return $names
}

set west [pins_matching $block $west_patterns]
set east [pins_matching $block $east_patterns]
set placed [concat $west [list clk] $east]
foreach bterm [$block getBTerms] {
  if { [$bterm getSigType] ni {POWER GROUND} && [$bterm getName] ni $placed } {
    utl::error FLW 901 "Port [$bterm getName] has no place in the pin order."
  }
}

# NORTH EDGE ON M5
# Every second M5 track, so that neighbouring pins keep a free track between them.
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set pitch 0.096
set center [expr { ([$die xMin] + [$die xMax]) / 2.0 / $dbu }]
set top [expr { [$die yMax] / double($dbu) }]
set x [expr { $center - [llength $west] * $pitch }]
foreach name $placed {
  place_pin -pin_name $name -layer M5 -location [list $x $top] -pin_size {0.024 0.144} \
    -force_to_die_boundary
  set x [expr { $x + $pitch }]
}
puts [format "Pins: %d on the north edge, from %.3f to %.3f um" [llength $placed] \
  [expr { $center - [llength $west] * $pitch }] [expr { $x - $pitch }]]
