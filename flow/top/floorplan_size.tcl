source $::env(TOP_FLOW_DIR)/geometry.tcl
set geometry [top_geometry]
set die_width [format %.3f [dict get $geometry die_width]]
set die_height [format %.3f [dict get $geometry die_height]]
set channel [dict get $geometry channel]

if { $channel > $::env(TOP_CHANNEL_MAX) || $channel < 8.36 + 2 } {
  error "channel of $channel um does not hold a FIFO macro within $::env(TOP_CHANNEL_MAX) um"
}

# Rows start one site and two rows inside the die, clear of the pins.
set ::env(DIE_AREA) "0 0 $die_width $die_height"
set ::env(CORE_AREA) "0.432 0.54 [format %.3f [expr {$die_width - 0.432}]] [format %.3f [expr {$die_height - 0.54}]]"
puts "Top outline $die_width x $die_height um, partitions [dict get $geometry part_width] x\
  [dict get $geometry part_height] um, channels [format %.3f $channel] um"
