# SWAPPED ORDER
# The netlist is left alone and the order file exchanges positions 10 and 11 of chain 0.
read_db $::env(SCAN_ODB)
write_verilog $::env(SCAN_CASE_NETLIST)

set listing [open $::env(SCAN_ORDER)]
set lines [split [string trimright [read $listing] "\n"] "\n"]
close $listing
set first [lsearch -regexp $lines {^0 10 }]
set second [lsearch -regexp $lines {^0 11 }]
set first_name [lindex [split [lindex $lines $first] " "] 2]
set second_name [lindex [split [lindex $lines $second] " "] 2]
lset lines $first "0 10 $second_name"
lset lines $second "0 11 $first_name"
set output [open $::env(SCAN_CASE_ORDER) w]
puts $output [join $lines "\n"]
close $output
