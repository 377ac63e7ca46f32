name,figure,value
csp_bank,bench_cycles,17289
csp_bank,bench_engine_write_to_upgrade_cycles,14
csp_bank,bench_go_to_engine_response_cycles,16
csp_bank,bench_snoop_response_cycles,8
csp_bank,bench_stash_lines_per_kcycle,1000
csp_bank,bench_stash_response_cycles,8
csp_bank,bench_tracker_entries,24
csp_bank,bench_upgrades_at_host,18
csp_bank,bench_upgrades_per_kcycle,281
csp_bank,bench_workload_clean_stash_lines_per_kcycle,1000
csp_bank,bench_workload_engine_reads,280
csp_bank,bench_workload_full_stash_lines_per_kcycle,1000
csp_bank,bench_workload_pool_stash_lines_per_kcycle,1000
csp_bank,bench_workload_stashes,4603
csp_bank,cell_area_um2,4948.44
csp_bank,core_area_um2,17617.3
csp_bank,die_area_um2,17905.4
csp_bank,excepted_endpoints,0
csp_bank,exceptions,2
csp_bank,hold_slack_ns,0.002854
csp_bank,period_ns,1.176
csp_bank,power_mw,40.689
csp_bank,setup_slack_ns,0.002027
csp_bank,synth_cells,23428
csp_bank,timed_endpoints,29532
csp_bank,wire_length_um,362412
csp_bank-revb,bench_cycles,17289
csp_bank-revb,bench_engine_write_to_upgrade_cycles,14
csp_bank-revb,bench_go_to_engine_response_cycles,16
csp_bank-revb,bench_snoop_response_cycles,8
csp_bank-revb,bench_stash_lines_per_kcycle,1000
csp_bank-revb,bench_stash_response_cycles,8
csp_bank-revb,bench_tracker_entries,24
csp_bank-revb,bench_upgrades_at_host,18
csp_bank-revb,bench_upgrades_per_kcycle,281
csp_bank-revb,bench_victim_decline_cycles,9
csp_bank-revb,bench_workload_clean_stash_lines_per_kcycle,1000
csp_bank-revb,bench_workload_engine_reads,280
csp_bank-revb,bench_workload_full_stash_lines_per_kcycle,1000
csp_bank-revb,bench_workload_pool_stash_lines_per_kcycle,1000
csp_bank-revb,bench_workload_stashes,4603
csp_bank-revb,cell_area_um2,4969.14
csp_bank-revb,core_area_um2,17617.3
csp_bank-revb,die_area_um2,17905.4
csp_bank-revb,eco_cells_added_or_moved,173
csp_bank-revb,excepted_endpoints,0
csp_bank-revb,exceptions,2
csp_bank-revb,hold_slack_ns,0.00161
csp_bank-revb,period_ns,1.176
csp_bank-revb,power_mw,40.7179
csp_bank-revb,setup_slack_ns,-5e-06
csp_bank-revb,synth_cells,23709
csp_bank-revb,timed_endpoints,29532
csp_bank-revb,wire_length_um,364711
csp_top,bench_cycles,5680
csp_top,bench_engine_write_to_upgrade_cycles,23
csp_top,bench_go_to_engine_response_cycles,22
csp_top,bench_snoop_response_cycles,8
csp_top,bench_stash_lines_per_kcycle,1000
csp_top,bench_stash_response_cycles,8
csp_top,bench_tracker_entries,24
csp_top,bench_upgrades_at_host,14
csp_top,bench_upgrades_per_kcycle,227
csp_top,bench_workload_engine_reads,281
csp_top,bench_workload_stashes,4603
csp_top,cell_area_um2,13480.6
csp_top,core_area_um2,289768
csp_top,die_area_um2,292175
csp_top,excepted_endpoints,0
csp_top,exceptions,3
csp_top,hold_slack_ns,-0.236575
csp_top,period_ns,1.176
csp_top,power_mw,75.5221
csp_top,setup_slack_ns,-0.626942
csp_top,synth_cells,37108
csp_top,timed_endpoints,66884
csp_top,wire_length_um,3.49203e+06
csp_tracker,bench_cycles,17289
csp_tracker,bench_engine_write_to_upgrade_cycles,14
csp_tracker,bench_go_to_engine_response_cycles,16
csp_tracker,bench_snoop_response_cycles,8
csp_tracker,bench_stash_lines_per_kcycle,1000
csp_tracker,bench_stash_response_cycles,8
csp_tracker,bench_tracker_entries,24
csp_tracker,bench_upgrades_at_host,18
csp_tracker,bench_upgrades_per_kcycle,281
csp_tracker,bench_workload_clean_stash_lines_per_kcycle,1000
csp_tracker,bench_workload_engine_reads,280
csp_tracker,bench_workload_full_stash_lines_per_kcycle,1000
csp_tracker,bench_workload_pool_stash_lines_per_kcycle,1000
csp_tracker,bench_workload_stashes,4603
csp_tracker,cell_area_um2,5640.78
csp_tracker,core_area_um2,13571.2
csp_tracker,die_area_um2,13828.8
csp_tracker,excepted_endpoints,0
csp_tracker,exceptions,2
csp_tracker,hold_slack_ns,0.000831
csp_tracker,period_ns,1.176
csp_tracker,power_mw,26.7554
csp_tracker,setup_slack_ns,0.002537
csp_tracker,synth_cells,30340
csp_tracker,timed_endpoints,25588
csp_tracker,wire_length_um,541622
