# HELD NETS
# detailed_route reads every routed net back from the database and sweeps the whole die with
# it. It also drops the TAPER marks on the pin stubs of non-default-rule nets, so every clock
# root pin beside a rail then reads as an NDR spacing violation that no pass can mend. The nets
# that an ECO leaves alone are therefore shown to the router as special nets, with their wires
# copied as fixed shapes, and they are put back exactly as they were after the route.
#
# A held net with a wire on M2 or below inside one of the boxes (the changed cells) is rerouted
# instead, so that it cannot shut a new pin off from its access points.
#
# The router checks no corner spacing between its own wires and special nets, so with obstruct
# set the held shapes from M2 up are also drawn as obstructions, which it does check. They are
# removed again with the special wires. Only shapes within two gcells of a routed net's guides
# or a changed cell are drawn, since all of them took the route to 25.7 GB.
#
# dbWirePathItr skips the router's patches (RECT in the DEF), so they are read from the wire's
# own codes and held as well. Left out, they were hidden from the router, and its new wires
# broke end-of-line rules against them once the held wires were put back.
set ::eco_decoder [odb::dbWireDecoder]

proc eco_wire_patches { wire } {
  set offsets {}
  set count [$wire length]
  for { set index 0 } { $index < $count } { incr index } {
    if { ([$wire getOpcode $index] & 0x1f) == 14 } {
      lappend offsets [list [$wire getData $index] [$wire getData [expr { $index + 1 }]] \
        [$wire getData [expr { $index + 2 }]] [$wire getData [expr { $index + 3 }]]]
    }
  }
  if { [llength $offsets] == 0 } {
    return {}
  }
  set patches {}
  set decoder $::eco_decoder
  $decoder begin $wire
  while { [set code [$decoder next]] != 12 } {
    if { $code == 8 } {
      lassign [$decoder getPoint] x y
      set offsets [lassign $offsets offset]
      lassign $offset x1 y1 x2 y2
      lappend patches [list [$decoder getLayer] [expr { $x + $x1 }] [expr { $y + $y1 }] \
        [expr { $x + $x2 }] [expr { $y + $y2 }]]
    }
  }
  if { [llength $offsets] > 0 } {
    utl::error FLW 961 "ECO route: patches of [[$wire getNet] getName] do not match its wire codes."
  }
  return $patches
}

