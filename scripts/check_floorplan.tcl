set targets {
  utilization 52
  utilization_tolerance 1
  chains 8
  chain_max 800
  top_layer M6
}
set failures 0

proc report { name passed detail } {
  global failures
  if { $passed } {
    puts "PASS $name: $detail"
  } else {
    puts "FAIL $name: $detail"
    incr failures
  }
}

# Each check runs on its own, and one that stops with an error counts as failed.
proc check { name body } {
  if { [catch { uplevel #0 $body } message] } {
    report $name 0 "could not run ($message)"
  }
}

# SETTINGS
# PART_ODB is the placed database, PART_SYNTH_ODB the synthesized one and PART_CONFIG the
# flow's settings file.
foreach variable {PART_ODB PART_SYNTH_ODB PART_CONFIG} {
  if { ![info exists ::env($variable)] || ![file exists $::env($variable)] } {
    puts "FAIL inputs: $variable is not set or names no file"
    exit 1
  }
}
set settings {}
set channel [open $::env(PART_CONFIG)]
foreach line [split [read $channel] "\n"] {
  if { [regexp {^\s*(?:export\s+)?([A-Z_0-9]+)\s*[:?]?=\s*(.*?)\s*$} $line -> name value] } {
    dict set settings $name $value
  }
}
close $channel

# DATABASES
set synth_db [odb::dbDatabase_create]
odb::read_db $synth_db $::env(PART_SYNTH_ODB)
read_db $::env(PART_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]
proc microns { value } {
  global dbu
  return [format %.3f [expr { $value / double($dbu) }]]
}

set macros {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    lappend macros $inst
  }
}

# STARTING UTILIZATION
check utilization {
  set setting [expr { [dict exists $settings PART_UTILIZATION] ? [dict get $settings PART_UTILIZATION] : "unset" }]
  set area 0.0
  foreach inst [[[$synth_db getChip] getBlock] getInsts] {
    set master [$inst getMaster]
    set area [expr { $area + [$master getWidth] * double([$master getHeight]) }]
  }
  set core_area [expr { ([$core xMax] - [$core xMin]) * double([$core yMax] - [$core yMin]) }]
  set actual [expr { 100.0 * $area / $core_area }]
  set target [dict get $targets utilization]
  set tolerance [dict get $targets utilization_tolerance]
  report utilization [expr { $setting eq $target && abs($actual - $target) <= $tolerance }] \
    [format "setting %s%%, synthesized cells and macros over the core %.1f%%, target %s%%" \
      $setting $actual $target]
}

# MACROS
check macro_count {
  report macro_count [expr { [llength $macros] == 8 }] "[llength $macros] macros, 8 expected"
}

check macros_in_core {
  set outside {}
  foreach inst $macros {
    set box [$inst getBBox]
    if { [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
         [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax] } {
      lappend outside [$inst getName]
    }
  }
  report macros_in_core [expr { [llength $outside] == 0 }] \
    [expr { [llength $outside] ? "outside: $outside" : "all inside the core" }]
}

# Port k's slice is the k-th quarter of the core. The macro's signal pins must lie on the
# side of the macro that faces the middle of its slice.
check macro_orientation {
  set wrong {}
  set slice_width [expr { ([$core xMax] - [$core xMin]) / 4.0 }]
  foreach inst $macros {
    if { ![regexp {^(?:u_port(\d)|g_port\\?\[(\d)\\?\]\.u_port)[./]} [$inst getName] -> plain looped] } {
      lappend wrong "[$inst getName] (no port)"
      continue
    }
    set port "$plain$looped"
    set box [$inst getBBox]
    set center [expr { ([$box xMin] + [$box xMax]) / 2.0 }]
    set slice_center [expr { [$core xMin] + ($port + 0.5) * $slice_width }]
    set pin_x 0.0
    set pins 0
    foreach iterm [$inst getITerms] {
      if { [[$iterm getMTerm] getSigType] ne "SIGNAL" } {
        continue
      }
      set pin_box [$iterm getBBox]
      set pin_x [expr { $pin_x + ([$pin_box xMin] + [$pin_box xMax]) / 2.0 }]
      incr pins
    }
    set pin_x [expr { $pin_x / $pins }]
    set in_slice [expr { [$box xMin] >= [$core xMin] + $port * $slice_width - $dbu &&
                         [$box xMax] <= [$core xMin] + ($port + 1) * $slice_width }]
    if { ($pin_x - $center) * ($slice_center - $center) <= 0 || !$in_slice } {
      lappend wrong "[$inst getName] ([$inst getOrient])"
    }
  }
  report macro_orientation [expr { [llength $wrong] == 0 }] \
    [expr { [llength $wrong] ? "pins not facing the slice: $wrong" : "pins face each port's slice" }]
}

check macro_stack {
  set wrong {}
  for { set port 0 } { $port < 4 } { incr port } {
    set queue NULL
    set group NULL
    foreach inst $macros {
      if { [regexp {^(?:u_port(\d)|g_port\\?\[(\d)\\?\]\.u_port)[./](\w+)[./]} [$inst getName] \
             -> plain looped memory] && "$plain$looped" eq $port } {
        if { $memory eq "u_queue_ram" } {
          set queue $inst
        } elseif { $memory eq "u_group_ram" } {
          set group $inst
        }
      }
    }
    if { $queue eq "NULL" || $group eq "NULL" } {
      lappend wrong "port $port has no queue or group macro"
      continue
    }
    # The queue macro may stand up to eight rows above the edge, to put its pins on the M4 tracks.
    set rise [expr { [[$queue getBBox] yMin] - [$core yMin] }]
    set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
    if { $rise < 0 || $rise >= 8 * $row_height } {
      lappend wrong "port $port queue macro off the south edge"
    }
    if { [[$group getBBox] yMin] < [[$queue getBBox] yMax] } {
      lappend wrong "port $port group macro not above the queue macro"
    }
  }
  report macro_stack [expr { [llength $wrong] == 0 }] \
    [expr { [llength $wrong] ? [join $wrong ", "] : "queue macros on the south edge, group macros above" }]
}

# Every M4 signal pin of a macro lies on an M4 track, since the router fails on pins between
# tracks.
check macro_pin_tracks {
  set track_y [[$block findTrackGrid [[ord::get_db_tech] findLayer M4]] getGridY]
  set track_origin [lindex $track_y 0]
  set track_pitch [expr { [lindex $track_y 1] - $track_origin }]
  set off {}
  set pins 0
  foreach inst $macros {
    foreach iterm [$inst getITerms] {
      if { [[$iterm getMTerm] getSigType] ne "SIGNAL" } {
        continue
      }
      foreach geometry [$iterm getGeometries] {
        lassign $geometry layer box
        if { [$layer getName] ne "M4" } {
          continue
        }
        incr pins
        set center [expr { ([$box yMin] + [$box yMax]) / 2 }]
        if { ($center - $track_origin) % $track_pitch != 0 } {
          lappend off "[$inst getName]/[[$iterm getMTerm] getName]"
        }
      }
    }
  }
  report macro_pin_tracks [expr { $pins > 0 && [llength $off] == 0 }] [expr { [llength $off] ?
    "[llength $off] of $pins M4 pins between tracks, first [lindex $off 0]" :
    "$pins M4 pins, all on the M4 tracks" }]
}

check macro_halo {
  set halo_x [expr { round([dict get $settings PART_MACRO_HALO_X] * $dbu) }]
  set halo_y [expr { round([dict get $settings PART_MACRO_HALO_Y] * $dbu) }]
  set intruders {}
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] isBlock] } {
      continue
    }
    set box [$inst getBBox]
    foreach macro $macros {
      set keepout [$macro getBBox]
      if { [$box xMin] < [$keepout xMax] + $halo_x && [$box xMax] > [$keepout xMin] - $halo_x &&
           [$box yMin] < [$keepout yMax] + $halo_y && [$box yMax] > [$keepout yMin] - $halo_y } {
        lappend intruders [$inst getName]
      }
    }
  }
  report macro_halo [expr { [llength $intruders] == 0 }] [expr { [llength $intruders] ?
    "[llength $intruders] cells in keep-outs, first [lindex $intruders 0]" :
    "no cell within [microns $halo_x] x [microns $halo_y] um of a macro" }]
}

