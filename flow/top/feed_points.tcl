set block [ord::get_db_block]
set die [$block getDieArea]
set die_width [ord::dbu_to_microns [$die xMax]]
set die_height [ord::dbu_to_microns [$die yMax]]
set spacing 50.0

set rows {}
for {set y [expr {$die_height / 2 - $spacing / 2}]} {$y < $die_height} {set y [expr {$y + $spacing}]} {
  lappend rows $y
}

# Each net's points are 50 um apart in x and y, starting at its westmost strap.
set lines {}
foreach net {VDD VSS} {
  set straps {}
  foreach swire [[$block findNet $net] getSWires] {
    foreach wire [$swire getWires] {
      if { [$wire isVia] || [[$wire getTechLayer] getName] ne "M9" } {
        continue
      }
      lappend straps [list [ord::dbu_to_microns [expr {([$wire xMin] + [$wire xMax]) / 2}]] \
        [ord::dbu_to_microns [$wire yMin]] [ord::dbu_to_microns [$wire yMax]]]
    }
  }
  if { [llength $straps] == 0 } {
    error "$net has no M9 straps to feed"
  }
  set straps [lsort -real -index 0 $straps]

  set points {}
  set first [lindex $straps 0 0]
  for {set target $first} {$target < $die_width} {set target [expr {$target + $spacing}]} {
    set nearest [lindex [lsort -real -index 0 [lmap strap $straps {
      list [expr {abs([lindex $strap 0] - $target)}] {*}$strap
    }]] 0]
    lassign $nearest distance x low high
    if { $distance > $spacing / 4 } {
      continue
    }
    foreach y $rows {
      if { $y > $low && $y < $high } {
        lappend points [format {["M9", %.3f, %.3f]} $x $y]
      }
    }
  }
  lappend lines "power.sources.$net = \[[join $points {, }]\]"
}

# power.sources of the sign-off configuration
set output [open $::env(TOP_POWER_SOURCES) w]
puts $output [join $lines \n]
close $output
puts "Feed points written to $::env(TOP_POWER_SOURCES)"
