# SPARE CELLS
# Legalization has placed the spares, which are now fixed, so that the clock tree, the repairs
# and fill leave them where they are. Each must be tied, unloaded, off the chains and within
# PART_SPARE_RADIUS of its port's class state flops.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set radius [expr { $::env(PART_SPARE_RADIUS) * $dbu }]
set clock_net [[$block findBTerm clk] getNet]

set chained {}
set channel [open $::env(PART_SCAN_ORDER)]
foreach line [split [read $channel] "\n"] {
  if { [llength $line] == 3 } {
    dict set chained [lindex $line 2] [lindex $line 0]
  }
}
close $channel

# CLASS STATE CENTROIDS
set sum_x {}
set sum_y {}
set flops {}
set spare_insts {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [string match spare_p* $name] } {
    dict set spare_insts $name $inst
  } elseif { [[$inst getMaster] isSequential] && [regexp \
         {^g_port\\\[(\d)\\\]\.u_port/(?:class_active|class_spent|class_pointer|lock_valid)[\\$]} \
         $name -> port] } {
    lassign [$inst getLocation] x y
    dict incr sum_x $port $x
    dict incr sum_y $port $y
    dict incr flops $port
  }
}

# LIST AND CHECKS
set problems {}
set spares {}
set report_file $::env(REPORTS_DIR)/3_spare_cells.rpt
set report [open $report_file w]
puts $report [format "%-24s %-20s %9s %9s %9s" instance master x_um y_um distance_um]
foreach name [lsort -dictionary [dict keys $spare_insts]] {
  set inst [dict get $spare_insts $name]
  regexp {^spare_p(\d)_} $name -> port
  set master [$inst getMaster]
  $inst setPlacementStatus FIRM

  if { [dict exists $chained $name] || [string match SDFH* [$master getName]] } {
    lappend problems "$name is on a scan chain"
  }
  foreach iterm [$inst getITerms] {
    if { ![$iterm isInputSignal] && ![$iterm isOutputSignal] } {
      continue
    }
    set pin [[$iterm getMTerm] getName]
    set net [$iterm getNet]
    if { [$iterm isOutputSignal] && [string match TIELO* [$master getName]] } {
      foreach load [$net getITerms] {
        if { ![string match spare_p* [[$load getInst] getName]] } {
          lappend problems "$name drives [[$load getInst] getName]"
        }
      }
    } elseif { [$iterm isOutputSignal] } {
      if { $net ne "NULL" } {
        lappend problems "$name/$pin drives [$net getName]"
      }
    } elseif { [$master isSequential] && $pin eq "CLK" } {
      if { $net ne $clock_net } {
        lappend problems "$name/CLK is not on clk"
      }
    } else {
      set tied 0
      if { $net ne "NULL" } {
        foreach driver [$net getITerms] {
          if { [$driver isOutputSignal] && [string match TIE* [[[$driver getInst] getMaster] getName]] } {
            set tied 1
          }
        }
      }
      if { !$tied } {
        lappend problems "$name/$pin is not tied"
      }
    }
  }

  if { ![dict exists $flops $port] } {
    lappend problems "port $port has no class state flops"
    continue
  }
  set count [dict get $flops $port]
  lassign [$inst getLocation] x y
  set distance [expr { hypot($x - [dict get $sum_x $port] / double($count),
                             $y - [dict get $sum_y $port] / double($count)) }]
  if { $distance > $radius } {
    lappend problems [format "%s lies %.1f um from the class state of port %d" $name \
      [expr { $distance / $dbu }] $port]
  }
  dict lappend spares $port [expr { $distance / $dbu }]
  puts $report [format "%-24s %-20s %9.3f %9.3f %9.2f" $name [$master getName] \
    [expr { $x / double($dbu) }] [expr { $y / double($dbu) }] [expr { $distance / $dbu }]]
}
close $report

for { set port 0 } { $port < 4 } { incr port } {
  if { ![dict exists $spares $port] } {
    lappend problems "port $port has no spare cells"
    continue
  }
  set distances [dict get $spares $port]
  puts [format "Spare cells: port %d, %d cells, %.1f um from its class state on average, %.1f um at most" \
    $port [llength $distances] [expr { [tcl::mathop::+ {*}$distances] / [llength $distances] }] \
    [tcl::mathfunc::max {*}$distances]]
}
foreach problem $problems {
  puts "Spare cells: $problem"
}
if { [llength $problems] } {
  utl::error FLW 923 "[llength $problems] spare cell problems, first: [lindex $problems 0]."
}
puts "Spare cells: tied, unloaded, off the chains and fixed (list in $report_file)"
