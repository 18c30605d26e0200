name,figure,value
tcx,bench_blocks_per_cycle,4
tcx,bench_cycles,16728
tcx,bench_idle_end_ns,5088
tcx,bench_idle_start_ns,1088.4
tcx,bench_load_end_ns,15089.5
tcx,bench_load_start_ns,11249.5
tcx,cell_area_um2,6848.33
tcx,cell_power_mw,14.4883
tcx,core_area_um2,23442.7
tcx,core_aspect,1.5951
tcx,die_area_um2,24820.5
tcx,excepted_endpoints,316
tcx,exceptions,17
tcx,hold_slack_ns,0.013319
tcx,max_delays_ns,1
tcx,period_ns,1
tcx,power_mw,38.3871
tcx,setup_slack_ns,0.078617
tcx,synth_cells,37059
tcx,timed_endpoints,40630
tcx,wire_length_um,457457
tcx_g11,bench_blocks_per_cycle,4
tcx_g11,bench_cycles,16728
tcx_g11,bench_idle_end_ns,4625
tcx_g11,bench_idle_start_ns,989.3
tcx_g11,bench_load_end_ns,13716.4
tcx_g11,bench_load_start_ns,10225.8
tcx_g11,cell_area_um2,6906.88
tcx_g11,cell_power_mw,16.1575
tcx_g11,core_area_um2,23442.7
tcx_g11,core_aspect,1.5951
tcx_g11,die_area_um2,24820.5
tcx_g11,excepted_endpoints,316
tcx_g11,exceptions,17
tcx_g11,hold_slack_ns,0.013637
tcx_g11,max_delays_ns,0.909
tcx_g11,period_ns,0.909
tcx_g11,power_mw,42.3663
tcx_g11,setup_slack_ns,0.046584
tcx_g11,synth_cells,37154
tcx_g11,timed_endpoints,40630
tcx_g11,wire_length_um,451134
