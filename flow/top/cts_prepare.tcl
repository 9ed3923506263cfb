# CLOCK WIRES
# The platform estimates clock wires at 51 ohm/um, while the tree is routed on M4 to M7. M5's
# values keep the tree builder from oversizing the tree.
set_wire_rc -clock -layer M5

# FIFO CLOCK PINS
# The tree builder puts the FIFO macros on the partitions' macro tree, which is balanced against
# the partitions' own insertion delay and so clocks the FIFOs far ahead of the flops around them.
# Their clock pins are taken off the clock nets here, with the flops beside them on each net, and
# cts_timing.tcl joins each pin to the leaf net of its nearest flop once the tree is built.
set block [ord::get_db_block]
set ::top_fifo_clocks {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] ne "fakeregfile_64x64" } {
    continue
  }
  foreach pin_name {rclk wclk} {
    set iterm [$inst findITerm $pin_name]
    set net [$iterm getNet]
    if { $net eq "NULL" } {
      utl::error FLW 940 "FIFO clock pin [$inst getName]/$pin_name is not connected."
    }
    set flops {}
    foreach sink [$net getITerms] {
      set sink_master [[$sink getInst] getMaster]
      if { [$sink isInputSignal] && ![$sink_master isBlock] && [$sink_master isSequential] &&
           ![string match ICG* [$sink_master getName]] } {
        lappend flops [list [[$sink getInst] getName] [[$sink getMTerm] getName]]
      }
    }
    lappend ::top_fifo_clocks [list [$inst getName] $pin_name [$net getName] $flops]
    $iterm disconnect
  }
}
puts "Clock tree: [llength $::top_fifo_clocks] FIFO clock pins taken off before the tree"
