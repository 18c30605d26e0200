name,figure,value
tcx,bench_blocks_per_cycle,4
tcx,bench_cycles,16708
tcx,bench_idle_end_ns,5104
tcx,bench_idle_start_ns,1104.4
tcx,bench_load_end_ns,15069.5
tcx,bench_load_start_ns,11229.5
tcx,cell_area_um2,6874.21
tcx,cell_power_mw,14.5856
tcx,core_area_um2,23442.7
tcx,core_aspect,1.5951
tcx,die_area_um2,24820.5
tcx,excepted_endpoints,316
tcx,exceptions,17
tcx,hold_slack_ns,0.013178
tcx,max_delays_ns,1
tcx,period_ns,1
tcx,power_mw,38.3801
tcx,setup_slack_ns,0.078037
tcx,synth_cells,37013
tcx,timed_endpoints,40724
tcx,wire_length_um,436873
tcx_g11,bench_blocks_per_cycle,4
tcx_g11,bench_cycles,16708
tcx_g11,bench_idle_end_ns,4639.5
tcx_g11,bench_idle_start_ns,1003.9
tcx_g11,bench_load_end_ns,13698.2
tcx_g11,bench_load_start_ns,10207.6
tcx_g11,cell_area_um2,6904.21
tcx_g11,cell_power_mw,16.3071
tcx_g11,core_area_um2,23442.7
tcx_g11,core_aspect,1.5951
tcx_g11,die_area_um2,24820.5
tcx_g11,excepted_endpoints,316
tcx_g11,exceptions,17
tcx_g11,hold_slack_ns,0.013377
tcx_g11,max_delays_ns,0.909
tcx_g11,period_ns,0.909
tcx_g11,power_mw,42.5305
tcx_g11,setup_slack_ns,0.050386
tcx_g11,synth_cells,36829
tcx_g11,timed_endpoints,40724
tcx_g11,wire_length_um,454587
