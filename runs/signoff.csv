name,figure,value
meter_bank,bench_cycles,13140
meter_bank,bench_dr3_green,1
meter_bank,bench_dr3_red,0
meter_bank,bench_dr3_yellow,20
meter_bank,bench_dr4_green,18
meter_bank,bench_dr4_yellow,18
meter_bank,bench_dr5_corrected_errors,54
meter_bank,bench_forced_slot_visit_distance_bank0,85
meter_bank,bench_forced_slot_visit_distance_bank1,85
meter_bank,bench_forced_slot_visit_distance_bank2,85
meter_bank,bench_forced_slot_visit_distance_bank3,85
meter_bank,bench_latency_max_cycles,12
meter_bank,bench_mgmt_reset_abandoned_transfers,52
meter_bank,bench_mgmt_reset_lane_stall_cycles,0
meter_bank,bench_one_bank_ops_per_cycle,1
meter_bank,bench_one_meter_ops_per_cycle,0.5
meter_bank,bench_precolor3_management_operations_bank0,21
meter_bank,bench_precolor3_management_operations_bank1,21
meter_bank,bench_precolor3_management_operations_bank2,21
meter_bank,bench_precolor3_management_operations_bank3,21
meter_bank,bench_precolor3_random_results,3948
meter_bank,bench_queue_occupancy_max,1
meter_bank,bench_random_ops_per_cycle,2.607
meter_bank,bench_results,40960
meter_bank,bench_review_pass_bytes_per_tick,11.062
meter_bank,bench_run_head_wait_max_cycles,0
meter_bank,bench_run_latency_max_cycles,12
meter_bank,bench_spread_ops_per_cycle,4
meter_bank,bench_spread_results,40960
meter_bank,bench_spread_stall_cycles,0
meter_bank,bench_spread_window_cycles,10240
meter_bank,bench_starvation_lane0_idle_bank0_head_wait_max_cycles,3
meter_bank,bench_starvation_lane0_idle_bank1_head_wait_max_cycles,3
meter_bank,bench_starvation_lane0_idle_bank2_head_wait_max_cycles,3
meter_bank,bench_starvation_lane0_idle_bank3_head_wait_max_cycles,3
meter_bank,bench_starvation_two_on_one_bank0_head_wait_max_cycles,3
meter_bank,bench_starvation_two_on_one_bank1_head_wait_max_cycles,3
meter_bank,bench_starvation_two_on_one_bank2_head_wait_max_cycles,3
meter_bank,bench_starvation_two_on_one_bank3_head_wait_max_cycles,3
meter_bank,bench_sweep_corrected_errors,4
meter_bank,bench_sweep_every_bit_corrected,63
meter_bank,bench_sweep_forced_slots_bank1,1
meter_bank,bench_sweep_forced_slots_bank3,1
meter_bank,bench_sweep_uncorrectable_errors,4
meter_bank,cell_area_um2,1740.17
meter_bank,core_area_um2,6942.03
meter_bank,die_area_um2,7297.29
meter_bank,excepted_endpoints,0
meter_bank,exceptions,2
meter_bank,hold_slack_ns,0.013285
meter_bank,period_ns,1
meter_bank,power_mw,27.7023
meter_bank,setup_slack_ns,0.168953
meter_bank,synth_cells,9003
meter_bank,timed_endpoints,9444
meter_bank,wire_length_um,110297
meter_bank_1g25,bench_cycles,13761
meter_bank_1g25,bench_dr3_green,1
meter_bank_1g25,bench_dr3_red,0
meter_bank_1g25,bench_dr3_yellow,20
meter_bank_1g25,bench_dr4_green,18
meter_bank_1g25,bench_dr4_yellow,18
meter_bank_1g25,bench_dr5_corrected_errors,54
meter_bank_1g25,bench_forced_slot_visit_distance_bank0,85
meter_bank_1g25,bench_forced_slot_visit_distance_bank1,85
meter_bank_1g25,bench_forced_slot_visit_distance_bank2,85
meter_bank_1g25,bench_forced_slot_visit_distance_bank3,85
meter_bank_1g25,bench_latency_max_cycles,12
meter_bank_1g25,bench_mgmt_reset_abandoned_transfers,48
meter_bank_1g25,bench_mgmt_reset_lane_stall_cycles,0
meter_bank_1g25,bench_one_bank_ops_per_cycle,1
meter_bank_1g25,bench_one_meter_ops_per_cycle,0.5
meter_bank_1g25,bench_precolor3_management_operations_bank0,18
meter_bank_1g25,bench_precolor3_management_operations_bank1,18
meter_bank_1g25,bench_precolor3_management_operations_bank2,18
meter_bank_1g25,bench_precolor3_management_operations_bank3,18
meter_bank_1g25,bench_precolor3_random_results,3975
meter_bank_1g25,bench_queue_occupancy_max,1
meter_bank_1g25,bench_random_ops_per_cycle,2.664
meter_bank_1g25,bench_results,40960
meter_bank_1g25,bench_review_pass_bytes_per_tick,11.062
meter_bank_1g25,bench_run_head_wait_max_cycles,0
meter_bank_1g25,bench_run_latency_max_cycles,12
meter_bank_1g25,bench_spread_ops_per_cycle,4
meter_bank_1g25,bench_spread_results,40960
meter_bank_1g25,bench_spread_stall_cycles,0
meter_bank_1g25,bench_spread_window_cycles,10240
meter_bank_1g25,bench_starvation_lane0_idle_bank0_head_wait_max_cycles,3
meter_bank_1g25,bench_starvation_lane0_idle_bank1_head_wait_max_cycles,3
meter_bank_1g25,bench_starvation_lane0_idle_bank2_head_wait_max_cycles,3
meter_bank_1g25,bench_starvation_lane0_idle_bank3_head_wait_max_cycles,3
meter_bank_1g25,bench_starvation_two_on_one_bank0_head_wait_max_cycles,3
meter_bank_1g25,bench_starvation_two_on_one_bank1_head_wait_max_cycles,3
meter_bank_1g25,bench_starvation_two_on_one_bank2_head_wait_max_cycles,3
meter_bank_1g25,bench_starvation_two_on_one_bank3_head_wait_max_cycles,3
meter_bank_1g25,bench_sweep_corrected_errors,4
meter_bank_1g25,bench_sweep_every_bit_corrected,63
meter_bank_1g25,bench_sweep_forced_slots_bank1,1
meter_bank_1g25,bench_sweep_forced_slots_bank3,1
meter_bank_1g25,bench_sweep_uncorrectable_errors,4
meter_bank_1g25,cell_area_um2,1740.17
meter_bank_1g25,core_area_um2,6942.03
meter_bank_1g25,die_area_um2,7297.29
meter_bank_1g25,excepted_endpoints,0
meter_bank_1g25,exceptions,2
meter_bank_1g25,hold_slack_ns,0.013285
meter_bank_1g25,period_ns,0.8
meter_bank_1g25,power_mw,34.0131
meter_bank_1g25,setup_slack_ns,0.027965
meter_bank_1g25,synth_cells,9003
meter_bank_1g25,timed_endpoints,9444
meter_bank_1g25,wire_length_um,110297
meter_bank_1g25_eco,bench_cycles,13761
meter_bank_1g25_eco,bench_dr3_green,1
meter_bank_1g25_eco,bench_dr3_red,0
meter_bank_1g25_eco,bench_dr3_yellow,20
meter_bank_1g25_eco,bench_dr4_green,18
meter_bank_1g25_eco,bench_dr4_yellow,18
meter_bank_1g25_eco,bench_dr5_corrected_errors,54
meter_bank_1g25_eco,bench_forced_slot_visit_distance_bank0,85
meter_bank_1g25_eco,bench_forced_slot_visit_distance_bank1,85
meter_bank_1g25_eco,bench_forced_slot_visit_distance_bank2,85
meter_bank_1g25_eco,bench_forced_slot_visit_distance_bank3,85
meter_bank_1g25_eco,bench_latency_max_cycles,12
meter_bank_1g25_eco,bench_mgmt_reset_abandoned_transfers,48
meter_bank_1g25_eco,bench_mgmt_reset_lane_stall_cycles,0
meter_bank_1g25_eco,bench_one_bank_ops_per_cycle,1
meter_bank_1g25_eco,bench_one_meter_ops_per_cycle,0.5
meter_bank_1g25_eco,bench_precolor3_management_operations_bank0,18
meter_bank_1g25_eco,bench_precolor3_management_operations_bank1,18
meter_bank_1g25_eco,bench_precolor3_management_operations_bank2,18
meter_bank_1g25_eco,bench_precolor3_management_operations_bank3,18
meter_bank_1g25_eco,bench_precolor3_random_results,3975
meter_bank_1g25_eco,bench_queue_occupancy_max,1
meter_bank_1g25_eco,bench_random_ops_per_cycle,2.664
meter_bank_1g25_eco,bench_results,40960
meter_bank_1g25_eco,bench_review_pass_bytes_per_tick,11.062
meter_bank_1g25_eco,bench_run_head_wait_max_cycles,0
meter_bank_1g25_eco,bench_run_latency_max_cycles,12
meter_bank_1g25_eco,bench_spread_ops_per_cycle,4
meter_bank_1g25_eco,bench_spread_results,40960
meter_bank_1g25_eco,bench_spread_stall_cycles,0
meter_bank_1g25_eco,bench_spread_window_cycles,10240
meter_bank_1g25_eco,bench_starvation_lane0_idle_bank0_head_wait_max_cycles,3
meter_bank_1g25_eco,bench_starvation_lane0_idle_bank1_head_wait_max_cycles,3
meter_bank_1g25_eco,bench_starvation_lane0_idle_bank2_head_wait_max_cycles,3
meter_bank_1g25_eco,bench_starvation_lane0_idle_bank3_head_wait_max_cycles,3
meter_bank_1g25_eco,bench_starvation_two_on_one_bank0_head_wait_max_cycles,3
meter_bank_1g25_eco,bench_starvation_two_on_one_bank1_head_wait_max_cycles,3
meter_bank_1g25_eco,bench_starvation_two_on_one_bank2_head_wait_max_cycles,3
meter_bank_1g25_eco,bench_starvation_two_on_one_bank3_head_wait_max_cycles,3
meter_bank_1g25_eco,bench_sweep_corrected_errors,4
meter_bank_1g25_eco,bench_sweep_every_bit_corrected,63
meter_bank_1g25_eco,bench_sweep_forced_slots_bank1,1
meter_bank_1g25_eco,bench_sweep_forced_slots_bank3,1
meter_bank_1g25_eco,bench_sweep_uncorrectable_errors,4
meter_bank_1g25_eco,cell_area_um2,1740.17
meter_bank_1g25_eco,core_area_um2,6942.03
meter_bank_1g25_eco,die_area_um2,7297.29
meter_bank_1g25_eco,excepted_endpoints,0
meter_bank_1g25_eco,exceptions,2
meter_bank_1g25_eco,hold_slack_ns,0.013284
meter_bank_1g25_eco,period_ns,0.8
meter_bank_1g25_eco,power_mw,34.0138
meter_bank_1g25_eco,setup_slack_ns,0.027965
meter_bank_1g25_eco,synth_cells,9003
meter_bank_1g25_eco,timed_endpoints,9444
meter_bank_1g25_eco,wire_length_um,110305
meter_bank_eco,bench_cycles,13140
meter_bank_eco,bench_dr3_green,1
meter_bank_eco,bench_dr3_red,0
meter_bank_eco,bench_dr3_yellow,20
meter_bank_eco,bench_dr4_green,18
meter_bank_eco,bench_dr4_yellow,18
meter_bank_eco,bench_dr5_corrected_errors,54
meter_bank_eco,bench_forced_slot_visit_distance_bank0,85
meter_bank_eco,bench_forced_slot_visit_distance_bank1,85
meter_bank_eco,bench_forced_slot_visit_distance_bank2,85
meter_bank_eco,bench_forced_slot_visit_distance_bank3,85
meter_bank_eco,bench_latency_max_cycles,12
meter_bank_eco,bench_mgmt_reset_abandoned_transfers,52
meter_bank_eco,bench_mgmt_reset_lane_stall_cycles,0
meter_bank_eco,bench_one_bank_ops_per_cycle,1
meter_bank_eco,bench_one_meter_ops_per_cycle,0.5
meter_bank_eco,bench_queue_occupancy_max,1
meter_bank_eco,bench_random_ops_per_cycle,2.607
meter_bank_eco,bench_results,40960
meter_bank_eco,bench_review_pass_bytes_per_tick,11.062
meter_bank_eco,bench_run_head_wait_max_cycles,0
meter_bank_eco,bench_run_latency_max_cycles,12
meter_bank_eco,bench_spread_ops_per_cycle,4
meter_bank_eco,bench_spread_results,40960
meter_bank_eco,bench_spread_stall_cycles,0
meter_bank_eco,bench_spread_window_cycles,10240
meter_bank_eco,bench_starvation_lane0_idle_bank0_head_wait_max_cycles,3
meter_bank_eco,bench_starvation_lane0_idle_bank1_head_wait_max_cycles,3
meter_bank_eco,bench_starvation_lane0_idle_bank2_head_wait_max_cycles,3
meter_bank_eco,bench_starvation_lane0_idle_bank3_head_wait_max_cycles,3
meter_bank_eco,bench_starvation_two_on_one_bank0_head_wait_max_cycles,3
meter_bank_eco,bench_starvation_two_on_one_bank1_head_wait_max_cycles,3
meter_bank_eco,bench_starvation_two_on_one_bank2_head_wait_max_cycles,3
meter_bank_eco,bench_starvation_two_on_one_bank3_head_wait_max_cycles,3
meter_bank_eco,bench_sweep_corrected_errors,4
meter_bank_eco,bench_sweep_every_bit_corrected,63
meter_bank_eco,bench_sweep_forced_slots_bank1,1
meter_bank_eco,bench_sweep_forced_slots_bank3,1
meter_bank_eco,bench_sweep_uncorrectable_errors,4
meter_bank_eco,cell_area_um2,1694.34
meter_bank_eco,core_area_um2,6942.03
meter_bank_eco,die_area_um2,7297.29
meter_bank_eco,excepted_endpoints,0
meter_bank_eco,exceptions,2
meter_bank_eco,hold_slack_ns,0.009786
meter_bank_eco,period_ns,1
meter_bank_eco,power_mw,66.2269
meter_bank_eco,setup_slack_ns,0.041054
meter_bank_eco,synth_cells,8713
meter_bank_eco,timed_endpoints,9406
meter_bank_eco,wire_length_um,109203
meter_bank_rev1,bench_cycles,13140
meter_bank_rev1,bench_dr3_green,1
meter_bank_rev1,bench_dr3_red,0
meter_bank_rev1,bench_dr3_yellow,20
meter_bank_rev1,bench_dr4_green,18
meter_bank_rev1,bench_dr4_yellow,18
meter_bank_rev1,bench_dr5_corrected_errors,54
meter_bank_rev1,bench_forced_slot_visit_distance_bank0,85
meter_bank_rev1,bench_forced_slot_visit_distance_bank1,85
meter_bank_rev1,bench_forced_slot_visit_distance_bank2,85
meter_bank_rev1,bench_forced_slot_visit_distance_bank3,85
meter_bank_rev1,bench_latency_max_cycles,12
meter_bank_rev1,bench_mgmt_reset_abandoned_transfers,52
meter_bank_rev1,bench_mgmt_reset_lane_stall_cycles,0
meter_bank_rev1,bench_one_bank_ops_per_cycle,1
meter_bank_rev1,bench_one_meter_ops_per_cycle,0.5
meter_bank_rev1,bench_precolor3_management_operations_bank0,21
meter_bank_rev1,bench_precolor3_management_operations_bank1,21
meter_bank_rev1,bench_precolor3_management_operations_bank2,21
meter_bank_rev1,bench_precolor3_management_operations_bank3,21
meter_bank_rev1,bench_precolor3_random_results,3948
meter_bank_rev1,bench_queue_occupancy_max,1
meter_bank_rev1,bench_random_ops_per_cycle,2.607
meter_bank_rev1,bench_results,40960
meter_bank_rev1,bench_review_pass_bytes_per_tick,11.062
meter_bank_rev1,bench_run_head_wait_max_cycles,0
meter_bank_rev1,bench_run_latency_max_cycles,12
meter_bank_rev1,bench_spread_ops_per_cycle,4
meter_bank_rev1,bench_spread_results,40960
meter_bank_rev1,bench_spread_stall_cycles,0
meter_bank_rev1,bench_spread_window_cycles,10240
meter_bank_rev1,bench_starvation_lane0_idle_bank0_head_wait_max_cycles,3
meter_bank_rev1,bench_starvation_lane0_idle_bank1_head_wait_max_cycles,3
meter_bank_rev1,bench_starvation_lane0_idle_bank2_head_wait_max_cycles,3
meter_bank_rev1,bench_starvation_lane0_idle_bank3_head_wait_max_cycles,3
meter_bank_rev1,bench_starvation_two_on_one_bank0_head_wait_max_cycles,3
meter_bank_rev1,bench_starvation_two_on_one_bank1_head_wait_max_cycles,3
meter_bank_rev1,bench_starvation_two_on_one_bank2_head_wait_max_cycles,3
meter_bank_rev1,bench_starvation_two_on_one_bank3_head_wait_max_cycles,3
meter_bank_rev1,bench_sweep_corrected_errors,4
meter_bank_rev1,bench_sweep_every_bit_corrected,63
meter_bank_rev1,bench_sweep_forced_slots_bank1,1
meter_bank_rev1,bench_sweep_forced_slots_bank3,1
meter_bank_rev1,bench_sweep_uncorrectable_errors,4
meter_bank_rev1,cell_area_um2,1694.34
meter_bank_rev1,core_area_um2,6942.03
meter_bank_rev1,die_area_um2,7297.29
meter_bank_rev1,excepted_endpoints,0
meter_bank_rev1,exceptions,2
meter_bank_rev1,hold_slack_ns,0.009778
meter_bank_rev1,period_ns,1
meter_bank_rev1,power_mw,66.2306
meter_bank_rev1,setup_slack_ns,0.04115
meter_bank_rev1,synth_cells,8663
meter_bank_rev1,timed_endpoints,9406
meter_bank_rev1,wire_length_um,109277
policer,bench_cycles,13140
policer,bench_dr3_green,1
policer,bench_dr3_red,0
policer,bench_dr3_yellow,20
policer,bench_dr4_green,18
policer,bench_dr4_yellow,18
policer,bench_dr5_corrected_errors,54
policer,bench_forced_slot_visit_distance_bank0,85
policer,bench_forced_slot_visit_distance_bank1,85
policer,bench_forced_slot_visit_distance_bank2,85
policer,bench_forced_slot_visit_distance_bank3,85
policer,bench_latency_max_cycles,12
policer,bench_mgmt_reset_abandoned_transfers,52
policer,bench_mgmt_reset_lane_stall_cycles,0
policer,bench_one_bank_ops_per_cycle,1
policer,bench_one_meter_ops_per_cycle,0.5
policer,bench_precolor3_management_operations_bank0,21
policer,bench_precolor3_management_operations_bank1,21
policer,bench_precolor3_management_operations_bank2,21
policer,bench_precolor3_management_operations_bank3,21
policer,bench_precolor3_random_results,3948
policer,bench_queue_occupancy_max,1
policer,bench_random_ops_per_cycle,2.607
policer,bench_results,40960
policer,bench_review_pass_bytes_per_tick,11.062
policer,bench_run_head_wait_max_cycles,0
policer,bench_run_latency_max_cycles,12
policer,bench_spread_ops_per_cycle,4
policer,bench_spread_results,40960
policer,bench_spread_stall_cycles,0
policer,bench_spread_window_cycles,10240
policer,bench_starvation_lane0_idle_bank0_head_wait_max_cycles,3
policer,bench_starvation_lane0_idle_bank1_head_wait_max_cycles,3
policer,bench_starvation_lane0_idle_bank2_head_wait_max_cycles,3
policer,bench_starvation_lane0_idle_bank3_head_wait_max_cycles,3
policer,bench_starvation_two_on_one_bank0_head_wait_max_cycles,3
policer,bench_starvation_two_on_one_bank1_head_wait_max_cycles,3
policer,bench_starvation_two_on_one_bank2_head_wait_max_cycles,3
policer,bench_starvation_two_on_one_bank3_head_wait_max_cycles,3
policer,bench_sweep_corrected_errors,4
policer,bench_sweep_every_bit_corrected,63
policer,bench_sweep_forced_slots_bank1,1
policer,bench_sweep_forced_slots_bank3,1
policer,bench_sweep_uncorrectable_errors,4
policer,cell_area_um2,2751.58
policer,core_area_um2,48856.2
policer,die_area_um2,48856.2
policer,excepted_endpoints,368
policer,exceptions,19
policer,hold_slack_ns,0.012427
policer,max_delays_ns,1
policer,period_ns,1
policer,power_mw,147.325
policer,setup_slack_ns,0.118406
policer,synth_cells,11011
policer,timed_endpoints,19610
policer,wire_length_um,382109
policer_1g25,bench_cycles,13761
policer_1g25,bench_dr3_green,1
policer_1g25,bench_dr3_red,0
policer_1g25,bench_dr3_yellow,20
policer_1g25,bench_dr4_green,18
policer_1g25,bench_dr4_yellow,18
policer_1g25,bench_dr5_corrected_errors,54
policer_1g25,bench_forced_slot_visit_distance_bank0,85
policer_1g25,bench_forced_slot_visit_distance_bank1,85
policer_1g25,bench_forced_slot_visit_distance_bank2,85
policer_1g25,bench_forced_slot_visit_distance_bank3,85
policer_1g25,bench_latency_max_cycles,12
policer_1g25,bench_mgmt_reset_abandoned_transfers,48
policer_1g25,bench_mgmt_reset_lane_stall_cycles,0
policer_1g25,bench_one_bank_ops_per_cycle,1
policer_1g25,bench_one_meter_ops_per_cycle,0.5
policer_1g25,bench_precolor3_management_operations_bank0,18
policer_1g25,bench_precolor3_management_operations_bank1,18
policer_1g25,bench_precolor3_management_operations_bank2,18
policer_1g25,bench_precolor3_management_operations_bank3,18
policer_1g25,bench_precolor3_random_results,3975
policer_1g25,bench_queue_occupancy_max,1
policer_1g25,bench_random_ops_per_cycle,2.664
policer_1g25,bench_results,40960
policer_1g25,bench_review_pass_bytes_per_tick,11.062
policer_1g25,bench_run_head_wait_max_cycles,0
policer_1g25,bench_run_latency_max_cycles,12
policer_1g25,bench_spread_ops_per_cycle,4
policer_1g25,bench_spread_results,40960
policer_1g25,bench_spread_stall_cycles,0
policer_1g25,bench_spread_window_cycles,10240
policer_1g25,bench_starvation_lane0_idle_bank0_head_wait_max_cycles,3
policer_1g25,bench_starvation_lane0_idle_bank1_head_wait_max_cycles,3
policer_1g25,bench_starvation_lane0_idle_bank2_head_wait_max_cycles,3
policer_1g25,bench_starvation_lane0_idle_bank3_head_wait_max_cycles,3
policer_1g25,bench_starvation_two_on_one_bank0_head_wait_max_cycles,3
policer_1g25,bench_starvation_two_on_one_bank1_head_wait_max_cycles,3
policer_1g25,bench_starvation_two_on_one_bank2_head_wait_max_cycles,3
policer_1g25,bench_starvation_two_on_one_bank3_head_wait_max_cycles,3
policer_1g25,bench_sweep_corrected_errors,4
policer_1g25,bench_sweep_every_bit_corrected,63
policer_1g25,bench_sweep_forced_slots_bank1,1
policer_1g25,bench_sweep_forced_slots_bank3,1
policer_1g25,bench_sweep_uncorrectable_errors,4
policer_1g25,cell_area_um2,2751.58
policer_1g25,core_area_um2,48856.2
policer_1g25,die_area_um2,48856.2
policer_1g25,excepted_endpoints,368
policer_1g25,exceptions,19
policer_1g25,hold_slack_ns,0.012427
policer_1g25,max_delays_ns,0.8
policer_1g25,period_ns,0.8
policer_1g25,power_mw,181.432
policer_1g25,setup_slack_ns,0.027939
policer_1g25,synth_cells,11011
policer_1g25,timed_endpoints,19610
policer_1g25,wire_length_um,382109
policer_1g25_eco,bench_cycles,13761
policer_1g25_eco,bench_dr3_green,1
policer_1g25_eco,bench_dr3_red,0
policer_1g25_eco,bench_dr3_yellow,20
policer_1g25_eco,bench_dr4_green,18
policer_1g25_eco,bench_dr4_yellow,18
policer_1g25_eco,bench_dr5_corrected_errors,54
policer_1g25_eco,bench_forced_slot_visit_distance_bank0,85
policer_1g25_eco,bench_forced_slot_visit_distance_bank1,85
policer_1g25_eco,bench_forced_slot_visit_distance_bank2,85
policer_1g25_eco,bench_forced_slot_visit_distance_bank3,85
policer_1g25_eco,bench_latency_max_cycles,12
policer_1g25_eco,bench_mgmt_reset_abandoned_transfers,48
policer_1g25_eco,bench_mgmt_reset_lane_stall_cycles,0
policer_1g25_eco,bench_one_bank_ops_per_cycle,1
policer_1g25_eco,bench_one_meter_ops_per_cycle,0.5
policer_1g25_eco,bench_precolor3_management_operations_bank0,18
policer_1g25_eco,bench_precolor3_management_operations_bank1,18
policer_1g25_eco,bench_precolor3_management_operations_bank2,18
policer_1g25_eco,bench_precolor3_management_operations_bank3,18
policer_1g25_eco,bench_precolor3_random_results,3975
policer_1g25_eco,bench_queue_occupancy_max,1
policer_1g25_eco,bench_random_ops_per_cycle,2.664
policer_1g25_eco,bench_results,40960
policer_1g25_eco,bench_review_pass_bytes_per_tick,11.062
policer_1g25_eco,bench_run_head_wait_max_cycles,0
policer_1g25_eco,bench_run_latency_max_cycles,12
policer_1g25_eco,bench_spread_ops_per_cycle,4
policer_1g25_eco,bench_spread_results,40960
policer_1g25_eco,bench_spread_stall_cycles,0
policer_1g25_eco,bench_spread_window_cycles,10240
policer_1g25_eco,bench_starvation_lane0_idle_bank0_head_wait_max_cycles,3
policer_1g25_eco,bench_starvation_lane0_idle_bank1_head_wait_max_cycles,3
policer_1g25_eco,bench_starvation_lane0_idle_bank2_head_wait_max_cycles,3
policer_1g25_eco,bench_starvation_lane0_idle_bank3_head_wait_max_cycles,3
policer_1g25_eco,bench_starvation_two_on_one_bank0_head_wait_max_cycles,3
policer_1g25_eco,bench_starvation_two_on_one_bank1_head_wait_max_cycles,3
policer_1g25_eco,bench_starvation_two_on_one_bank2_head_wait_max_cycles,3
policer_1g25_eco,bench_starvation_two_on_one_bank3_head_wait_max_cycles,3
policer_1g25_eco,bench_sweep_corrected_errors,4
policer_1g25_eco,bench_sweep_every_bit_corrected,63
policer_1g25_eco,bench_sweep_forced_slots_bank1,1
policer_1g25_eco,bench_sweep_forced_slots_bank3,1
policer_1g25_eco,bench_sweep_uncorrectable_errors,4
policer_1g25_eco,cell_area_um2,2751.58
policer_1g25_eco,core_area_um2,48856.2
policer_1g25_eco,die_area_um2,48856.2
policer_1g25_eco,excepted_endpoints,368
policer_1g25_eco,exceptions,19
policer_1g25_eco,hold_slack_ns,0.012427
policer_1g25_eco,max_delays_ns,0.8
policer_1g25_eco,period_ns,0.8
policer_1g25_eco,power_mw,181.435
policer_1g25_eco,setup_slack_ns,0.027939
policer_1g25_eco,synth_cells,11011
policer_1g25_eco,timed_endpoints,19610
policer_1g25_eco,wire_length_um,382149
policer_eco,bench_cycles,13140
policer_eco,bench_dr3_green,1
policer_eco,bench_dr3_red,0
policer_eco,bench_dr3_yellow,20
policer_eco,bench_dr4_green,18
policer_eco,bench_dr4_yellow,18
policer_eco,bench_dr5_corrected_errors,54
policer_eco,bench_forced_slot_visit_distance_bank0,85
policer_eco,bench_forced_slot_visit_distance_bank1,85
policer_eco,bench_forced_slot_visit_distance_bank2,85
policer_eco,bench_forced_slot_visit_distance_bank3,85
policer_eco,bench_latency_max_cycles,12
policer_eco,bench_mgmt_reset_abandoned_transfers,52
policer_eco,bench_mgmt_reset_lane_stall_cycles,0
policer_eco,bench_one_bank_ops_per_cycle,1
policer_eco,bench_one_meter_ops_per_cycle,0.5
policer_eco,bench_queue_occupancy_max,1
policer_eco,bench_random_ops_per_cycle,2.607
policer_eco,bench_results,40960
policer_eco,bench_review_pass_bytes_per_tick,11.062
policer_eco,bench_run_head_wait_max_cycles,0
policer_eco,bench_run_latency_max_cycles,12
policer_eco,bench_spread_ops_per_cycle,4
policer_eco,bench_spread_results,40960
policer_eco,bench_spread_stall_cycles,0
policer_eco,bench_spread_window_cycles,10240
policer_eco,bench_starvation_lane0_idle_bank0_head_wait_max_cycles,3
policer_eco,bench_starvation_lane0_idle_bank1_head_wait_max_cycles,3
policer_eco,bench_starvation_lane0_idle_bank2_head_wait_max_cycles,3
policer_eco,bench_starvation_lane0_idle_bank3_head_wait_max_cycles,3
policer_eco,bench_starvation_two_on_one_bank0_head_wait_max_cycles,3
policer_eco,bench_starvation_two_on_one_bank1_head_wait_max_cycles,3
policer_eco,bench_starvation_two_on_one_bank2_head_wait_max_cycles,3
policer_eco,bench_starvation_two_on_one_bank3_head_wait_max_cycles,3
policer_eco,bench_sweep_corrected_errors,4
policer_eco,bench_sweep_every_bit_corrected,63
policer_eco,bench_sweep_forced_slots_bank1,1
policer_eco,bench_sweep_forced_slots_bank3,1
policer_eco,bench_sweep_uncorrectable_errors,4
policer_eco,cell_area_um2,2715.06
policer_eco,core_area_um2,48856.2
policer_eco,die_area_um2,48856.2
policer_eco,excepted_endpoints,353
policer_eco,exceptions,18
policer_eco,hold_slack_ns,0.012891
policer_eco,max_delays_ns,1
policer_eco,period_ns,1
policer_eco,power_mw,301.274
policer_eco,setup_slack_ns,0.049057
policer_eco,synth_cells,10948
policer_eco,timed_endpoints,19611
policer_eco,wire_length_um,375438
policer_rev1,bench_cycles,13140
policer_rev1,bench_dr3_green,1
policer_rev1,bench_dr3_red,0
policer_rev1,bench_dr3_yellow,20
policer_rev1,bench_dr4_green,18
policer_rev1,bench_dr4_yellow,18
policer_rev1,bench_dr5_corrected_errors,54
policer_rev1,bench_forced_slot_visit_distance_bank0,85
policer_rev1,bench_forced_slot_visit_distance_bank1,85
policer_rev1,bench_forced_slot_visit_distance_bank2,85
policer_rev1,bench_forced_slot_visit_distance_bank3,85
policer_rev1,bench_latency_max_cycles,12
policer_rev1,bench_mgmt_reset_abandoned_transfers,52
policer_rev1,bench_mgmt_reset_lane_stall_cycles,0
policer_rev1,bench_one_bank_ops_per_cycle,1
policer_rev1,bench_one_meter_ops_per_cycle,0.5
policer_rev1,bench_precolor3_management_operations_bank0,21
policer_rev1,bench_precolor3_management_operations_bank1,21
policer_rev1,bench_precolor3_management_operations_bank2,21
policer_rev1,bench_precolor3_management_operations_bank3,21
policer_rev1,bench_precolor3_random_results,3948
policer_rev1,bench_queue_occupancy_max,1
policer_rev1,bench_random_ops_per_cycle,2.607
policer_rev1,bench_results,40960
policer_rev1,bench_review_pass_bytes_per_tick,11.062
policer_rev1,bench_run_head_wait_max_cycles,0
policer_rev1,bench_run_latency_max_cycles,12
policer_rev1,bench_spread_ops_per_cycle,4
policer_rev1,bench_spread_results,40960
policer_rev1,bench_spread_stall_cycles,0
policer_rev1,bench_spread_window_cycles,10240
policer_rev1,bench_starvation_lane0_idle_bank0_head_wait_max_cycles,3
policer_rev1,bench_starvation_lane0_idle_bank1_head_wait_max_cycles,3
policer_rev1,bench_starvation_lane0_idle_bank2_head_wait_max_cycles,3
policer_rev1,bench_starvation_lane0_idle_bank3_head_wait_max_cycles,3
policer_rev1,bench_starvation_two_on_one_bank0_head_wait_max_cycles,3
policer_rev1,bench_starvation_two_on_one_bank1_head_wait_max_cycles,3
policer_rev1,bench_starvation_two_on_one_bank2_head_wait_max_cycles,3
policer_rev1,bench_starvation_two_on_one_bank3_head_wait_max_cycles,3
policer_rev1,bench_sweep_corrected_errors,4
policer_rev1,bench_sweep_every_bit_corrected,63
policer_rev1,bench_sweep_forced_slots_bank1,1
policer_rev1,bench_sweep_forced_slots_bank3,1
policer_rev1,bench_sweep_uncorrectable_errors,4
policer_rev1,cell_area_um2,2715.06
policer_rev1,core_area_um2,48856.2
policer_rev1,die_area_um2,48856.2
policer_rev1,excepted_endpoints,353
policer_rev1,exceptions,18
policer_rev1,hold_slack_ns,0.012891
policer_rev1,max_delays_ns,1
policer_rev1,period_ns,1
policer_rev1,power_mw,301.293
policer_rev1,setup_slack_ns,0.049049
policer_rev1,synth_cells,10931
policer_rev1,timed_endpoints,19611
policer_rev1,wire_length_um,375425
policer_strip,bench_cycles,13140
policer_strip,bench_dr3_green,1
policer_strip,bench_dr3_red,0
policer_strip,bench_dr3_yellow,20
policer_strip,bench_dr4_green,18
policer_strip,bench_dr4_yellow,18
policer_strip,bench_dr5_corrected_errors,54
policer_strip,bench_forced_slot_visit_distance_bank0,85
policer_strip,bench_forced_slot_visit_distance_bank1,85
policer_strip,bench_forced_slot_visit_distance_bank2,85
policer_strip,bench_forced_slot_visit_distance_bank3,85
policer_strip,bench_latency_max_cycles,12
policer_strip,bench_mgmt_reset_abandoned_transfers,52
policer_strip,bench_mgmt_reset_lane_stall_cycles,0
policer_strip,bench_one_bank_ops_per_cycle,1
policer_strip,bench_one_meter_ops_per_cycle,0.5
policer_strip,bench_precolor3_management_operations_bank0,21
policer_strip,bench_precolor3_management_operations_bank1,21
policer_strip,bench_precolor3_management_operations_bank2,21
policer_strip,bench_precolor3_management_operations_bank3,21
policer_strip,bench_precolor3_random_results,3948
policer_strip,bench_queue_occupancy_max,1
policer_strip,bench_random_ops_per_cycle,2.607
policer_strip,bench_results,40960
policer_strip,bench_review_pass_bytes_per_tick,11.062
policer_strip,bench_run_head_wait_max_cycles,0
policer_strip,bench_run_latency_max_cycles,12
policer_strip,bench_spread_ops_per_cycle,4
policer_strip,bench_spread_results,40960
policer_strip,bench_spread_stall_cycles,0
policer_strip,bench_spread_window_cycles,10240
policer_strip,bench_starvation_lane0_idle_bank0_head_wait_max_cycles,3
policer_strip,bench_starvation_lane0_idle_bank1_head_wait_max_cycles,3
policer_strip,bench_starvation_lane0_idle_bank2_head_wait_max_cycles,3
policer_strip,bench_starvation_lane0_idle_bank3_head_wait_max_cycles,3
policer_strip,bench_starvation_two_on_one_bank0_head_wait_max_cycles,3
policer_strip,bench_starvation_two_on_one_bank1_head_wait_max_cycles,3
policer_strip,bench_starvation_two_on_one_bank2_head_wait_max_cycles,3
policer_strip,bench_starvation_two_on_one_bank3_head_wait_max_cycles,3
policer_strip,bench_sweep_corrected_errors,4
policer_strip,bench_sweep_every_bit_corrected,63
policer_strip,bench_sweep_forced_slots_bank1,1
policer_strip,bench_sweep_forced_slots_bank3,1
policer_strip,bench_sweep_uncorrectable_errors,4
policer_strip,cell_area_um2,2759.59
policer_strip,core_area_um2,15473.5
policer_strip,die_area_um2,46303.2
policer_strip,excepted_endpoints,372
policer_strip,exceptions,19
policer_strip,hold_slack_ns,0.013361
policer_strip,max_delays_ns,1
policer_strip,period_ns,1
policer_strip,power_mw,148.523
policer_strip,setup_slack_ns,0.103353
policer_strip,synth_cells,11011
policer_strip,timed_endpoints,19614
policer_strip,wire_length_um,414305
policer_strip_1g25,bench_cycles,13761
policer_strip_1g25,bench_dr3_green,1
policer_strip_1g25,bench_dr3_red,0
policer_strip_1g25,bench_dr3_yellow,20
policer_strip_1g25,bench_dr4_green,18
policer_strip_1g25,bench_dr4_yellow,18
policer_strip_1g25,bench_dr5_corrected_errors,54
policer_strip_1g25,bench_forced_slot_visit_distance_bank0,85
policer_strip_1g25,bench_forced_slot_visit_distance_bank1,85
policer_strip_1g25,bench_forced_slot_visit_distance_bank2,85
policer_strip_1g25,bench_forced_slot_visit_distance_bank3,85
policer_strip_1g25,bench_latency_max_cycles,12
policer_strip_1g25,bench_mgmt_reset_abandoned_transfers,48
policer_strip_1g25,bench_mgmt_reset_lane_stall_cycles,0
policer_strip_1g25,bench_one_bank_ops_per_cycle,1
policer_strip_1g25,bench_one_meter_ops_per_cycle,0.5
policer_strip_1g25,bench_precolor3_management_operations_bank0,18
policer_strip_1g25,bench_precolor3_management_operations_bank1,18
policer_strip_1g25,bench_precolor3_management_operations_bank2,18
policer_strip_1g25,bench_precolor3_management_operations_bank3,18
policer_strip_1g25,bench_precolor3_random_results,3975
policer_strip_1g25,bench_queue_occupancy_max,1
policer_strip_1g25,bench_random_ops_per_cycle,2.664
policer_strip_1g25,bench_results,40960
policer_strip_1g25,bench_review_pass_bytes_per_tick,11.062
policer_strip_1g25,bench_run_head_wait_max_cycles,0
policer_strip_1g25,bench_run_latency_max_cycles,12
policer_strip_1g25,bench_spread_ops_per_cycle,4
policer_strip_1g25,bench_spread_results,40960
policer_strip_1g25,bench_spread_stall_cycles,0
policer_strip_1g25,bench_spread_window_cycles,10240
policer_strip_1g25,bench_starvation_lane0_idle_bank0_head_wait_max_cycles,3
policer_strip_1g25,bench_starvation_lane0_idle_bank1_head_wait_max_cycles,3
policer_strip_1g25,bench_starvation_lane0_idle_bank2_head_wait_max_cycles,3
policer_strip_1g25,bench_starvation_lane0_idle_bank3_head_wait_max_cycles,3
policer_strip_1g25,bench_starvation_two_on_one_bank0_head_wait_max_cycles,3
policer_strip_1g25,bench_starvation_two_on_one_bank1_head_wait_max_cycles,3
policer_strip_1g25,bench_starvation_two_on_one_bank2_head_wait_max_cycles,3
policer_strip_1g25,bench_starvation_two_on_one_bank3_head_wait_max_cycles,3
policer_strip_1g25,bench_sweep_corrected_errors,4
policer_strip_1g25,bench_sweep_every_bit_corrected,63
policer_strip_1g25,bench_sweep_forced_slots_bank1,1
policer_strip_1g25,bench_sweep_forced_slots_bank3,1
policer_strip_1g25,bench_sweep_uncorrectable_errors,4
policer_strip_1g25,cell_area_um2,2759.59
policer_strip_1g25,core_area_um2,15473.5
policer_strip_1g25,die_area_um2,46303.2
policer_strip_1g25,excepted_endpoints,372
policer_strip_1g25,exceptions,19
policer_strip_1g25,hold_slack_ns,0.013361
policer_strip_1g25,max_delays_ns,0.8
policer_strip_1g25,period_ns,0.8
policer_strip_1g25,power_mw,182.865
policer_strip_1g25,setup_slack_ns,0.044053
policer_strip_1g25,synth_cells,11011
policer_strip_1g25,timed_endpoints,19614
policer_strip_1g25,wire_length_um,414305
policer_strip_1g25_eco,bench_cycles,13761
policer_strip_1g25_eco,bench_dr3_green,1
policer_strip_1g25_eco,bench_dr3_red,0
policer_strip_1g25_eco,bench_dr3_yellow,20
policer_strip_1g25_eco,bench_dr4_green,18
policer_strip_1g25_eco,bench_dr4_yellow,18
policer_strip_1g25_eco,bench_dr5_corrected_errors,54
policer_strip_1g25_eco,bench_forced_slot_visit_distance_bank0,85
policer_strip_1g25_eco,bench_forced_slot_visit_distance_bank1,85
policer_strip_1g25_eco,bench_forced_slot_visit_distance_bank2,85
policer_strip_1g25_eco,bench_forced_slot_visit_distance_bank3,85
policer_strip_1g25_eco,bench_latency_max_cycles,12
policer_strip_1g25_eco,bench_mgmt_reset_abandoned_transfers,48
policer_strip_1g25_eco,bench_mgmt_reset_lane_stall_cycles,0
policer_strip_1g25_eco,bench_one_bank_ops_per_cycle,1
policer_strip_1g25_eco,bench_one_meter_ops_per_cycle,0.5
policer_strip_1g25_eco,bench_precolor3_management_operations_bank0,18
policer_strip_1g25_eco,bench_precolor3_management_operations_bank1,18
policer_strip_1g25_eco,bench_precolor3_management_operations_bank2,18
policer_strip_1g25_eco,bench_precolor3_management_operations_bank3,18
policer_strip_1g25_eco,bench_precolor3_random_results,3975
policer_strip_1g25_eco,bench_queue_occupancy_max,1
policer_strip_1g25_eco,bench_random_ops_per_cycle,2.664
policer_strip_1g25_eco,bench_results,40960
policer_strip_1g25_eco,bench_review_pass_bytes_per_tick,11.062
policer_strip_1g25_eco,bench_run_head_wait_max_cycles,0
policer_strip_1g25_eco,bench_run_latency_max_cycles,12
policer_strip_1g25_eco,bench_spread_ops_per_cycle,4
policer_strip_1g25_eco,bench_spread_results,40960
policer_strip_1g25_eco,bench_spread_stall_cycles,0
policer_strip_1g25_eco,bench_spread_window_cycles,10240
policer_strip_1g25_eco,bench_starvation_lane0_idle_bank0_head_wait_max_cycles,3
policer_strip_1g25_eco,bench_starvation_lane0_idle_bank1_head_wait_max_cycles,3
policer_strip_1g25_eco,bench_starvation_lane0_idle_bank2_head_wait_max_cycles,3
policer_strip_1g25_eco,bench_starvation_lane0_idle_bank3_head_wait_max_cycles,3
policer_strip_1g25_eco,bench_starvation_two_on_one_bank0_head_wait_max_cycles,3
policer_strip_1g25_eco,bench_starvation_two_on_one_bank1_head_wait_max_cycles,3
policer_strip_1g25_eco,bench_starvation_two_on_one_bank2_head_wait_max_cycles,3
policer_strip_1g25_eco,bench_starvation_two_on_one_bank3_head_wait_max_cycles,3
policer_strip_1g25_eco,bench_sweep_corrected_errors,4
policer_strip_1g25_eco,bench_sweep_every_bit_corrected,63
policer_strip_1g25_eco,bench_sweep_forced_slots_bank1,1
policer_strip_1g25_eco,bench_sweep_forced_slots_bank3,1
policer_strip_1g25_eco,bench_sweep_uncorrectable_errors,4
policer_strip_1g25_eco,cell_area_um2,2759.59
policer_strip_1g25_eco,core_area_um2,15473.5
policer_strip_1g25_eco,die_area_um2,46303.2
policer_strip_1g25_eco,excepted_endpoints,372
policer_strip_1g25_eco,exceptions,19
policer_strip_1g25_eco,hold_slack_ns,0.013361
policer_strip_1g25_eco,max_delays_ns,0.8
policer_strip_1g25_eco,period_ns,0.8
policer_strip_1g25_eco,power_mw,182.865
policer_strip_1g25_eco,setup_slack_ns,0.044071
policer_strip_1g25_eco,synth_cells,11011
policer_strip_1g25_eco,timed_endpoints,19614
policer_strip_1g25_eco,wire_length_um,414326
