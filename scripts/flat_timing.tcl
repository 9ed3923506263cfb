set corner $::env(FLAT_CORNER)
set mode $::env(FLAT_MODE)
set label "flat_timing $mode $corner"
set started [clock seconds]
set failures {}
set lines {}
set slack {}
set port_skew {}

proc fail {message} {
  global failures
  lappend failures $message
  note "FAIL $message"
}

proc note {line} {
  global lines
  lappend lines $line
  puts $line
}

proc finish {} {
  global failures lines label started slack port_skew
  set seconds [expr {[clock seconds] - $started}]
  note "runtime: $seconds s"

  set figures {}
  foreach check {setup hold} {
    if {[dict exists $slack $check]} {
      lappend figures [format "%s %.1f ps" $check [sta::time_sta_ui [dict get $slack $check]]]
    }
  }
  dict for {clock deviation} $port_skew {
    lappend figures [format "port skew %s %.1f ps" $clock $deviation]
  }
  lappend figures "$seconds s"
  set summary "$label: [join $figures {, }]"
  if {[llength $failures]} {
    append summary " FAIL ([join $failures {, }])"
  } else {
    append summary " PASS"
  }

  set report $::env(FLAT_REPORT)
  set channel [open $report w]
  puts $channel [join $lines \n]
  puts $channel $summary
  if {[file exists $report.paths]} {
    set paths [open $report.paths]
    puts $channel \n[read $paths]
    close $paths
    file delete $report.paths
  }
  close $channel
  puts $summary
  exit [expr {[llength $failures] ? 1 : 0}]
}

# Runs a report command and returns what it printed.
proc captured {body} {
  sta::redirect_string_begin
  set status [catch {uplevel 1 $body} message]
  set text [sta::redirect_string_end]
  if {$status} { error $message }
  return $text
}

proc picoseconds {seconds} {
  return [format %.1f [sta::time_sta_ui $seconds]]
}

# INPUTS
set liberty $::env(FLAT_LIBERTY)
set part_netlist $::env(FLAT_PART_NETLIST)
set top_netlist $::env(FLAT_TOP_NETLIST)
set part_spef $::env(FLAT_PART_SPEF)
set top_spef $::env(FLAT_TOP_SPEF)
set sdc $::env(FLAT_SDC)
foreach file [list {*}$liberty $part_netlist $top_netlist $part_spef $top_spef $sdc] {
  if {![file readable $file]} { fail "missing file $file" }
}
if {[llength $failures]} finish

set estimate [expr {$::env(FLAT_INPUTS) eq "estimates"}]
note "inputs: $::env(FLAT_INPUTS)"
foreach file [list {*}$liberty $part_netlist $part_spef $top_netlist $top_spef $sdc] { note "read $file" }
if {$estimate} {
  note "note: estimates, the partition's parasitics from global route and the top's from placement"
}
note "note: the register files have a typical view only, so paths through them are estimates at $corner"

# LIBRARIES
# The standard cells come first, so that the session works in ps and fF like the SDC.
foreach file $liberty {
  if {[catch {read_liberty $file} message]} { fail "liberty $file ($message)" }
}

# NETLISTS
foreach file [list $part_netlist $top_netlist] {
  if {[catch {read_verilog $file} message]} { fail "verilog $file ($message)" }
}
if {[llength $failures]} finish
if {[catch {link_design -no_black_boxes dqs_top} linked] || $linked != 1} {
  fail "link error in dqs_top, the unresolved modules are listed above"
  finish
}
set partitions [lsort [lmap cell [get_cells -quiet -filter "ref_name == dqs_part" *] { get_full_name $cell }]]
if {![llength $partitions]} {
  fail "link: no dqs_part instance in dqs_top"
  finish
}
note "partitions: [join $partitions { }]"

# PARASITICS
if {[catch {
  read_spef $top_spef
  foreach instance $partitions { read_spef -path $instance $part_spef }
} message]} {
  fail "spef ($message)"
  finish
}

