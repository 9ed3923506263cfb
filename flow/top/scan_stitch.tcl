set block [ord::get_db_block]

# CLOCK DOMAIN OF A FLOP
# Before the clock tree only clock gates and port buffers stand between a clock pin and its port.
proc clock_port {iterm} {
  set net [$iterm getNet]
  if { $net eq "NULL" } {
    return ""
  }
  set ports [$net getBTerms]
  if { [llength $ports] > 0 } {
    return [[lindex $ports 0] getName]
  }
  foreach driver [$net getITerms] {
    if { ![$driver isOutputSignal] } {
      continue
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if { [string match ICG* $master] } {
      return [clock_port [$inst findITerm CLK]]
    }
    if { [regexp {^(BUF|HB|CKINV|INV)} $master] } {
      return [clock_port [$inst findITerm A]]
    }
  }
  return ""
}

# SCAN FLOPS BY DOMAIN
set flops [dict create clk {} aclk {}]
set plain {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [string match SDFH* [$master getName]] } {
    set domain [clock_port [$inst findITerm CLK]]
    if { ![dict exists $flops $domain] } {
      utl::error FLW 920 "[$inst getName] is clocked from '$domain', not from clk or aclk."
    }
    lassign [$inst getLocation] x y
    dict lappend flops $domain [list $inst $x $y]
  } elseif { [$master isSequential] && ![$master isBlock] && ![string match ICG* [$master getName]] } {
    lappend plain [$inst getName]
  }
}
if { [llength $plain] > 0 } {
  utl::error FLW 921 "[llength $plain] registers have no scan flop: [lrange $plain 0 9]"
}

# RING ORDER
# Flops above split_y are taken west to east and the rest east to west, so that a ring starts and
# ends at the west end, where the scan pins are.
proc ring {entries split_y} {
  set outward {}
  set back {}
  foreach entry $entries {
    if { [lindex $entry 2] >= $split_y } {
      lappend outward $entry
    } else {
      lappend back $entry
    }
  }
  set order [concat [lsort -integer -index 1 $outward] [lsort -integer -decreasing -index 1 $back]]
  return [lmap entry $order { lindex $entry 0 }]
}

proc first_stage {inst} {
  return [string match */first_stage* [$inst getName]]
}

# A synchronizer's second stage follows its first stage, so that the first stage drives nothing
# outside the synchronizer and no chain ends on it.
proc keep_synchronizers {order} {
  set block [ord::get_db_block]
  set seconds {}
  foreach inst $order {
    if { [first_stage $inst] } {
      set second_name [string map {first_stage sync_out} [$inst getName]]
      set second [$block findInst $second_name]
      if { $second eq "NULL" || [lsearch -exact $order $second] < 0 } {
        utl::error FLW 922 "[$inst getName] has no second stage $second_name in its domain."
      }
      dict set seconds $inst $second
    }
  }
  set kept {}
  foreach inst $order {
    if { $inst in [dict values $seconds] } {
      continue
    }
    lappend kept $inst
    if { [dict exists $seconds $inst] } {
      lappend kept [dict get $seconds $inst]
    }
  }
  return $kept
}

# CHAINS
# The clk flops are cut into three bands by height, and each band is one chain, a ring that
# starts and ends at the west end of the strip, where the scan pins are. Cut from one ring of the
# whole strip, chain 2 ended at its east end, 530 um from its pin. A synchronizer's second stage
# joins the band of its first stage. Chain 3 is the aclk ring.
proc median_y {entries} {
  return [lindex [lsort -integer [lmap entry $entries { lindex $entry 2 }]] [expr { [llength $entries] / 2 }]]
}

set clk_entries [lsort -integer -index 2 [dict get $flops clk]]
set count [llength $clk_entries]
set bands [dict create]
for { set k 0 } { $k < $count } { incr k } {
  set entry [lindex $clk_entries $k]
  dict set bands [[lindex $entry 0] getName] [expr { $k * 3 / $count }]
}
foreach entry $clk_entries {
  set name [[lindex $entry 0] getName]
  if { [first_stage [lindex $entry 0]] } {
    dict set bands [string map {first_stage sync_out} $name] [dict get $bands $name]
  }
}

