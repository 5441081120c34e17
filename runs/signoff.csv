name,figure,value
ime,bench_cycles,27214
ime,bench_full_end_ns,18664.3
ime,bench_full_start_ns,4625.49
ime,bench_idle_end_ns,30468.6
ime,bench_idle_start_ns,27646.3
ime,bench_merge_end_ns,38659.1
ime,bench_merge_start_ns,30468.6
ime,bench_row_cycles,2884
ime,bench_steady_cycles,2145
ime,block_cycles,2148.08
ime,cell_area_um2,8153.08
ime,core_area_um2,32734.3
ime,die_area_um2,32854.2
ime,excepted_endpoints,2044
ime,exceptions,28
ime,hold_slack_ns,0.003069
ime,max_delays_ns,10.941
ime,period_ns,0.941
ime,power_mw,79.365
ime,setup_slack_ns,0.033859
ime,synth_cells,44187
ime,timed_endpoints,43838
ime,wire_length_um,368054
ime_compact,bench_cycles,27214
ime_compact,bench_full_end_ns,18664.3
ime_compact,bench_full_start_ns,4625.49
ime_compact,bench_idle_end_ns,30468.6
ime_compact,bench_idle_start_ns,27646.3
ime_compact,bench_merge_end_ns,38659.1
ime_compact,bench_merge_start_ns,30468.6
ime_compact,bench_row_cycles,2884
ime_compact,bench_steady_cycles,2145
ime_compact,block_cycles,2148.08
ime_compact,cell_area_um2,7364.37
ime_compact,core_area_um2,28553.5
ime_compact,die_area_um2,28665.4
ime_compact,excepted_endpoints,2044
ime_compact,exceptions,28
ime_compact,hold_slack_ns,0.012225
ime_compact,max_delays_ns,10.941
ime_compact,period_ns,0.941
ime_compact,power_mw,71.6457
ime_compact,setup_slack_ns,0.035717
ime_compact,synth_cells,46671
ime_compact,timed_endpoints,28960
ime_compact,wire_length_um,345207
ime_compact_grid,bench_cycles,27214
ime_compact_grid,bench_full_end_ns,18664.3
ime_compact_grid,bench_full_start_ns,4625.49
ime_compact_grid,bench_idle_end_ns,30468.6
ime_compact_grid,bench_idle_start_ns,27646.3
ime_compact_grid,bench_merge_end_ns,38659.1
ime_compact_grid,bench_merge_start_ns,30468.6
ime_compact_grid,bench_row_cycles,2884
ime_compact_grid,bench_steady_cycles,2145
ime_compact_grid,block_cycles,2148.08
ime_compact_grid,cell_area_um2,7364.37
ime_compact_grid,core_area_um2,28553.5
ime_compact_grid,die_area_um2,28665.4
ime_compact_grid,excepted_endpoints,2044
ime_compact_grid,exceptions,28
ime_compact_grid,hold_slack_ns,0.012225
ime_compact_grid,max_delays_ns,10.941
ime_compact_grid,period_ns,0.941
ime_compact_grid,power_mw,71.6464
ime_compact_grid,setup_slack_ns,0.035717
ime_compact_grid,synth_cells,46671
ime_compact_grid,timed_endpoints,28960
ime_compact_grid,wire_length_um,345204
ime_compact_reset,bench_cycles,27214
ime_compact_reset,bench_full_end_ns,18664.3
ime_compact_reset,bench_full_start_ns,4625.49
ime_compact_reset,bench_idle_end_ns,30468.6
ime_compact_reset,bench_idle_start_ns,27646.3
ime_compact_reset,bench_merge_end_ns,38659.1
ime_compact_reset,bench_merge_start_ns,30468.6
ime_compact_reset,bench_row_cycles,2884
ime_compact_reset,bench_steady_cycles,2145
ime_compact_reset,block_cycles,2148.08
ime_compact_reset,cell_area_um2,7369.07
ime_compact_reset,core_area_um2,28553.5
ime_compact_reset,die_area_um2,28665.4
ime_compact_reset,excepted_endpoints,2090
ime_compact_reset,exceptions,28
ime_compact_reset,hold_slack_ns,0.011811
ime_compact_reset,max_delays_ns,10.941
ime_compact_reset,period_ns,0.941
ime_compact_reset,power_mw,71.5306
ime_compact_reset,setup_slack_ns,0.017523
ime_compact_reset,synth_cells,46713
ime_compact_reset,timed_endpoints,28975
ime_compact_reset,wire_length_um,346021
ime_eco,bench_cycles,27214
ime_eco,bench_full_end_ns,18664.3
ime_eco,bench_full_start_ns,4625.49
ime_eco,bench_idle_end_ns,30468.6
ime_eco,bench_idle_start_ns,27646.3
ime_eco,bench_merge_end_ns,38659.1
ime_eco,bench_merge_start_ns,30468.6
ime_eco,bench_row_cycles,2884
ime_eco,bench_steady_cycles,2145
ime_eco,block_cycles,2148.08
ime_eco,cell_area_um2,8190.46
ime_eco,core_area_um2,32734.3
ime_eco,die_area_um2,32854.2
ime_eco,excepted_endpoints,2044
ime_eco,exceptions,28
ime_eco,hold_slack_ns,0.011708
ime_eco,max_delays_ns,10.941
ime_eco,period_ns,0.941
ime_eco,power_mw,79.415
ime_eco,setup_slack_ns,0.033858
ime_eco,synth_cells,44187
ime_eco,timed_endpoints,43838
ime_eco,wire_length_um,368785
ime_fast,bench_cycles,27214
ime_fast,bench_full_end_ns,17731.5
ime_fast,bench_full_start_ns,4468.56
ime_fast,bench_idle_end_ns,28897.8
ime_fast,bench_idle_start_ns,26231.3
ime_fast,bench_merge_end_ns,36635.7
ime_fast,bench_merge_start_ns,28897.8
ime_fast,bench_row_cycles,2884
ime_fast,bench_steady_cycles,2145
ime_fast,block_cycles,2148.08
ime_fast,cell_area_um2,8392.54
ime_fast,core_area_um2,32734.3
ime_fast,die_area_um2,32854.2
ime_fast,excepted_endpoints,2044
ime_fast,exceptions,28
ime_fast,hold_slack_ns,0.012674
ime_fast,max_delays_ns,10.889
ime_fast,period_ns,0.889
ime_fast,power_mw,82.9774
ime_fast,setup_slack_ns,0.023894
ime_fast,synth_cells,45201
ime_fast,timed_endpoints,43838
ime_fast,wire_length_um,377358
ime_fast_iso,bench_cycles,27214
ime_fast_iso,bench_full_end_ns,17731.5
ime_fast_iso,bench_full_start_ns,4468.56
ime_fast_iso,bench_idle_end_ns,28897.8
ime_fast_iso,bench_idle_start_ns,26231.3
ime_fast_iso,bench_merge_end_ns,36635.7
ime_fast_iso,bench_merge_start_ns,28897.8
ime_fast_iso,bench_row_cycles,2884
ime_fast_iso,bench_steady_cycles,2145
ime_fast_iso,block_cycles,2148.08
ime_fast_iso,cell_area_um2,8677.32
ime_fast_iso,core_area_um2,32734.3
ime_fast_iso,die_area_um2,32854.2
ime_fast_iso,excepted_endpoints,2044
ime_fast_iso,exceptions,28
ime_fast_iso,hold_slack_ns,0.012616
ime_fast_iso,max_delays_ns,10.889
ime_fast_iso,period_ns,0.889
ime_fast_iso,power_mw,82.6696
ime_fast_iso,setup_slack_ns,0.015859
ime_fast_iso,synth_cells,47939
ime_fast_iso,timed_endpoints,43838
ime_fast_iso,wire_length_um,408093
ime_fast_iso_grid,bench_cycles,27214
ime_fast_iso_grid,bench_full_end_ns,17731.5
ime_fast_iso_grid,bench_full_start_ns,4468.56
ime_fast_iso_grid,bench_idle_end_ns,28897.8
ime_fast_iso_grid,bench_idle_start_ns,26231.3
ime_fast_iso_grid,bench_merge_end_ns,36635.7
ime_fast_iso_grid,bench_merge_start_ns,28897.8
ime_fast_iso_grid,bench_row_cycles,2884
ime_fast_iso_grid,bench_steady_cycles,2145
ime_fast_iso_grid,block_cycles,2148.08
ime_fast_iso_grid,cell_area_um2,8677.32
ime_fast_iso_grid,core_area_um2,32734.3
ime_fast_iso_grid,die_area_um2,32854.2
ime_fast_iso_grid,excepted_endpoints,2044
ime_fast_iso_grid,exceptions,28
ime_fast_iso_grid,hold_slack_ns,0.012616
ime_fast_iso_grid,max_delays_ns,10.889
ime_fast_iso_grid,period_ns,0.889
ime_fast_iso_grid,power_mw,82.6725
ime_fast_iso_grid,setup_slack_ns,0.015859
ime_fast_iso_grid,synth_cells,47939
ime_fast_iso_grid,timed_endpoints,43838
ime_fast_iso_grid,wire_length_um,408124
ime_fast_iso_reset,bench_cycles,27214
ime_fast_iso_reset,bench_full_end_ns,17731.5
ime_fast_iso_reset,bench_full_start_ns,4468.56
ime_fast_iso_reset,bench_idle_end_ns,28897.8
ime_fast_iso_reset,bench_idle_start_ns,26231.3
ime_fast_iso_reset,bench_merge_end_ns,36635.7
ime_fast_iso_reset,bench_merge_start_ns,28897.8
ime_fast_iso_reset,bench_row_cycles,2884
ime_fast_iso_reset,bench_steady_cycles,2145
ime_fast_iso_reset,block_cycles,2148.08
ime_fast_iso_reset,cell_area_um2,8682.23
ime_fast_iso_reset,core_area_um2,32734.3
ime_fast_iso_reset,die_area_um2,32854.2
ime_fast_iso_reset,excepted_endpoints,2092
ime_fast_iso_reset,exceptions,28
ime_fast_iso_reset,hold_slack_ns,0.012616
ime_fast_iso_reset,max_delays_ns,10.889
ime_fast_iso_reset,period_ns,0.889
ime_fast_iso_reset,power_mw,82.6156
ime_fast_iso_reset,setup_slack_ns,0.01356
ime_fast_iso_reset,synth_cells,47983
ime_fast_iso_reset,timed_endpoints,43854
ime_fast_iso_reset,wire_length_um,408322
ime_iso,bench_cycles,27214
ime_iso,bench_full_end_ns,18664.3
ime_iso,bench_full_start_ns,4625.49
ime_iso,bench_idle_end_ns,30468.6
ime_iso,bench_idle_start_ns,27646.3
ime_iso,bench_merge_end_ns,38659.1
ime_iso,bench_merge_start_ns,30468.6
ime_iso,bench_row_cycles,2884
ime_iso,bench_steady_cycles,2145
ime_iso,block_cycles,2148.08
ime_iso,cell_area_um2,8470.89
ime_iso,core_area_um2,32734.3
ime_iso,die_area_um2,32854.2
ime_iso,excepted_endpoints,2044
ime_iso,exceptions,28
ime_iso,hold_slack_ns,0.010711
ime_iso,max_delays_ns,10.941
ime_iso,period_ns,0.941
ime_iso,power_mw,79.1472
ime_iso,setup_slack_ns,0.018103
ime_iso,synth_cells,46831
ime_iso,timed_endpoints,43838
ime_iso,wire_length_um,400011
ime_iso_grid,bench_cycles,27214
ime_iso_grid,bench_full_end_ns,18664.3
ime_iso_grid,bench_full_start_ns,4625.49
ime_iso_grid,bench_idle_end_ns,30468.6
ime_iso_grid,bench_idle_start_ns,27646.3
ime_iso_grid,bench_merge_end_ns,38659.1
ime_iso_grid,bench_merge_start_ns,30468.6
ime_iso_grid,bench_row_cycles,2884
ime_iso_grid,bench_steady_cycles,2145
ime_iso_grid,block_cycles,2148.08
ime_iso_grid,cell_area_um2,8470.89
ime_iso_grid,core_area_um2,32734.3
ime_iso_grid,die_area_um2,32854.2
ime_iso_grid,excepted_endpoints,2044
ime_iso_grid,exceptions,28
ime_iso_grid,hold_slack_ns,0.01071
ime_iso_grid,max_delays_ns,10.941
ime_iso_grid,period_ns,0.941
ime_iso_grid,power_mw,79.1525
ime_iso_grid,setup_slack_ns,0.018103
ime_iso_grid,synth_cells,46831
ime_iso_grid,timed_endpoints,43838
ime_iso_grid,wire_length_um,400040
ime_iso_reset,bench_cycles,27214
ime_iso_reset,bench_full_end_ns,18664.3
ime_iso_reset,bench_full_start_ns,4625.49
ime_iso_reset,bench_idle_end_ns,30468.6
ime_iso_reset,bench_idle_start_ns,27646.3
ime_iso_reset,bench_merge_end_ns,38659.1
ime_iso_reset,bench_merge_start_ns,30468.6
ime_iso_reset,bench_row_cycles,2884
ime_iso_reset,bench_steady_cycles,2145
ime_iso_reset,block_cycles,2148.08
ime_iso_reset,cell_area_um2,8475.63
ime_iso_reset,core_area_um2,32734.3
ime_iso_reset,die_area_um2,32854.2
ime_iso_reset,excepted_endpoints,2090
ime_iso_reset,exceptions,28
ime_iso_reset,hold_slack_ns,0.010348
ime_iso_reset,max_delays_ns,10.941
ime_iso_reset,period_ns,0.941
ime_iso_reset,power_mw,79.1062
ime_iso_reset,setup_slack_ns,0.010363
ime_iso_reset,synth_cells,46873
ime_iso_reset,timed_endpoints,43873
ime_iso_reset,wire_length_um,400187
ime_lp,bench_cycles,27214
ime_lp,bench_full_end_ns,18664.3
ime_lp,bench_full_start_ns,4625.49
ime_lp,bench_idle_end_ns,30468.6
ime_lp,bench_idle_start_ns,27646.3
ime_lp,bench_merge_end_ns,38659.1
ime_lp,bench_merge_start_ns,30468.6
ime_lp,bench_row_cycles,2884
ime_lp,bench_steady_cycles,2145
ime_lp,block_cycles,2148.08
ime_lp,cell_area_um2,7395.36
ime_lp,core_area_um2,32734.3
ime_lp,die_area_um2,32854.2
ime_lp,excepted_endpoints,2044
ime_lp,exceptions,28
ime_lp,hold_slack_ns,0.013746
ime_lp,max_delays_ns,10.941
ime_lp,period_ns,0.941
ime_lp,power_mw,71.6941
ime_lp,setup_slack_ns,0.021376
ime_lp,synth_cells,46671
ime_lp,timed_endpoints,28960
ime_lp,wire_length_um,347478
ime_lp_grid,bench_cycles,27214
ime_lp_grid,bench_full_end_ns,18664.3
ime_lp_grid,bench_full_start_ns,4625.49
ime_lp_grid,bench_idle_end_ns,30468.6
ime_lp_grid,bench_idle_start_ns,27646.3
ime_lp_grid,bench_merge_end_ns,38659.1
ime_lp_grid,bench_merge_start_ns,30468.6
ime_lp_grid,bench_row_cycles,2884
ime_lp_grid,bench_steady_cycles,2145
ime_lp_grid,block_cycles,2148.08
ime_lp_grid,cell_area_um2,7395.36
ime_lp_grid,core_area_um2,32734.3
ime_lp_grid,die_area_um2,32854.2
ime_lp_grid,excepted_endpoints,2044
ime_lp_grid,exceptions,28
ime_lp_grid,hold_slack_ns,0.013746
ime_lp_grid,max_delays_ns,10.941
ime_lp_grid,period_ns,0.941
ime_lp_grid,power_mw,71.6964
ime_lp_grid,setup_slack_ns,0.021153
ime_lp_grid,synth_cells,46671
ime_lp_grid,timed_endpoints,28960
ime_lp_grid,wire_length_um,347492
ime_lp_reset,bench_cycles,27214
ime_lp_reset,bench_full_end_ns,18664.3
ime_lp_reset,bench_full_start_ns,4625.49
ime_lp_reset,bench_idle_end_ns,30468.6
ime_lp_reset,bench_idle_start_ns,27646.3
ime_lp_reset,bench_merge_end_ns,38659.1
ime_lp_reset,bench_merge_start_ns,30468.6
ime_lp_reset,bench_row_cycles,2884
ime_lp_reset,bench_steady_cycles,2145
ime_lp_reset,block_cycles,2148.08
ime_lp_reset,cell_area_um2,7400.08
ime_lp_reset,core_area_um2,32734.3
ime_lp_reset,die_area_um2,32854.2
ime_lp_reset,excepted_endpoints,2090
ime_lp_reset,exceptions,28
ime_lp_reset,hold_slack_ns,0.013746
ime_lp_reset,max_delays_ns,10.941
ime_lp_reset,period_ns,0.941
ime_lp_reset,power_mw,71.6129
ime_lp_reset,setup_slack_ns,0.016233
ime_lp_reset,synth_cells,46713
ime_lp_reset,timed_endpoints,28975
ime_lp_reset,wire_length_um,347824