# ANNOTATION
# Outputs left open, such as the tree's dummy loads (clkload*) and unused register file bits,
# have no wire to annotate, so only drivers with a load count.
set annotation [captured { report_parasitic_annotation -report_unannotated }]
if {![regexp {Found (\d+) unannotated drivers} $annotation -> listed]} {
  fail "unparsed parasitic annotation report"
  finish
}
set unannotated {}
set open 0
foreach line [split $annotation \n] {
  set name [string trim $line]
  if {$name eq "" || [regexp {^Found \d+ } $name]} continue
  set pin [get_pins -quiet $name]
  if {$pin ne ""} {
    set net [$pin net]
  } elseif {[get_ports -quiet $name] ne ""} {
    set net [[[[sta::top_instance] find_pin $name] term] net]
  } else {
    fail "unparsed parasitic annotation line: $name"
    continue
  }
  if {$net eq "NULL" || [llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] < 2} {
    incr open
  } else {
    lappend unannotated $name
  }
}
if {![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
  fail "unparsed parasitic annotation report"
  finish
}
note "parasitics: [llength $unannotated] unannotated drivers with a load, $open open outputs, $partial partially annotated"
set limit $::env(FLAT_UNANNOTATED_MAX)
if {[llength $unannotated] + $partial > $limit} {
  fail "[expr {[llength $unannotated] + $partial}] drivers not fully annotated, more than $limit (first [lindex $unannotated 0])"
}
if {[llength $failures]} finish

# DERATES
# Set ahead of the SDC, so that its mean clock arrival already includes them. The top's SDC
# derates only its own register file, but the partition's register files have a typical view
# too, so every register file takes 10% either way.
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
set register_files [get_lib_cells -quiet */fakeregfile_*]
if {[llength $register_files]} {
  set_timing_derate -early 0.90 -cell_delay $register_files
  set_timing_derate -late 1.10 -cell_delay $register_files
}

# CONSTRAINTS
# The tree is built in both netlists, so the SDC's port budgets count from the mean arrival.
set ::clock_tree_built 1
# Timed as sign-off times each level, with scan_en held low in the functional mode. flat-timing-3
# timed it as a clk input there and missed by 14.3 ps from scan_en to clock-gate SE pins of u_part2.
set ::SIGNOFF_MODE $mode
if {[catch {source $sdc} message]} {
  fail "sdc $sdc ($message)"
  finish
}
foreach clock [all_clocks] {
  if {![get_property $clock is_propagated]} { set_propagated_clock $clock }
}

# HELD CLOCK GATES
# OpenSTA passes no clock through an ICG whose SE is held at 1, as scan_en is in shift mode, and
# leaves the registers behind it untimed. Such SE pins are set to 0 instead, so that the gate
# follows its ENA and passes the clock as the open gate does.
suppress_msg 1521
set held_gates 0
foreach gate [get_cells -quiet -hierarchical -filter "ref_name =~ ICG*" *] {
  set enable [get_pins -of_objects $gate -filter "lib_pin_name == SE"]
  if {[sta::pin_sim_logic_value $enable] eq "1"} {
    set_case_analysis 0 $enable
    incr held_gates
  }
}
if {$held_gates} { note "clock gates with SE held at 1, timed as open: $held_gates" }

# CONSTRAINED ENDPOINTS
set setup_check [captured { check_setup -unconstrained_endpoints }]
set unconstrained 0
foreach line [split [string trim $setup_check] \n] {
  if {[regexp {There (?:is|are) (\d+) unconstrained endpoints?} $line -> count]} {
    set unconstrained $count
  } elseif {[string trim $line] ne ""} {
    fail "unparsed check_setup line: $line"
  }
}
note "unconstrained endpoints: $unconstrained"
if {$unconstrained > 0} { fail "$unconstrained unconstrained endpoints" }

# SLACK
foreach {side check} {max setup min hold} {
  set worst [sta::worst_slack_cmd $side]
  if {![string is double -strict $worst]} {
    fail "unparsed $check slack"
    continue
  }
  set total [sta::total_negative_slack_cmd $side]
  set violations [sta::endpoint_violation_count $side]
  note "$check: WNS [picoseconds [expr {min($worst, 0)}]] ps, worst slack [picoseconds $worst] ps,\
    TNS [picoseconds $total] ps, $violations violating endpoints"
  dict set slack $check $worst
  if {$worst < 0} { fail "negative $check slack" }
}

# CLOCK ARRIVAL
# Latency of the rising edge at each register's clock pin, midway between early and late, in ps.
proc arrival {pin} {
  set vertex [lindex [$pin vertices] 0]
  set times {}
  foreach side {min max} {
    set path [sta::vertex_worst_arrival_path_rf $vertex rise $side]
    if {$path eq "NULL"} { return "" }
    lappend times [sta::time_sta_ui [$path arrival]]
  }
  return [expr {([lindex $times 0] + [lindex $times 1]) / 2.0}]
}

proc spread {values} {
  set count [llength $values]
  if {!$count} { return {} }
  set mean [expr {[tcl::mathop::+ {*}$values] / double($count)}]
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  return [dict create count $count mean $mean min $low max $high \
    deviation [expr {max($high - $mean, $mean - $low)}]]
}

proc describe {figures} {
  if {![dict size $figures]} { return "none" }
  dict with figures {
    return [format "%d registers, mean %.1f ps, %.1f to %.1f ps" $count $mean $min $max]
  }
}

set register_clock {}
set register_arrival {}
foreach clock [get_clocks *] {
  set clock_name [get_name $clock]
  foreach pin [all_registers -clock_pins -rise_clock $clock -edge_triggered] {
    set time [arrival $pin]
    if {$time eq ""} continue
    set instance [get_full_name [$pin instance]]
    dict set register_clock $instance $clock_name
    dict set register_arrival $instance $time
  }
}
if {![dict size $register_arrival]} { fail "no clock arrival at any register" }

proc partition_of {instance} {
  foreach partition $::partitions {
    if {[string match $partition/* $instance]} { return $partition }
  }
  return ""
}

set top_times {}
dict for {instance time} $register_arrival {
  if {[dict get $register_clock $instance] eq "clk" && [partition_of $instance] eq ""} {
    lappend top_times $time
  }
}
note "clk at the top's registers: [describe [spread $top_times]]"

# BOUNDARY
# The top's registers nearest a partition are those at the far end of its pins' paths: the
# startpoints behind its inputs and the endpoints beyond its outputs.
set boundary_inputs {}
set boundary_outputs {}
foreach partition $partitions {
  set inputs {}
  set outputs {}
  foreach pin [get_pins $partition/*] {
    if {[get_name [$pin port]] eq "clk"} continue
    if {[get_property $pin direction] eq "input"} { lappend inputs $pin } else { lappend outputs $pin }
  }
  lappend boundary_inputs {*}$inputs
  lappend boundary_outputs {*}$outputs

  set neighbours {}
  foreach pin [get_fanin -to $inputs -startpoints_only -flat] {
    set instance [get_full_name [$pin instance]]
    if {[dict exists $register_arrival $instance] && [partition_of $instance] eq ""} {
      dict set neighbours $instance 1
    }
  }
  foreach pin [get_fanout -from $outputs -endpoints_only -flat] {
    set instance [get_full_name [$pin instance]]
    if {[dict exists $register_arrival $instance] && [partition_of $instance] eq ""} {
      dict set neighbours $instance 1
    }
  }
  set inside {}
  dict for {instance time} $register_arrival {
    if {[string match $partition/* $instance]} { lappend inside $time }
  }
  set outside {}
  foreach instance [dict keys $neighbours] { lappend outside [dict get $register_arrival $instance] }
  set inside [spread $inside]
  set outside [spread $outside]
  note "clk at $partition's registers: [describe $inside]"
  note "clk at the top's registers next to $partition: [describe $outside]"
  if {![dict size $inside] || ![dict size $outside]} {
    fail "no clock arrival on one side of $partition's boundary"
    continue
  }
  note [format "skew across %s's boundary: %.1f ps, partition minus top" $partition \
    [expr {[dict get $inside mean] - [dict get $outside mean]}]]
}

set paths_report $::env(FLAT_REPORT).paths
file delete $paths_report
sta::set_report_path_format full_clock_expanded
foreach {side check} {max setup min hold} {
  foreach {direction pins} [list into $boundary_inputs "out of" $boundary_outputs] {
    set ends [find_timing_paths -through $pins -path_delay $side -group_path_count 3 \
      -endpoint_path_count 1]
    if {![llength $ends]} {
      fail "no $check path $direction the partitions"
      continue
    }
    set worst [lindex $ends 0]
    foreach end $ends {
      if {[$end slack] < [$worst slack]} { set worst $end }
    }
    note [format "boundary %s %s the partitions: worst slack %.1f ps, %s to %s" $check $direction \
      [sta::time_sta_ui [$worst slack]] [get_full_name [get_property $worst startpoint]] \
      [get_full_name [$worst pin]]]
    sta::redirect_file_append_begin $paths_report
    sta::report_path_ends $ends
    sta::redirect_file_end
  }
}

# SLEW BEHIND THE PARTITIONS' PINS
# The partitions' timing views set no transition limit on their pins, so neither level's sign-off
# run judges the slew that the top's wires bring to the cells behind them. Here those cells carry
# their library's limit. Pins of the top's own cells are judged by the top's sign-off run and only
# counted.
set slew_report [captured { report_check_types -max_slew -violators -no_line_splits }]
set inside_over {}
set outside_over 0
foreach line [split $slew_report \n] {
  set line [string trim $line]
  if {$line eq "" || $line eq "max slew" || [regexp {^Pin\s+Limit\s+Slew\s+Slack$} $line] ||
      [regexp {^-+$} $line]} continue
  if {![regexp {^(\S+)\s+[-0-9.]+\s+([-0-9.]+)\s+[-0-9.]+\s+\(VIOLATED\)$} $line -> name slew]} {
    fail "unparsed slew report line: $line"
    continue
  }
  if {[partition_of $name] ne ""} {
    lappend inside_over [list $name $slew]
  } else {
    incr outside_over
  }
}
set counted [expr {[llength $inside_over] + $outside_over}]
if {$counted != [sta::max_slew_violation_count]} {
  fail "slew report lists $counted pins, but [sta::max_slew_violation_count] are over the limit"
}
set inside_over [lsort -real -decreasing -index 1 $inside_over]
if {[llength $inside_over]} {
  lassign [lindex $inside_over 0] worst_pin worst_slew
  note "slew inside the partitions: [llength $inside_over] pins over the limit, worst $worst_slew ps at $worst_pin"
  fail "slew inside the partitions"
} else {
  note "slew inside the partitions: 0 pins over the limit"
}
note "slew at the top's own cells: $outside_over pins over the limit"

# PORT REGISTERS
# The registers that capture the qs_, eg_ and axi_ inputs and launch the dq_ and eg_ outputs,
# reached from the port through buffers and inverters alone. Inverters are let through because
# the scan flops have QN only. Each register must see its clock within the larger of 5% of the
# period and 30 ps of their mean arrival.
set repeaters {}
foreach cell [get_lib_cells */*] {
  if {[get_property $cell is_buffer] || [get_property $cell is_inverter]} {
    dict set repeaters [get_name $cell] 1
  }
}

proc captures {net} {
  set found {}
  foreach pin [get_pins -quiet -of_objects $net] {
    if {[get_property $pin is_hierarchical] || [get_property $pin direction] ne "input"} continue
    set instance [$pin instance]
    set name [get_full_name $instance]
    if {[dict exists $::register_arrival $name]} {
      lappend found $name
    } elseif {[dict exists $::repeaters [get_name [$instance cell]]]} {
      foreach output [get_pins -of_objects $instance -filter "direction == output"] {
        lappend found {*}[captures [get_nets -of_objects $output]]
      }
    }
  }
  return $found
}

proc launches {net} {
  foreach pin [get_pins -quiet -of_objects $net] {
    if {[get_property $pin is_hierarchical] || [get_property $pin direction] ne "output"} continue
    set instance [$pin instance]
    set name [get_full_name $instance]
    if {[dict exists $::register_arrival $name]} { return $name }
    if {[dict exists $::repeaters [get_name [$instance cell]]]} {
      return [launches [get_nets -of_objects [get_pins -of_objects $instance -filter "direction == input"]]]
    }
  }
  return ""
}

set port_registers {}
foreach {direction patterns} {input {qs_* eg_* axi_*} output {dq_* eg_*}} {
  foreach pattern $patterns {
    set ports [get_ports -quiet -filter "direction == $direction" $pattern]
    set reached 0
    foreach port $ports {
      set net [[[[sta::top_instance] find_pin [get_name $port]] term] net]
      set registers [expr {$direction eq "input" ? [captures $net] : [launches $net]}]
      if {[llength $registers]} { incr reached }
      foreach register $registers { dict set port_registers $register 1 }
    }
    note "[string trimright $pattern *] ${direction}s: [llength $ports] ports, $reached with a register behind buffers and inverters alone"
  }
}

foreach clock [get_clocks *] {
  set clock_name [get_name $clock]
  set times {}
  foreach register [dict keys $port_registers] {
    if {[dict get $register_clock $register] eq $clock_name} { lappend times [dict get $register_arrival $register] }
  }
  set figures [spread $times]
  if {![dict size $figures]} continue
  set period [get_property $clock period]
  set limit [expr {max(0.05 * $period, 30.0)}]
  note [format "port registers on %s: %s, spread %.1f ps, %.1f ps from their mean (limit %.1f ps)" \
    $clock_name [describe $figures] [expr {[dict get $figures max] - [dict get $figures min]}] \
    [dict get $figures deviation] $limit]
  dict set port_skew $clock_name [dict get $figures deviation]
  if {[dict get $figures deviation] > $limit} { fail "port register skew on $clock_name" }
}
if {![dict size $port_registers]} { fail "no port register found" }

finish
