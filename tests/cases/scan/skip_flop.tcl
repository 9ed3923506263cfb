# SKIPPED FLOP
# The flop at position 100 of chain 2 is left out: the next flop's SI is moved to the skipped
# flop's own scan source, so the chain is one flop short and that source feeds two SI pins.
read_db $::env(SCAN_ODB)
set block [ord::get_db_block]
set listing [open $::env(SCAN_ORDER)]
while { [gets $listing line] >= 0 } {
  if { [regexp {^2 (\d+) (\S+)$} $line -> position name] } {
    set chain_flops($position) $name
  }
}
close $listing

set skipped [$block findInst $chain_flops(100)]
set next [$block findInst $chain_flops(101)]
set source [[$skipped findITerm SI] getNet]
[$next findITerm SI] disconnect
[$next findITerm SI] connect $source

write_verilog $::env(SCAN_CASE_NETLIST)
file copy -force $::env(SCAN_ORDER) $::env(SCAN_CASE_ORDER)
