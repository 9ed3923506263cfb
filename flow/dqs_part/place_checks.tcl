# LEGAL PLACEMENT
# check_placement stops with an error of its own on a violation, and returns a count in
# some versions.
set violations [check_placement -verbose]
if { $violations ne "" && $violations != 0 } {
  utl::error FLW 912 "check_placement found $violations violations."
}

# KEEP-OUTS
# Cells inside a macro's row halo are placement errors, whatever the legalizer allowed.
set block [ord::get_db_block]
set halo_x [expr { round($::env(PART_MACRO_HALO_X) * [$block getDbUnitsPerMicron]) }]
set halo_y [expr { round($::env(PART_MACRO_HALO_Y) * [$block getDbUnitsPerMicron]) }]
set keepouts {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    set box [$inst getBBox]
    lappend keepouts [list [expr { [$box xMin] - $halo_x }] [expr { [$box yMin] - $halo_y }] \
      [expr { [$box xMax] + $halo_x }] [expr { [$box yMax] + $halo_y }]]
  }
}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    continue
  }
  set box [$inst getBBox]
  foreach keepout $keepouts {
    lassign $keepout x0 y0 x1 y1
    if { [$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0 } {
      utl::error FLW 913 "Cell [$inst getName] lies in a macro keep-out."
    }
  }
}

source $::env(PART_FLOW_DIR)/spare_checks.tcl

# TIMING AFTER DETAILED PLACEMENT
set report $::env(REPORTS_DIR)/3_5_place_dp_timing.rpt
report_checks -path_delay max -group_path_count 20 -corner slow -format full_clock_expanded \
  -fields {slew cap input_pins fanout} > $report
report_tns >> $report
report_wns >> $report
report_worst_slack -max -digits 1
puts "Placement: legal, keep-outs clear (timing in $report)"
