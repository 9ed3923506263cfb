name,figure,value
dqs_part,bench_cycles,6971
dqs_part,bench_gcells_per_s,6.8
dqs_part,bench_groups_grants_per_cycle,2
dqs_part,bench_groups_slowest_port_cells_per_cycle,0.5
dqs_part,bench_head_load_lost_lanes,0
dqs_part,bench_random_heads_idle_lanes,0
dqs_part,bench_shaper_burst_excess_cells,-0.092
dqs_part,bench_shaper_busy_neighbours_burst_0,0.4213
dqs_part,bench_shaper_busy_neighbours_burst_5,0.4213
dqs_part,bench_shaper_cells_per_cycle_burst_0,0.3902
dqs_part,bench_shaper_cells_per_cycle_burst_1,0.3902
dqs_part,bench_shaper_cells_per_cycle_burst_16,0.3902
dqs_part,bench_shaper_cells_per_cycle_burst_3,0.3902
dqs_part,bench_shaper_cells_per_cycle_burst_4,0.3902
dqs_part,bench_shaper_cells_per_cycle_burst_5,0.3902
dqs_part,bench_shaper_cells_per_cycle_burst_6,0.39
dqs_part,bench_shaper_cells_per_cycle_burst_8,0.3902
dqs_part,bench_shaper_lowest_model_tokens,0.062
dqs_part,bench_shaper_unshaped_mixed_port_4,0.4243
dqs_part,bench_shaper_unshaped_mixed_port_5,0.5
dqs_part,bench_shaper_unshaped_mixed_port_6,0.3293
dqs_part,bench_shaper_unshaped_mixed_port_7,0.0898
dqs_part,bench_shaper_unshaped_random_0,0.5
dqs_part,bench_shaper_unshaped_random_1,0.5
dqs_part,bench_shaper_unshaped_random_2,0.5
dqs_part,bench_shaper_unshaped_thirds_port_4,0.3333
dqs_part,bench_shaper_unshaped_thirds_port_5,0.5
dqs_part,bench_shaper_unshaped_thirds_port_6,0.3333
dqs_part,bench_shaper_unshaped_thirds_port_7,0.3333
dqs_part,bench_spread_grants_per_cycle,8
dqs_part,bench_spread_slowest_port_cells_per_cycle,0.5
dqs_part,bench_status_to_dequeue_cycles,8
dqs_part,cell_area_um2,6017.88
dqs_part,core_area_um2,12476.3
dqs_part,die_area_um2,12965.9
dqs_part,excepted_endpoints,0
dqs_part,exceptions,2
dqs_part,hold_slack_ns,0.006974
dqs_part,period_ns,1.176
dqs_part,power_mw,57.2563
dqs_part,setup_slack_ns,0.006602
dqs_part,synth_cells,40045
dqs_part,timed_endpoints,22520
dqs_part,wire_length_um,261168
dqs_part_eco,bench_class7_lock_end_grants_judged,2
dqs_part_eco,bench_cycles,6928
dqs_part_eco,bench_gcells_per_s,6.8
dqs_part_eco,bench_groups_grants_per_cycle,2
dqs_part_eco,bench_groups_slowest_port_cells_per_cycle,0.5
dqs_part_eco,bench_head_load_lost_lanes,0
dqs_part_eco,bench_random_heads_idle_lanes,0
dqs_part_eco,bench_spread_grants_per_cycle,8
dqs_part_eco,bench_spread_slowest_port_cells_per_cycle,0.5
dqs_part_eco,bench_status_to_dequeue_cycles,8
dqs_part_eco,cell_area_um2,6017.88
dqs_part_eco,core_area_um2,12476.3
dqs_part_eco,die_area_um2,12965.9
dqs_part_eco,excepted_endpoints,0
dqs_part_eco,exceptions,2
dqs_part_eco,hold_slack_ns,0.006965
dqs_part_eco,period_ns,1.176
dqs_part_eco,power_mw,56.4042
dqs_part_eco,setup_slack_ns,0.005584
dqs_part_eco,synth_cells,40679
dqs_part_eco,timed_endpoints,22368
dqs_part_eco,wire_length_um,262825
dqs_top,bench_cycles,6971
dqs_top,bench_gcells_per_s,6.8
dqs_top,bench_groups_grants_per_cycle,2
dqs_top,bench_groups_slowest_port_cells_per_cycle,0.5
dqs_top,bench_head_load_lost_lanes,0
dqs_top,bench_random_heads_idle_lanes,0
dqs_top,bench_shaper_burst_excess_cells,-0.092
dqs_top,bench_shaper_busy_neighbours_burst_0,0.4213
dqs_top,bench_shaper_busy_neighbours_burst_5,0.4213
dqs_top,bench_shaper_cells_per_cycle_burst_0,0.3902
dqs_top,bench_shaper_cells_per_cycle_burst_1,0.3902
dqs_top,bench_shaper_cells_per_cycle_burst_16,0.3902
dqs_top,bench_shaper_cells_per_cycle_burst_3,0.3902
dqs_top,bench_shaper_cells_per_cycle_burst_4,0.3902
dqs_top,bench_shaper_cells_per_cycle_burst_5,0.3902
dqs_top,bench_shaper_cells_per_cycle_burst_6,0.39
dqs_top,bench_shaper_cells_per_cycle_burst_8,0.3902
dqs_top,bench_shaper_lowest_model_tokens,0.062
dqs_top,bench_shaper_unshaped_mixed_port_4,0.4243
dqs_top,bench_shaper_unshaped_mixed_port_5,0.5
dqs_top,bench_shaper_unshaped_mixed_port_6,0.3293
dqs_top,bench_shaper_unshaped_mixed_port_7,0.0898
dqs_top,bench_shaper_unshaped_random_0,0.5
dqs_top,bench_shaper_unshaped_random_1,0.5
dqs_top,bench_shaper_unshaped_random_2,0.5
dqs_top,bench_shaper_unshaped_thirds_port_4,0.3333
dqs_top,bench_shaper_unshaped_thirds_port_5,0.5
dqs_top,bench_shaper_unshaped_thirds_port_6,0.3333
dqs_top,bench_shaper_unshaped_thirds_port_7,0.3333
dqs_top,bench_spread_grants_per_cycle,8
dqs_top,bench_spread_slowest_port_cells_per_cycle,0.5
dqs_top,bench_status_to_dequeue_cycles,8
dqs_top,cell_area_um2,3237.39
dqs_top,core_area_um2,69166.6
dqs_top,die_area_um2,69872
dqs_top,excepted_endpoints,28
dqs_top,exceptions,9
dqs_top,hold_slack_ns,0.001651
dqs_top,max_delays_ns,3.528
dqs_top,period_ns,1.176
dqs_top,power_mw,258.838
dqs_top,setup_slack_ns,0.002106
dqs_top,synth_cells,19325
dqs_top,timed_endpoints,15045
dqs_top,wire_length_um,303569
dqs_top_eco,bench_class7_lock_end_grants_judged,2
dqs_top_eco,bench_cycles,6928
dqs_top_eco,bench_gcells_per_s,6.8
dqs_top_eco,bench_groups_grants_per_cycle,2
dqs_top_eco,bench_groups_slowest_port_cells_per_cycle,0.5
dqs_top_eco,bench_head_load_lost_lanes,0
dqs_top_eco,bench_random_heads_idle_lanes,0
dqs_top_eco,bench_spread_grants_per_cycle,8
dqs_top_eco,bench_spread_slowest_port_cells_per_cycle,0.5
dqs_top_eco,bench_status_to_dequeue_cycles,8
dqs_top_eco,cell_area_um2,3237.39
dqs_top_eco,core_area_um2,69166.6
dqs_top_eco,die_area_um2,69872
dqs_top_eco,excepted_endpoints,28
dqs_top_eco,exceptions,9
dqs_top_eco,hold_slack_ns,0.001651
dqs_top_eco,max_delays_ns,3.528
dqs_top_eco,period_ns,1.176
dqs_top_eco,power_mw,255.29
dqs_top_eco,setup_slack_ns,0.002106
dqs_top_eco,synth_cells,19325
dqs_top_eco,timed_endpoints,15045
dqs_top_eco,wire_length_um,303569
