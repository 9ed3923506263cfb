# CLOCK GATE WRAPPER TO ICG
# The frontend gives each kept instance its own copy of the wrapper, named after its path, so
# every copy is first renamed back to dqs_clock_gate for the techmap.
set gate_modules [tee -q -s result.string select -list-mod dqs_clock_gate*]
foreach module $gate_modules {
  chtype -map $module dqs_clock_gate t:$module
}
set gate_count [llength [tee -q -s result.string select -list t:dqs_clock_gate]]
techmap -map $::env(PART_CLOCK_GATE_MAP) t:dqs_clock_gate
hierarchy -top $::env(DESIGN_NAME)
if { [llength [tee -q -s result.string select -list t:dqs_clock_gate*]] != 0 } {
  error "dqs_clock_gate instances are left after mapping"
}
puts "Clock gates mapped to ICGx1_ASAP7_75t_R: $gate_count"
