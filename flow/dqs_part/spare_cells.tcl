# SPARE CELLS
# Each port gets a group of spare gates and flops beside its class choice, where the class-7
# change will land as an ECO on the routed partition. They are added after scan stitching, so
# the plain DFFHQN flops stay off the chains, and before legalization, which places them.
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

# kind, master, count per port
set spare_mix {
  invx1   INVx1    8
  invx2   INVx2    4
  nand2   NAND2x1  10
  nand2x2 NAND2x2  2
  nor2    NOR2x1   10
  nor2x2  NOR2x2   2
  and2    AND2x2   4
  or2     OR2x2    4
  aoi21   AOI21x1  8
  oai21   OAI21x1  8
  aoi22   AOI22x1  4
  ao22    AO22x1   6
  xor2    XOR2x1   3
  xnor2   XNOR2x1  3
  bufx2   BUFx2    2
  dffx1   DFFHQNx1 6
  dffx2   DFFHQNx2 2
}
set spare_flavor _ASAP7_75t_L
set tie_master [$db findMaster TIELOx1$spare_flavor]
set cells_per_tie 4
set grid_columns 6
set grid_pitch [expr { round(1.08 * $dbu) }]

# A tied clock pin is an unclocked register to check_setup, so the spare flops take clk and
# tie only D. They get no dont_touch, since the tree builder must move their clock pins to its
# leaves.
set clock_net [[$block findBTerm clk] getNet]

# CLASS STATE CENTROIDS
# The scan swap recreated every flop in the top module, so the class state flops of port N are
# found by their names (g_port[N].u_port/class_active and so on).
set sum_x {}
set sum_y {}
set flops {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isSequential] && [regexp \
         {^g_port\\\[(\d)\\\]\.u_port/(?:class_active|class_spent|class_pointer|lock_valid)[\\$]} \
         [$inst getName] -> port] } {
    lassign [$inst getLocation] x y
    dict incr sum_x $port $x
    dict incr sum_y $port $y
    dict incr flops $port
  }
}

set spare_count 0
set held {}
for { set port 0 } { $port < 4 } { incr port } {
  if { ![dict exists $flops $port] } {
    utl::error FLW 921 "No class state flops of port $port in the placed database."
  }
  set state_flops [dict get $flops $port]
  set center_x [expr { round([dict get $sum_x $port] / double($state_flops)) }]
  set center_y [expr { round([dict get $sum_y $port] / double($state_flops)) }]
  puts [format "Spare cells: port %d class state centroid at (%.2f, %.2f) um from %d flops" \
    $port [expr { $center_x / double($dbu) }] [expr { $center_y / double($dbu) }] $state_flops]

  # CELLS AND TIES
  # Gates share a tie by fours, and the flops have ties of their own. Each tie comes just
  # before the cells that it feeds. A tie net must not take its tie's name, since Verilog
  # gives cells and nets one name space and Yosys refuses the written netlist.
  set port_cells {}
  set ties 0
  set tie_net NULL
  foreach {kind master_name count} $spare_mix {
    set master [$db findMaster $master_name$spare_flavor]
    if { $master eq "NULL" } {
      utl::error FLW 922 "No master $master_name$spare_flavor for the spare cells."
    }
    set flop [$master isSequential]
    for { set index 0 } { $index < $count } { incr index } {
      if { $tie_net eq "NULL" || $tie_loads == $cells_per_tie || $flop != $tie_flop } {
        set tie [odb::dbInst_create $block $tie_master "spare_p${port}_tielo_$ties"]
        set tie_net [odb::dbNet_create $block "spare_p${port}_low_$ties"]
        [$tie findITerm L] connect $tie_net
        lappend port_cells $tie
        if { !$flop } {
          lappend held $tie $tie_net
        }
        set tie_flop $flop
        set tie_loads 0
        incr ties
      }

      set inst [odb::dbInst_create $block $master "spare_p${port}_${kind}_$index"]
      foreach iterm [$inst getITerms] {
        if { ![$iterm isInputSignal] } {
          continue
        }
        if { $flop && [[$iterm getMTerm] getName] eq "CLK" } {
          $iterm connect $clock_net
        } else {
          $iterm connect $tie_net
        }
      }
      lappend port_cells $inst
      if { !$flop } {
        lappend held $inst
      }
      incr tie_loads
    }
  }

  # PLACEMENT
  # Cells go on a loose grid of rows that alternate above and below the centroid, and
  # detailed placement legalizes them into the gaps nearby.
  set slot 0
  foreach cell $port_cells {
    set column [expr { $slot % $grid_columns - $grid_columns / 2 }]
    set row [expr { $slot / $grid_columns }]
    set row_offset [expr { ($row + 1) / 2 * ($row % 2 ? -1 : 1) }]
    $cell setLocation [expr { $center_x + $column * $grid_pitch }] \
      [expr { $center_y + $row_offset * $row_height }]
    $cell setPlacementStatus PLACED
    incr slot
  }
  puts "Spare cells: port $port has [expr { [llength $port_cells] - $ties }] spare cells and $ties ties"
  incr spare_count [llength $port_cells]
}

# SUPPLY AND DONT TOUCH
# Both come last, since odb refuses a connection to a dont_touch net and global_connect skips
# dont_touch cells.
global_connect
foreach object $held {
  $object setDoNotTouch 1
}
puts "Spare cells: $spare_count in all"
