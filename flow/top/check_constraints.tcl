# Reads one mode's SDC on a top database and fails on an object that matches nothing, an exception
# without a path, or any check_setup warning (unconstrained endpoints among them).
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(TOP_CHECK_ODB)
source $::env(LAYER_PARASITICS_FILE)

set ::unmatched {}
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename $command ::unchecked_$command
  proc $command {args} [string map [list COMMAND $command] {
    set found [::unchecked_COMMAND {*}$args]
    if { [llength $found] == 0 } {
      lappend ::unmatched "COMMAND $args"
    }
    return $found
  }]
}

read_sdc $::env(TOP_CHECK_SDC)
if { [llength $::unmatched] > 0 } {
  error "[file tail $::env(TOP_CHECK_SDC)] names objects that match nothing:\n[join $::unmatched \n]"
}

# EXCEPTIONS
foreach port {rst_n arst_n} {
  with_output_to_variable paths { report_checks -from [get_ports $port] }
  if { [string match "*No paths found*" $paths] } {
    error "the bound on $port covers no path"
  }
}

# SETUP
with_output_to_variable report { check_setup -verbose }
puts $report
if { [regexp -line {^Warning:.*} $report warning] } {
  error "check_setup in [file tail $::env(TOP_CHECK_SDC)]: $warning"
}
puts "Constraints of [file tail $::env(TOP_CHECK_SDC)] are clean on [file tail $::env(TOP_CHECK_ODB)]"