set chains {}
for { set chain 0 } { $chain < 3 } { incr chain } {
  set members {}
  foreach entry $clk_entries {
    if { [dict get $bands [[lindex $entry 0] getName]] == $chain } {
      lappend members $entry
    }
  }
  lappend chains [keep_synchronizers [ring $members [median_y $members]]]
}
set aclk_entries [dict get $flops aclk]
lappend chains [keep_synchronizers [ring $aclk_entries [median_y $aclk_entries]]]

foreach order $chains {
  if { [first_stage [lindex $order end]] } {
    utl::error FLW 923 "A scan chain ends on the synchronizer stage [[lindex $order end] getName]."
  }
}

# STITCHING
# The chain enters at scan_in[k] and each flop's QN feeds the next flop's SI. The RTL ties
# scan_out low through a buffer, so the buffer is moved from the tie to the last QN, and the tie
# goes once nothing else uses it.
set listing [open $::env(TOP_SCAN_ORDER) w]
for { set chain 0 } { $chain < 4 } { incr chain } {
  set order [lindex $chains $chain]
  if { [llength $order] > $::env(TOP_SCAN_CHAIN_MAX) } {
    utl::error FLW 924 "Scan chain $chain has [llength $order] flops, more than $::env(TOP_SCAN_CHAIN_MAX)."
  }
  set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set position 0
  foreach inst $order {
    set scan_pin [$inst findITerm SI]
    $scan_pin disconnect
    $scan_pin connect $previous
    set previous [[$inst findITerm QN] getNet]
    puts $listing "$chain $position [$inst getName]"
    incr position
  }

  set port [$block findBTerm "scan_out\[$chain\]"]
  set driver NULL
  foreach iterm [[$port getNet] getITerms] {
    if { [$iterm isOutputSignal] } {
      set driver $iterm
    }
  }
  if { $driver eq "NULL" } {
    utl::error FLW 925 "scan_out\[$chain\] has no driver in the netlist."
  }
  set driver_inst [$driver getInst]
  if { [string match TIELO* [[$driver_inst getMaster] getName]] } {
    # Synthesis left this port on the tie with no buffer, so one is added beside the port. The
    # wire from the last flop is then an inner net, which the repair after placement buffers.
    set tie $driver_inst
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_L] output_scan_out_$chain]
    set port_net [odb::dbNet_create $block net_scan_out_$chain]
    $port disconnect
    $port connect $port_net
    [$buffer findITerm A] connect $previous
    [$buffer findITerm Y] connect $port_net
    lassign [$port getFirstPinLocation] found port_x port_y
    $buffer setLocation $port_x [expr { $port_y - 2 * [$block getDbUnitsPerMicron] }]
    $buffer setPlacementStatus PLACED
  } else {
    set buffer_input [$driver_inst findITerm A]
    set tie NULL
    foreach iterm [[$buffer_input getNet] getITerms] {
      if { [$iterm isOutputSignal] && [string match TIELO* [[[$iterm getInst] getMaster] getName]] } {
        set tie [$iterm getInst]
      }
    }
    if { $tie eq "NULL" } {
      utl::error FLW 925 "scan_out\[$chain\] is not tied low in the netlist."
    }
    $buffer_input disconnect
    $buffer_input connect $previous
  }
  set tie_net [[$tie findITerm L] getNet]
  if { $tie_net eq "NULL" || [llength [$tie_net getITerms]] + [llength [$tie_net getBTerms]] == 1 } {
    odb::dbInst_destroy $tie
    if { $tie_net ne "NULL" } {
      odb::dbNet_destroy $tie_net
    }
  }
  puts "Scan chain $chain: [llength $order] flops"
}
close $listing
global_connect

# TIMING AFTER GLOBAL PLACEMENT
estimate_parasitics -placement
source $::env(TOP_FLOW_DIR)/report_placed.tcl
