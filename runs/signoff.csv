name,figure,value
nae_slice,bench_cycles,2145
nae_slice,bench_hit_edges_per_kcycle,1000
nae_slice,bench_window_end_ns,2561.88
nae_slice,bench_window_start_ns,763.125
nae_slice,cell_area_um2,3218.52
nae_slice,core_area_um2,18818.1
nae_slice,die_area_um2,19007
nae_slice,excepted_endpoints,0
nae_slice,exceptions,4
nae_slice,hold_slack_ns,0.008188
nae_slice,period_ns,1.25
nae_slice,power_mw,16.19
nae_slice,setup_slack_ns,0.062834
nae_slice,synth_cells,21361
nae_slice,timed_endpoints,12252
nae_slice,wire_length_um,151347
nae_tile,bench_cycles,2145
nae_tile,bench_hit_edges_per_kcycle,1000
nae_tile,bench_window_end_ns,2561.88
nae_tile,bench_window_start_ns,763.125
nae_tile,cell_area_um2,8978.89
nae_tile,core_area_um2,216781
nae_tile,die_area_um2,217808
nae_tile,excepted_endpoints,18
nae_tile,exceptions,5
nae_tile,hold_slack_ns,0.009637
nae_tile,max_delays_ns,1.25
nae_tile,period_ns,1.25
nae_tile,power_mw,150.912
nae_tile,setup_slack_ns,0.00882
nae_tile,synth_cells,32440
nae_tile,timed_endpoints,48740
nae_tile,wire_length_um,1.23848e+06