# PINS
check pin_sides {
  set wrong {}
  set center [expr { ([$die xMin] + [$die xMax]) / 2.0 }]
  set width [expr { [$die xMax] - [$die xMin] }]
  foreach bterm [$block getBTerms] {
    if { [$bterm getSigType] in {POWER GROUND} } {
      continue
    }
    set name [$bterm getName]
    set pin [lindex [$bterm getBPins] 0]
    set box [lindex [$pin getBoxes] 0]
    set layer [[$box getTechLayer] getName]
    set x [expr { ([$box xMin] + [$box xMax]) / 2.0 }]
    if { [$box yMax] != [$die yMax] || $layer ni {M4 M5} } {
      lappend wrong "$name ($layer, not on the north edge)"
    } elseif { $name eq "clk" && abs($x - $center) > $dbu } {
      lappend wrong "clk [microns [expr { $x - $center }]] um from the center"
    } elseif { [regexp {^(evt_|cfg_|cmd_|port_ok|port_picked|pause)} $name] && abs($x - $center) > $width / 4.0 } {
      lappend wrong "$name outside the center half"
    }
  }
  report pin_sides [expr { [llength $wrong] == 0 }] [expr { [llength $wrong] ?
    "[llength $wrong] misplaced, first [lindex $wrong 0]" :
    "all pins on the north edge, buses in the center half, clk at the center" }]
}

