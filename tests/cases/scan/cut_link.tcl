# CUT LINK
# The SI pin of the flop at position 300 of chain 5 is disconnected, so the chain stops there.
read_db $::env(SCAN_ODB)
set block [ord::get_db_block]
set listing [open $::env(SCAN_ORDER)]
while { [gets $listing line] >= 0 } {
  if { [regexp {^5 300 (\S+)$} $line -> name] } {
    [[$block findInst $name] findITerm SI] disconnect
  }
}
close $listing

write_verilog $::env(SCAN_CASE_NETLIST)
file copy -force $::env(SCAN_ORDER) $::env(SCAN_CASE_ORDER)
