source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(TOP_SELFTEST_ODB)
source $::env(LAYER_PARASITICS_FILE)
set block [ord::get_db_block]

proc fifo {block j} {
  foreach inst [$block getInsts] {
    if { [string match "u_fifo$j*" [$inst getName]] && [[$inst getMaster] isBlock] } {
      return $inst
    }
  }
  error "no FIFO macro $j"
}

# BREAKAGE
switch $::env(TOP_SELFTEST_CASE) {
  macro_overlap {
    set check check_macros.tcl
    set part [$block findInst u_part0]
    set macro [fifo $block 0]
    $macro setPlacementStatus PLACED
    $macro setLocation [[$part getBBox] xMin] [[$part getBBox] yMin]
    $macro setPlacementStatus FIRM
  }
  macro_orientation {
    set check check_macros.tcl
    set macro [fifo $block 1]
    $macro setPlacementStatus PLACED
    $macro setOrient R180
    $macro setPlacementStatus FIRM
  }
  supply_pin {
    set check check_supply.tcl
    [[fifo $block 2] findITerm VDD] disconnect
  }
  supply_grid {
    # The vias that join FIFO 3 to the M7 straps are removed.
    set check check_supply.tcl
    set box [[fifo $block 3] getBBox]
    foreach swire [[$block findNet VDD] getSWires] {
      foreach wire [$swire getWires] {
        if { [$wire isVia] && [$wire xMin] >= [$box xMin] && [$wire xMax] <= [$box xMax] &&
             [$wire yMin] >= [$box yMin] && [$wire yMax] <= [$box yMax] } {
          odb::dbSBox_destroy $wire
        }
      }
    }
  }
  scan_length {
    # Every chain of the top is longer than 100 flops.
    set check scan_stitch.tcl
    set ::env(TOP_SCAN_CHAIN_MAX) 100
    set ::env(TOP_SCAN_ORDER) /dev/null
  }
  default {
    error "unknown case $::env(TOP_SELFTEST_CASE)"
  }
}

# CHECK
# The case passes only if the check fails.
set ::env(TOP_POWER_SOURCES) /dev/null
if { [catch { source $::env(TOP_FLOW_DIR)/$check } message] } {
  puts "SELFTEST PASS $::env(TOP_SELFTEST_CASE): $message"
} else {
  puts "SELFTEST FAIL $::env(TOP_SELFTEST_CASE): $check found nothing"
  exit 1
}
