name,figure,value
btb,bench_bubbles_per_taken_branch,1
btb,bench_redirect_latency_cycles,4
btb,bench_sequential_cycles_per_prediction,1
btb,cell_area_um2,3808.51
btb,core_area_um2,22253.5
btb,die_area_um2,27450.1
btb,excepted_endpoints,0
btb,exceptions,2
btb,hold_slack_ns,0.00888
btb,period_ns,1.176
btb,power_mw,46.0872
btb,setup_slack_ns,0.144159
btb,synth_cells,16886
btb,timed_endpoints,26998
btb,wire_length_um,320281