proc eco_hold_nets { block released boxes { obstruct 0 } } {
  set ::eco_obstructions {}
  set parked {}
  set skip [dict create]
  foreach name $released {
    dict set skip $name 1
  }
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  set held {}
  set freed {}
  foreach net [$block getNets] {
    set wire [$net getWire]
    if { [$net isSpecial] || $wire eq "NULL" || [dict exists $skip [$net getName]] } {
      continue
    }
    set shapes {}
    set blocking 0
    set iterator [odb::dbWirePathItr]
    $iterator begin $wire
    while { [$iterator getNextPath $path] } {
      while { [$iterator getNextShape $path_shape] } {
        set shape [$path_shape cget -shape]
        if { [$shape isVia] } {
          set via [$shape getTechVia]
          if { $via eq "NULL" } {
            set via [$shape getVia]
          }
          set level [[$via getBottomLayer] getRoutingLevel]
          lappend shapes [list $via {*}[$shape getViaXY]]
        } else {
          set level [[$shape getTechLayer] getRoutingLevel]
          lappend shapes [list [$shape getTechLayer] [$shape xMin] [$shape yMin] \
            [$shape xMax] [$shape yMax]]
        }
        if { !$blocking && $level <= 2 } {
          foreach box $boxes {
            lassign $box x1 y1 x2 y2
            if { [$shape xMin] < $x2 && [$shape xMax] > $x1 && [$shape yMin] < $y2 && [$shape yMax] > $y1 } {
              set blocking 1
              break
            }
          }
        }
      }
    }
    if { $blocking } {
      odb::dbWire_destroy $wire
      lappend freed [$net getName]
      continue
    }

    lappend shapes {*}[eco_wire_patches $wire]
    set swire [odb::dbSWire_create $net ROUTED]
    foreach shape $shapes {
      odb::dbSBox_create $swire {*}$shape NONE
      if { !$obstruct } {
        continue
      }
      if { [llength $shape] == 3 } {
        lassign $shape via x y
        set parts [lmap part [$via getBoxes] {
          list [$part getTechLayer] [expr { $x + [$part xMin] }] [expr { $y + [$part yMin] }] \
            [expr { $x + [$part xMax] }] [expr { $y + [$part yMax] }]
        }]
      } else {
        set parts [list $shape]
      }
      foreach part $parts {
        set layer [lindex $part 0]
        if { [$layer getType] eq "ROUTING" && [$layer getRoutingLevel] >= 2 } {
          lappend parked $part
        }
      }
    }

    # The router reads the guides of special nets too, and stops on them (DRT-0218). The
    # access points that the database keeps for held pins would point into pin access data
    # that the router rebuilds, and it then crashes as it writes them back.
    set guides {}
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      lappend guides [list [$guide getLayer] [$guide getViaLayer] [$box xMin] [$box yMin] \
        [$box xMax] [$box yMax] [$guide isCongested] [$guide isJumper] [$guide isConnectedToTerm]]
    }
    $net clearGuides
    foreach iterm [$net getITerms] {
      $iterm clearPrefAccessPoints
    }
    $wire detach
    $net setSpecial
    lappend held $net $wire $guides
  }
  utl::info FLW 960 "ECO route: [expr { [llength $held] / 3 }] nets held, [llength $freed] more rerouted beside the changed cells."

  # Obstructions near the routed nets
  if { $obstruct } {
    set bin [$block getDbUnitsPerMicron]
    set margin [expr { 2 * 570 }]
    set near [dict create]
    set areas $boxes
    foreach name [concat $released $freed] {
      set net [$block findNet $name]
      if { $net ne "NULL" } {
        foreach guide [$net getGuides] {
          set box [$guide getBox]
          lappend areas [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
    foreach area $areas {
      lassign $area x1 y1 x2 y2
      for { set x [expr { ($x1 - $margin) / $bin }] } { $x <= ($x2 + $margin) / $bin } { incr x } {
        for { set y [expr { ($y1 - $margin) / $bin }] } { $y <= ($y2 + $margin) / $bin } { incr y } {
          dict set near $x,$y 1
        }
      }
    }
    foreach part $parked {
      lassign $part layer x1 y1 x2 y2
      set hit 0
      for { set x [expr { $x1 / $bin }] } { $x <= $x2 / $bin && !$hit } { incr x } {
        for { set y [expr { $y1 / $bin }] } { $y <= $y2 / $bin } { incr y } {
          if { [dict exists $near $x,$y] } {
            set hit 1
            break
          }
        }
      }
      if { $hit } {
        lappend ::eco_obstructions [odb::dbObstruction_create $block {*}$part]
      }
    }
    utl::info FLW 963 "ECO route: [llength $::eco_obstructions] held shapes from M2 up near the routed nets shown as obstructions."
  }
  return [list $held $freed]
}

proc eco_release_nets { held } {
  foreach obstruction $::eco_obstructions {
    odb::dbObstruction_destroy $obstruction
  }
  set ::eco_obstructions {}
  set box [odb::Rect]
  foreach {net wire guides} $held {
    $net destroySWires
    $net clearSpecial
    $wire attach $net
    foreach guide $guides {
      lassign $guide layer via_layer x1 y1 x2 y2 congested jumper to_term
      $box init $x1 $y1 $x2 $y2
      set copy [odb::dbGuide_create $net $layer $via_layer $box $congested]
      $copy setIsJumper $jumper
      $copy setIsConnectedToTerm $to_term
    }
  }
}
