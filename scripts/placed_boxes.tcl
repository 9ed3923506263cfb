read_db $::env(PICTURE_ODB)
set block [ord::get_db_block]
set out [open $::env(PICTURE_BOXES) w]

proc box_of {kind box} {
  return "$kind [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]"
}

puts $out [box_of die [$block getDieArea]]

# CELLS BY OWNER
# A cell's kind is the port slice, partition or FIFO that its name starts with.
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$inst getName]
  if {[$master isBlock]} {
    set kind [expr {[string match "u_part*" $name] ? "partition" : "macro"}]
  } elseif {[string match "TAPCELL*" [$master getName]] || [string match "FILLER*" [$master getName]]} {
    continue
  } elseif {[regexp {g_port\\?\[(\d)} $name -> port]} {
    set kind "port$port"
  } else {
    set kind "cell"
  }
  puts $out [box_of $kind [$inst getBBox]]
}
close $out
