# CLOCK GATES WITHOUT TEST ENABLE
# Every clock gate's SE pin is disconnected from scan_en. The chains trace as before, and only
# the shift shows the flops behind the gates missing clock edges.
read_db $::env(SCAN_ODB)
foreach inst [[ord::get_db_block] getInsts] {
  if { [string match ICG* [[$inst getMaster] getName]] } {
    [$inst findITerm SE] disconnect
  }
}

write_verilog $::env(SCAN_CASE_NETLIST)
file copy -force $::env(SCAN_ORDER) $::env(SCAN_CASE_ORDER)
