# CLOCK WIRES
# The platform estimates clock wires at 51 ohm/um, while the tree is routed on M4 to M6. M5's
# values keep the tree builder from oversizing the tree.
set_wire_rc -clock -layer M5

# REGISTER FILE CLOCK PINS
# The tree builder gives macros a tree of their own, which clocks them well ahead of the flops
# that drive their inputs. Their clock pins are taken off the clock nets here, with the flops
# beside them on each net, and cts_timing.tcl joins each pin to the leaf net of its nearest
# flop once the tree is built.
set block [ord::get_db_block]
set ::part_macro_clocks {}
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if { [$mterm getIoType] ne "INPUT" || ![regexp {clk$} [$mterm getName]] } {
      continue
    }
    set net [$iterm getNet]
    if { $net eq "NULL" } {
      utl::error FLW 914 "Macro clock pin [$inst getName]/[$mterm getName] is not connected."
    }
    set flops {}
    foreach sink [$net getITerms] {
      set sink_inst [$sink getInst]
      set sink_master [$sink_inst getMaster]
      if { [$sink isInputSignal] && ![$sink_master isBlock] && [$sink_master isSequential] &&
           ![string match ICG* [$sink_master getName]] } {
        lappend flops [list [$sink_inst getName] [[$sink getMTerm] getName]]
      }
    }
    lappend ::part_macro_clocks [list [$inst getName] [$mterm getName] [$net getName] $flops]
    $iterm disconnect
  }
}
puts "Clock tree: [llength $::part_macro_clocks] macro clock pins taken off before the tree"
