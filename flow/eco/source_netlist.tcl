read_db $::env(PART_ECO_SOURCE_ODB)
write_verilog $::env(PART_ECO_SOURCE_NETLIST)
