set block [ord::get_db_block]

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return NULL
}

# STATUS RELAYS
# Global placement leaves the relay registers of both halves beside the pin registers at
# mid-north, since the wire length hardly changes between there and the near partition. The far
# partition is then up to 233 um away on one inverter, past the slew limit. Each relay register,
# with the inverters and buffers after it and its clock gate, is moved with its group over the
# pins of the nearer partition that it drives, which leaves 137 um to the other one. Halfway
# between the two, the incoming and the outgoing bus share the north strip over the inner
# partition, and global routing overflowed there.
set pins [dict create]
set chains [dict create]
foreach part [$block getInsts] {
  if { [[$part getMaster] getName] ne "dqs_part" } {
    continue
  }
  foreach iterm [$part getITerms] {
    if { ![$iterm isInputSignal] || ![string match evt_* [[$iterm getMTerm] getName]] } {
      continue
    }
    lassign [$iterm getAvgXY] found pin_x pin_y

    # Back through buffers and inverters to the register.
    set chain {}
    set driver [net_driver [$iterm getNet]]
    while { $driver ne "NULL" && [regexp {^(BUF|INV|HB)} [[[$driver getInst] getMaster] getName]] } {
      lappend chain [$driver getInst]
      set input [[$driver getInst] findITerm A]
      set driver [expr { [$input getNet] eq "NULL" ? "NULL" : [net_driver [$input getNet]] }]
    }
    if { $driver eq "NULL" || ![[[$driver getInst] getMaster] isSequential] } {
      continue
    }
    set register [$driver getInst]
    dict lappend pins [$register getName] [list [$part getName] $pin_x]
    dict lappend chains [$register getName] {*}$chain
  }
}
if { [dict size $pins] == 0 } {
  utl::error FLW 930 "No relay register drives the partitions' evt pins."
}

# Cells that drive the same partitions form a group, which keeps its shape and moves in x only.
set groups [dict create]
set targets [dict create]
dict for {name register_pins} $pins {
  set register [$block findInst $name]
  set members [lsort -unique [concat [list $register] [dict get $chains $name]]]
  set clock_net [[$register findITerm CLK] getNet]
  if { $clock_net ne "NULL" && [set gate [net_driver $clock_net]] ne "NULL" &&
       [string match ICG* [[[$gate getInst] getMaster] getName]] } {
    lappend members [$gate getInst]
  }
  foreach pin $register_pins {
    dict lappend targets {*}$pin
  }
  dict lappend groups [lsort -unique [lmap pin $register_pins { lindex $pin 0 }]] {*}$members
}

set core [$block getCoreArea]
dict for {parts members} $groups {
  set members [lsort -unique $members]
  set cell_sum 0.0
  foreach inst $members {
    set cell_sum [expr { $cell_sum + [[$inst getBBox] xMin] + [[$inst getMaster] getWidth] / 2.0 }]
  }
  set centre [expr { $cell_sum / [llength $members] }]
  set target ""
  foreach part $parts {
    set pin_xs [dict get $targets $part]
    set x [expr { [tcl::mathop::+ {*}$pin_xs] / double([llength $pin_xs]) }]
    if { $target eq "" || abs($x - $centre) < abs($target - $centre) } {
      set target $x
    }
  }
  set shift [expr { round($target - $centre) }]
  foreach inst $members {
    lassign [$inst getLocation] x y
    set width [[$inst getMaster] getWidth]
    $inst setLocation [expr { min(max($x + $shift, [$core xMin]), [$core xMax] - $width) }] $y
  }
  puts [format "Status relays to %s: %d cells moved by %.1f um to x = %.1f um" [join $parts " and "] \
    [llength $members] [ord::dbu_to_microns $shift] [ord::dbu_to_microns [expr { round($target) }]]]
}

# SPREAD AROUND THE RELAYS
# The groups land on cells that global placement had already packed above the partitions' pins,
# up to 68% of the strip's area, and the detailed route there did not converge. With the groups
# held where they are, global placement runs again from the present locations and spreads the
# other cells around them. Its incremental mode does nothing once every cell is placed.
set relay_cells [lsort -unique [concat {*}[dict values $groups]]]
foreach inst $relay_cells {
  $inst setPlacementStatus FIRM
}
global_placement -skip_initial_place -density [place_density_with_lb_addon] \
  -pad_left $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT) -pad_right $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT)
foreach inst $relay_cells {
  $inst setPlacementStatus PLACED
}