# SCAN CHAINS
# A chain is traced from scan_in[i] through buffers and inverters to SI pins, and from each
# flop's QN on to the next SI, until it reaches scan_out[i].
proc scan_loads { net } {
  set found {}
  set pending [list $net]
  while { [llength $pending] } {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach bterm [$net getBTerms] {
      if { [string match scan_out* [$bterm getName]] } {
        lappend found [list port [$bterm getName]]
      }
    }
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if { [string match SDFH* [$master getName]] } {
        if { [[$iterm getMTerm] getName] eq "SI" } {
          lappend found [list flop $inst]
        }
      } elseif { [regexp {^(BUF|INV|HB)} [$master getName]] } {
        foreach output [$inst getITerms] {
          if { [$output isOutputSignal] && [$output getNet] ne "NULL" } {
            lappend pending [$output getNet]
          }
        }
      }
    }
  }
  return $found
}

check scan_chains {
  set problems {}
  set seen {}
  set lengths {}
  set chains [dict get $targets chains]
  for { set chain 0 } { $chain < $chains } { incr chain } {
    set port [$block findBTerm "scan_in\[$chain\]"]
    if { $port eq "NULL" } {
      lappend problems "no scan_in\[$chain\]"
      continue
    }
    set net [$port getNet]
    set length 0
    set ended 0
    while { !$ended } {
      set loads [scan_loads $net]
      set flops [lsearch -all -inline -index 0 $loads flop]
      set ports [lsearch -all -inline -index 0 $loads port]
      if { [llength $flops] == 1 && [llength $ports] == 0 } {
        set inst [lindex $flops 0 1]
        if { [dict exists $seen [$inst getName]] } {
          lappend problems "chain $chain reaches [$inst getName] twice"
          break
        }
        dict set seen [$inst getName] $chain
        incr length
        set net [[$inst findITerm QN] getNet]
      } elseif { [llength $flops] == 0 && $ports eq [list [list port "scan_out\[$chain\]"]] } {
        set ended 1
      } else {
        lappend problems "chain $chain forks or stops after $length flops"
        break
      }
    }
    lappend lengths $length
  }
  set total 0
  foreach inst [$block getInsts] {
    if { [string match SDFH* [[$inst getMaster] getName]] } {
      incr total
    }
  }
  set longest [tcl::mathfunc::max {*}$lengths 0]
  if { $longest > [dict get $targets chain_max] } {
    lappend problems "a chain of $longest flops"
  }
  if { [dict size $seen] != $total } {
    lappend problems "[expr { $total - [dict size $seen] }] scan flops on no chain"
  }
  if { [dict exists $settings PART_SCAN_CHAINS] && [dict get $settings PART_SCAN_CHAINS] != $chains } {
    lappend problems "PART_SCAN_CHAINS is [dict get $settings PART_SCAN_CHAINS]"
  }
  report scan_chains [expr { [llength $problems] == 0 }] [expr { [llength $problems] ?
    [join $problems ", "] : "$chains chains of $lengths flops, all $total scan flops once" }]
}

# ROUTING LAYERS
check routing_layers {
  set problems {}
  set top [dict get $targets top_layer]
  foreach variable {MAX_ROUTING_LAYER} {
    if { ![dict exists $settings $variable] || [dict get $settings $variable] ne $top } {
      lappend problems "$variable is [expr { [dict exists $settings $variable] ? [dict get $settings $variable] : "unset" }]"
    }
  }
  set top_level [[[$block getTech] findLayer $top] getRoutingLevel]
  foreach net [$block getNets] {
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        set layer [$box getTechLayer]
        if { $layer ne "NULL" && [$layer getRoutingLevel] > $top_level } {
          lappend problems "[$net getName] has a strap on [$layer getName]"
          break
        }
      }
    }
  }
  report routing_layers [expr { [llength $problems] == 0 }] [expr { [llength $problems] ?
    [join [lsort -unique $problems] ", "] : "signals and supply up to $top" }]
}

if { $failures } {
  puts "check_floorplan: $failures checks failed"
  exit 1
}
puts "check_floorplan: all checks passed"
