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
# set the held shapes on M2 to M4 are also drawn as obstructions, which it does check. They are
# removed again with the special wires. Every corner-spacing and end-of-line marker of
# part-repair-3 and part-eco-1 lay on M2 to M4. Only shapes within a gcell of a routed net's
# guides or a changed cell are drawn, since all of them from M2 up took the route to 25.7 GB,
# and those within two gcells to 27 GB (part-repair-4).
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

# Obstructions are drawn within this distance of the routed nets' guides, in database units.
set ::eco_obstruction_margin 570

proc eco_hold_nets { block released boxes { obstruct 0 } } {
  set ::eco_obstructions {}
  set ::eco_obstruction_shapes {}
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
        if { [$layer getType] eq "ROUTING" && [$layer getRoutingLevel] >= 2 && [$layer getRoutingLevel] <= 4 } {
          lappend parked [list {*}$part [$net getName]]
        }
      }
    }

    # The router reads the guides of special nets too, and stops on them (DRT-0218).
    set guides {}
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      lappend guides [list [$guide getLayer] [$guide getViaLayer] [$box xMin] [$box yMin] \
        [$box xMax] [$box yMax] [$guide isCongested] [$guide isJumper] [$guide isConnectedToTerm]]
    }
    $net clearGuides
    $wire detach
    $net setSpecial
    lappend held $net $wire $guides
  }
  # The access points that the database keeps would point into pin access data that the router
  # rebuilds, and it then crashes as it writes them back. Cleared on the held pins alone, the
  # session still aborted on a corrupted heap in that write-back (top-route-18), so they are
  # cleared on every pin.
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      $iterm clearPrefAccessPoints
    }
  }
  utl::info FLW 960 "ECO route: [expr { [llength $held] / 3 }] nets held, [llength $freed] more rerouted beside the changed cells."

  # Obstructions near the routed nets
  if { $obstruct } {
    set bin [$block getDbUnitsPerMicron]
    set margin $::eco_obstruction_margin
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
      lassign $part layer x1 y1 x2 y2 name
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
        lappend ::eco_obstructions [odb::dbObstruction_create $block $layer $x1 $y1 $x2 $y2]
        lappend ::eco_obstruction_shapes [list [$layer getName] $x1 $y1 $x2 $y2 $name]
      }
    }
    utl::info FLW 963 "ECO route: [llength $::eco_obstructions] held shapes on M2 to M4 near the routed nets shown as obstructions."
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

# ROUTE IN ROUNDS
# The router cannot move a held shape, so a marker between a routed net and a held one can stay
# through every pass: part-repair-4 kept 11 from pass 5 on. A round therefore stops after six
# passes, and the next round reroutes the nets that its markers name, with the held nets whose
# obstruction a marker touches, while every other net is held again, the last round's new wires
# too. Each round is a session of its own (flow/eco/reroute.tcl): a second detailed route in one
# session stopped with DRT-0218 (guide not connected to the design) on the nets that the first
# had held, even with new guides (part-repair-5, top-route-9). The likely cause, not confirmed,
# is that the router keeps its pin access from the first call, which skipped the pins of special
# nets. The nets for the next round are left in ::eco_next_nets.
#
# A stage that changed no net has nothing to route. The router then finds no guide at all and
# stops with DRT-0626, so the route is left out and the report written empty.
proc eco_route { block released boxes report { passes 6 } } {
  set start [clock seconds]
  lassign [eco_hold_nets $block $released $boxes 1] held freed
  file delete $report
  if { [llength $released] + [llength $freed] == 0 } {
    utl::info FLW 968 "ECO route: no net to route."
    close [open $report w]
    set violations 0
    set ::eco_next_nets {}
  } else {
    detailed_route -output_drc $report -droute_end_iter $passes -verbose 1
    set violations [drt::detailed_route_num_drvs]
    set ::eco_next_nets [eco_marker_nets $block $report]
  }
  eco_release_nets $held
  eco_append_routed_nets [concat $released $freed]
  set line [format "detailed route: %d nets routed, %d rerouted beside the changed cells, %d held, %d violations in %d s" \
    [llength $released] [llength $freed] [expr { [llength $held] / 3 }] $violations \
    [expr { [clock seconds] - $start }]]
  return [list $violations [list $line]]
}

# Every net that the stage's rounds have routed, for the check of flow/eco/check_route.tcl.
proc eco_append_routed_nets { names } {
  set channel [open $::env(RESULTS_DIR)/routed_nets.txt a]
  foreach name $names {
    puts $channel $name
  }
  close $channel
}

