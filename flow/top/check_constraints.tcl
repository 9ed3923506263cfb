source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(TOP_CHECK_ODB)
source $::env(LAYER_PARASITICS_FILE)

# NAMES
# Each object finder records a pattern that matches nothing.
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
# OpenSTA passes no rising edge through a clock gate whose test enable is held at 1, so in shift
# mode it leaves the gated registers and what they drive untimed (sign-off times them). Such
# endpoints are listed, every other warning fails.
proc gated_clock {iterm} {
  set net [$iterm getNet]
  if { $net eq "NULL" } {
    return 0
  }
  foreach driver [$net getITerms] {
    if { ![$driver isOutputSignal] } {
      continue
    }
    set master [[[$driver getInst] getMaster] getName]
    if { [string match ICG* $master] } {
      return 1
    }
    if { [regexp {^(BUF|INV|CKINV|HB)} $master] } {
      foreach term [[$driver getInst] getITerms] {
        if { [$term isInputSignal] } {
          return [gated_clock $term]
        }
      }
    }
  }
  return 0
}

proc gated_register {inst} {
  foreach iterm [$inst getITerms] {
    if { [[$iterm getMTerm] getName] in {CLK clk rclk wclk} && [gated_clock $iterm] } {
      return 1
    }
  }
  return 0
}

proc behind_gate {name} {
  set pin [sta::find_pin $name]
  if { $pin eq "NULL" } {
    set pin [get_ports $name]
  }
  foreach start [concat [list $pin] [get_fanin -to $pin -startpoints_only -flat]] {
    set inst [sta::sta_to_db_inst [$start instance]]
    if { $inst ne "NULL" && $inst ne "" && [gated_register $inst] } {
      return 1
    }
  }
  return 0
}

with_output_to_variable report { check_setup -verbose }
set failures {}
set excused 0
set kind ""
foreach line [split $report \n] {
  if { [regexp {^Warning: (.*)$} $line -> kind] } {
    if { ![string match "*unconstrained endpoints*" $kind] || $::env(TOP_CHECK_MODE) ne "shift" } {
      lappend failures $line
    }
  } elseif { [regexp {^\s+(\S+)$} $line -> name] && [string match "*unconstrained endpoints*" $kind] &&
             $::env(TOP_CHECK_MODE) eq "shift" } {
    if { [behind_gate $name] } {
      incr excused
    } else {
      lappend failures "unconstrained endpoint $name"
    }
  }
}
if { [llength $failures] > 0 } {
  puts $report
  error "check_setup in [file tail $::env(TOP_CHECK_SDC)]: [lrange $failures 0 9]"
}
puts "Constraints of [file tail $::env(TOP_CHECK_SDC)] are clean on [file tail $::env(TOP_CHECK_ODB)],\
  $excused endpoints behind clock gates held open"
