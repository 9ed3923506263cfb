# UNCONSTRAINED ENDPOINTS
# check_setup only reports, so its findings are counted from its report file.
set report $::env(REPORTS_DIR)/check_setup.rpt
check_setup -verbose > $report
set findings [string trim [read [set channel [open $report]]]]
close $channel
if { $findings ne "" } {
  puts $findings
  utl::error FLW 903 "check_setup found unclocked or unconstrained points, see $report."
}

# PATTERNS THAT MATCH NOTHING
# The SDC is read again with each object query trying its patterns one by one, since a list
# in which only some patterns match returns objects and a warning alone. Reading it twice sets
# the same values, since no delay has a reference pin before the clock tree.
set ::sdc_misses {}
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename ::$command ::sdc_checked_$command
  proc ::$command { args } [format {
    set flags {}
    set patterns {}
    for { set index 0 } { $index < [llength $args] } { incr index } {
      set word [lindex $args $index]
      if { $word in {-filter -of_objects} } {
        lappend flags $word [lindex $args [incr index]]
      } elseif { [string match -* $word] } {
        lappend flags $word
      } else {
        lappend patterns {*}$word
      }
    }
    if { "-of_objects" ni $flags } {
      foreach pattern $patterns {
        if { [llength [::sdc_checked_%1$s -quiet {*}$flags $pattern]] == 0 } {
          lappend ::sdc_misses "%1$s $pattern"
        }
      }
    }
    return [::sdc_checked_%1$s {*}$args]
  } $command]
}
foreach sdc [list $::env(PART_FUNC_SDC) $::env(PART_SHIFT_SDC)] {
  set ::sdc_misses {}
  read_sdc $sdc
  foreach miss $::sdc_misses {
    puts "No match in [file tail $sdc]: $miss"
  }
  if { [llength $::sdc_misses] } {
    utl::error FLW 904 "[file tail $sdc] has patterns that match nothing."
  }
}
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename ::$command {}
  rename ::sdc_checked_$command ::$command
}
unset_case_analysis [get_ports scan_en]
read_sdc $::env(PART_FUNC_SDC)
puts "Constraints: check_setup clean, every SDC pattern matches"
