name,figure,value
ime,bench_cycles,27278
ime,bench_full_end_ns,14642.4
ime,bench_full_start_ns,4625.49
ime,bench_idle_end_ns,30528.9
ime,bench_idle_start_ns,27706.3
ime,bench_merge_end_ns,38719.3
ime,bench_merge_start_ns,30528.9
ime,bench_row_cycles,2884
ime,bench_steady_cycles,2145
ime,block_cycles,2148.08
ime,cell_area_um2,7998.25
ime,core_area_um2,32854.2
ime,die_area_um2,32854.2
ime,excepted_endpoints,2022
ime,exceptions,28
ime,hold_slack_ns,0.00586
ime,max_delays_ns,10.941
ime,period_ns,0.941
ime,power_mw,79.5852
ime,setup_slack_ns,0.041798
ime,synth_cells,43197
ime,timed_endpoints,42204
ime,wire_length_um,362695
