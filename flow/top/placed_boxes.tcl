read_db $::env(TOP_PLACED_ODB)
set block [ord::get_db_block]
set output [open $::env(TOP_PLACED_BOXES) w]

proc outline {output kind box} {
  puts $output [format "%s %.3f %.3f %.3f %.3f" $kind [ord::dbu_to_microns [$box xMin]] \
    [ord::dbu_to_microns [$box yMin]] [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
}

outline $output die [$block getDieArea]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if { $master eq "dqs_part" } {
    set kind partition
  } elseif { [[$inst getMaster] getType] eq "BLOCK" } {
    set kind macro
  } else {
    set kind cell
  }
  outline $output $kind [$inst getBBox]
}
close $output
