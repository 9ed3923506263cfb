name,figure,value
dqs_part,bench_status_to_dequeue_cycles,11
dqs_part,cell_area_um2,6176.51
dqs_part,core_area_um2,12421.2
dqs_part,die_area_um2,12909.8
dqs_part,excepted_endpoints,0
dqs_part,exceptions,2
dqs_part,hold_slack_ns,0.00304
dqs_part,period_ns,1.176
dqs_part,setup_slack_ns,-0.015863
dqs_part,synth_cells,37698
dqs_part,timed_endpoints,26636
dqs_part,wire_length_um,240248
