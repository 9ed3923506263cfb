# MACRO CHECK
set block [ord::get_db_block]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getType] eq "BLOCK" } {
    lappend macros $inst
  }
}
if { [llength $macros] != 8 } {
  error "expected 4 partitions and 4 FIFO macros, found [llength $macros] macros"
}

set faults {}
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  set master [[$inst getMaster] getName]
  if { [$inst getPlacementStatus] ne "FIRM" && [$inst getPlacementStatus] ne "LOCKED" } {
    lappend faults "$name is [$inst getPlacementStatus], not fixed"
  }
  if { [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
       [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax] } {
    lappend faults "$name lies outside the core"
  }
  if { $master eq "dqs_part" } {
    set x_grid [ord::microns_to_dbu 0.432]
    set y_grid [ord::microns_to_dbu 2.16]
    set orientations {R0}
  } else {
    # Only R0 and MY keep the FIFO pins on the M4 tracks.
    set x_grid [ord::microns_to_dbu 0.048]
    set y_grid [ord::microns_to_dbu 0.048]
    set orientations {R0 MY}
  }
  if { [$box xMin] % $x_grid != 0 || [$box yMin] % $y_grid != 0 } {
    lappend faults "$name at ([$box xMin] [$box yMin]) is off its grid"
  }
  if { [$inst getOrient] ni $orientations } {
    lappend faults "$name is oriented [$inst getOrient]"
  }
}

foreach first $macros {
  foreach second $macros {
    if { [$first getName] >= [$second getName] } {
      continue
    }
    set a [$first getBBox]
    set b [$second getBBox]
    if { [$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax] } {
      lappend faults "[$first getName] overlaps [$second getName]"
    }
  }
}

if { [llength $faults] > 0 } {
  error "illegal macro placement:\n[join $faults \n]"
}
puts "Macro placement is legal: [llength $macros] macros"
