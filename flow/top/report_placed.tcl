# TIMING AFTER GLOBAL PLACEMENT
file mkdir $::env(TOP_REPORT_DIR)
set report $::env(TOP_REPORT_DIR)/global_place_timing.rpt
report_worst_slack -max > $report
report_tns -max >> $report
report_checks -path_delay max -scenes slow -group_path_count 10 -endpoint_path_count 1 \
  -fields {slew cap fanout} -digits 1 >> $report
report_checks -path_delay min -scenes fast -group_path_count 3 -digits 1 >> $report
puts "Timing after global placement written to $report"
