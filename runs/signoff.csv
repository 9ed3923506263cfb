name,figure,value
dqs_part,bench_cycles,6992
dqs_part,bench_gcells_per_s,6.8
dqs_part,bench_status_to_dequeue_cycles,10
dqs_part,cell_area_um2,5591.97
dqs_part,core_area_um2,11642.6
dqs_part,die_area_um2,12115.8
dqs_part,excepted_endpoints,0
dqs_part,exceptions,2
dqs_part,hold_slack_ns,0.003757
dqs_part,period_ns,1.176
dqs_part,power_mw,55.9962
dqs_part,setup_slack_ns,0.004982
dqs_part,synth_cells,35874
dqs_part,timed_endpoints,22400
dqs_part,wire_length_um,234446
