# pdngen drops a via stack from M2 to M7 at every rail under every strap of the same net. Each
# stack leaves a pad on M3 to M6, and in the north strip those pads sit under the buses to the
# partitions: 57 of the 79 violations left after top-route-8's fourth pass were signal wires against
# them. A rail keeps the stacks under every third strap of its net, one strap further along on
# each following rail, so each strap still feeds every third rail of its net and no rail runs
# more than 16.2 um from a stack.
set stack_period 3
set block [ord::get_db_block]
set removed 0
set kept 0
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set rail_rows {}
  set strap_columns {}
  set stack_boxes [dict create]
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if { [$box isVia] } {
        set via [$box getBlockVia]
        if { $via eq "NULL" } {
          set via [$box getTechVia]
        }
        set bottom [[$via getBottomLayer] getName]
        set top [[$via getTopLayer] getName]
        if { [lsearch {M2 M3 M4 M5 M6} $bottom] < 0 || [lsearch {M3 M4 M5 M6 M7} $top] < 0 } {
          continue
        }
        set x [expr { ([$box xMin] + [$box xMax]) / 2 }]
        set y [expr { ([$box yMin] + [$box yMax]) / 2 }]
        dict lappend stack_boxes "$x $y" $box
        continue
      }
      set layer [[$box getTechLayer] getName]
      if { [$box getWireShapeType] eq "DRCFILL" && [lsearch {M3 M4 M5 M6} $layer] >= 0 } {
        set x [expr { ([$box xMin] + [$box xMax]) / 2 }]
        set y [expr { ([$box yMin] + [$box yMax]) / 2 }]
        dict lappend stack_boxes "$x $y" $box
      } elseif { $layer eq "M2" && [$box getWireShapeType] eq "FOLLOWPIN" } {
        lappend rail_rows [expr { ([$box yMin] + [$box yMax]) / 2 }]
      } elseif { $layer eq "M7" && [$box getWireShapeType] eq "STRIPE" } {
        lappend strap_columns [expr { ([$box xMin] + [$box xMax]) / 2 }]
      }
    }
  }
  set rail_rows [lsort -integer -unique $rail_rows]
  set strap_columns [lsort -integer -unique $strap_columns]

  dict for {center boxes} $stack_boxes {
    lassign $center x y
    set row [lsearch -sorted -integer $rail_rows $y]
    set column [lsearch -sorted -integer $strap_columns $x]
    # Macro stacks and their patches lie off the rails
    if { $row < 0 || $column < 0 } {
      continue
    }
    if { ($row + $column) % $stack_period == 0 } {
      incr kept
      continue
    }
    foreach box $boxes {
      odb::dbSBox_destroy $box
    }
    incr removed
  }
  puts "$net_name: [llength $rail_rows] rails, [llength $strap_columns] straps"
}
puts "Rail stacks: $kept kept, $removed removed"
