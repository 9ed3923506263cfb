source $::env(TOP_FLOW_DIR)/geometry.tcl
set geometry [top_geometry]
set block [ord::get_db_block]
set die [$block getDieArea]
set die_width [ord::dbu_to_microns [$die xMax]]
set die_height [ord::dbu_to_microns [$die yMax]]
set part_width [dict get $geometry part_width]
set part_x [dict get $geometry part_x]

# Track offset and pitch, and pin size, of each pin layer.
set ::pin_tracks [dict create \
  M4 {0.012 0.048 {0.084 0.024}} \
  M5 {0.012 0.048 {0.024 0.084}} \
  M6 {0.016 0.064 {0.084 0.032}} \
  M7 {0.016 0.064 {0.032 0.084}}]

# Places a list of port names on one edge from a start point, a step apart, each on its layer's track.
proc place_run {names edge layer start step} {
  lassign [dict get $::pin_tracks $layer] offset pitch size
  set block [ord::get_db_block]
  set die_height [ord::dbu_to_microns [[$block getDieArea] yMax]]
  set position $start
  foreach name $names {
    set on_track [expr {$offset + round(($position - $offset) / $pitch) * $pitch}]
    switch $edge {
      north { set location [list $on_track $die_height] }
      south { set location [list $on_track 0] }
      west { set location [list 0 $on_track] }
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
    set position [expr {$position + $step}]
  }
}

proc port_names {pattern} {
  set names {}
  foreach port [get_ports $pattern] {
    lappend names [get_full_name $port]
  }
  return [lsort -dictionary $names]
}

proc bits {name first count} {
  set names {}
  for {set i $first} {$i < $first + $count} {incr i} {
    lappend names "$name\[$i\]"
  }
  return $names
}

set step 0.192
set center [expr {$die_width / 2}]

# QM LINK
# Status lanes west of the middle and command lanes east of it, each lane's bits together.
set status {}
for {set lane 0} {$lane < 8} {incr lane} {
  lappend status qs_valid\[$lane\] {*}[bits qs_qid [expr {12 * $lane}] 12] qs_empty\[$lane\] \
    qs_eop\[$lane\] {*}[bits qs_field [expr {8 * $lane}] 8]
}
lappend status qs_ready
set command {}
for {set j 0} {$j < 4} {incr j} {
  foreach lane [list [expr {2 * $j}] [expr {2 * $j + 1}]] {
    lappend command dq_valid\[$lane\] {*}[bits dq_qid [expr {12 * $lane}] 12] \
      {*}[bits dq_len [expr {8 * $lane}] 8] dq_eop\[$lane\]
  }
  lappend command dq_credit\[$j\]
}
place_run [lreverse $status] north M5 [expr {$center - 1.0}] -$step
place_run $command north M5 [expr {$center + 1.0}] $step

# CLOCKS AND RESETS
place_run clk north M7 $center 0
place_run rst_n north M5 [expr {$center - 0.5}] 0
place_run aclk west M6 [expr {$die_height - 1.0}] 0
place_run arst_n west M4 [expr {$die_height - 1.5}] 0

# AXI4-LITE
# Along the west edge of the north strip, alternating between M4 and M6.
set axi_m4 {}
set axi_m6 {}
foreach name [port_names axi_*] {
  if { [llength $axi_m4] == [llength $axi_m6] } {
    lappend axi_m4 $name
  } else {
    lappend axi_m6 $name
  }
}
set top [expr {$die_height - 2.0}]
place_run $axi_m4 west M4 $top -$step
place_run $axi_m6 west M6 [expr {$top - $step / 2}] -$step

# SCAN
# Each partition's chains above its center, and the top's own chains at the west end of the strip,
# the aclk chain first.
for {set j 0} {$j < 4} {incr j} {
  set chains {}
  for {set k [expr {4 + 8 * $j}]} {$k < 12 + 8 * $j} {incr k} {
    lappend chains scan_in\[$k\] scan_out\[$k\]
  }
  set start [expr {[lindex $part_x $j] + $part_width / 2 - 8 * $step}]
  place_run $chains north M5 $start $step
}
place_run {scan_in[3] scan_out[3] scan_in[0] scan_out[0] scan_in[1] scan_out[1] scan_in[2] scan_out[2] scan_en} \
  north M5 10.0 $step

# EGRESS
# Port p's credit and pause bits under its quarter of partition p/4, and eg_ready under the middle.
for {set port 0} {$port < 16} {incr port} {
  set j [expr {$port / 4}]
  set middle [expr {[lindex $part_x $j] + ($port % 4 + 0.5) * $part_width / 4}]
  place_run [list eg_credit\[$port\] {*}[bits eg_pause [expr {8 * $port}] 8]] south M5 \
    [expr {$middle - 4 * $step}] $step
}
place_run eg_ready south M5 $center 0

# PIN CHECK
set unplaced {}
foreach bterm [$block getBTerms] {
  if { [llength [$bterm getBPins]] == 0 } {
    lappend unplaced [$bterm getName]
  }
}
if { [llength $unplaced] > 0 } {
  error "[llength $unplaced] ports have no pin: [lrange $unplaced 0 9]"
}
