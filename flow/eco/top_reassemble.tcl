# LIBRARIES
# The top is read again with the ECO'd partition's abstract in place of the view that it was
# built on, so that sign-off's frozen check compares a database of its own with the signed one.
read_lef $::env(TECH_LEF)
foreach lef $::env(SC_LEF) {
  read_lef $lef
}
foreach lef $::env(ADDITIONAL_LEFS) {
  if { [file tail $lef] ne "dqs_part.lef" } {
    read_lef $lef
  }
}
read_lef $::env(TOP_ECO_PART_LEF)

# SIGNED TOP
read_def $::env(TOP_ECO_SIGNED_DEF)

write_db $::env(TOP_ECO_ODB)