# The nets for the next round, one name a line, for flow/eco/reroute.tcl.
proc eco_write_next_nets { path } {
  set channel [open $path w]
  foreach name $::eco_next_nets {
    puts $channel $name
  }
  close $channel
}

# Nets that a marker names, and held nets whose obstruction lies within 0.1 um of a marker on
# its layer. Called while the held nets are still special, so those are named as well. With a
# dictionary of routed nets, a marker that names none of them is left out, and the count of those
# kept is left in ::eco_marker_count, with each one's layer, box and nets in ::eco_marker_entries.
proc eco_marker_nets { block report { routed {} } } {
  if { ![file exists $report] } {
    utl::error FLW 964 "ECO route: the router wrote no report $report."
  }
  set markers {}
  set entries 0
  set skipped 0
  set names [dict create]
  set entry_names {}
  set ::eco_marker_entries {}
  set channel [open $report]
  while { [gets $channel line] >= 0 } {
    if { [regexp {^violation type:} $line] } {
      incr entries
      set entry_names {}
    } elseif { [regexp {^\s*srcs:(.*)$} $line -> text] } {
      foreach source [regexp -all -inline {\S+} $text] {
        if { [string match net:* $source] } {
          set net [$block findNet [string range $source 4 end]]
          if { $net eq "NULL" } {
            utl::error FLW 965 "ECO route: a marker names $source, which is not in the database."
          }
          if { [$net getSigType] ni {POWER GROUND} } {
            lappend entry_names [$net getName]
          }
        }
      }
    } elseif { [regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)} $line -> \
                  x1 y1 x2 y2 layer] } {
      if { [dict size $routed] > 0 && [llength [lmap name $entry_names {
             if { [dict exists $routed $name] } { set name } else { continue } }]] == 0 } {
        incr skipped
        continue
      }
      foreach name $entry_names {
        dict set names $name 1
      }
      set bin [$block getDbUnitsPerMicron]
      lappend ::eco_marker_entries [list $layer [expr { round($x1 * $bin) }] [expr { round($y1 * $bin) }] \
        [expr { round($x2 * $bin) }] [expr { round($y2 * $bin) }] $entry_names]
      lappend markers [list $layer [expr { round(($x1 - 0.1) * $bin) }] [expr { round(($y1 - 0.1) * $bin) }] \
        [expr { round(($x2 + 0.1) * $bin) }] [expr { round(($y2 + 0.1) * $bin) }]]
    }
  }
  close $channel
  if { [llength $markers] + $skipped != $entries } {
    utl::error FLW 966 "ECO route: [expr { [llength $markers] + $skipped }] markers read from $entries entries of $report."
  }
  foreach shape $::eco_obstruction_shapes {
    lassign $shape layer x1 y1 x2 y2 name
    foreach marker $markers {
      lassign $marker marker_layer mx1 my1 mx2 my2
      if { $layer eq $marker_layer && $x1 < $mx2 && $x2 > $mx1 && $y1 < $my2 && $y2 > $my1 } {
        dict set names $name 1
      }
    }
  }
  set ::eco_marker_count [llength $markers]
  set ::eco_marker_skipped $skipped
  utl::info FLW 967 "ECO route: $entries markers, $skipped of them on no routed net, name [dict size $names] nets."
  return [dict keys $names]
}

# A check over a large area also reports markers on lines where its tiles meet: on the base route,
# end-of-line markers at y = 75.78 um left no marker when checked again in a 5 by 4 um box around
# them. A marker (layer and box in database units) therefore counts only if a marker on its layer
# comes back in a check of a box 2 um around it.
proc eco_marker_found { block layer x1 y1 x2 y2 report } {
  set bin [$block getDbUnitsPerMicron]
  set reach [expr { 2 * $bin }]
  drt::check_drc -box [list [expr { $x1 - $reach }] [expr { $y1 - $reach }] [expr { $x2 + $reach }] [expr { $y2 + $reach }]] \
    -output_file $report
  set found 0
  set channel [open $report]
  while { [gets $channel line] >= 0 } {
    if { [regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)} $line -> \
            rx1 ry1 rx2 ry2 rlayer] } {
      if { $rlayer eq $layer && $rx1 * $bin <= $x2 + 100 && $rx2 * $bin >= $x1 - 100 && \
           $ry1 * $bin <= $y2 + 100 && $ry2 * $bin >= $y1 - 100 } {
        set found 1
      }
    }
  }
  close $channel
  return $found
}
