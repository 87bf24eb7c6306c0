name,figure,value
btb,bench_bubbles_per_taken_branch,1
btb,bench_redirect_latency_cycles,4
btb,bench_sequential_cycles_per_prediction,1
btb,cell_area_um2,3741.46
btb,core_area_um2,22253.5
btb,die_area_um2,27450.1
btb,excepted_endpoints,0
btb,exceptions,2
btb,hold_slack_ns,0.00888
btb,period_ns,1.176
btb,power_mw,45.8504
btb,setup_slack_ns,0.144157
btb,synth_cells,16982
btb,timed_endpoints,26994
btb,wire_length_um,318830
btb_1_1,bench_bubbles_per_taken_branch,1
btb_1_1,bench_redirect_latency_cycles,4
btb_1_1,bench_sequential_cycles_per_prediction,1
btb_1_1,cell_area_um2,3808.51
btb_1_1,core_area_um2,22253.5
btb_1_1,die_area_um2,27450.1
btb_1_1,excepted_endpoints,0
btb_1_1,exceptions,2
btb_1_1,hold_slack_ns,0.00888
btb_1_1,period_ns,1.176
btb_1_1,power_mw,45.8631
btb_1_1,setup_slack_ns,0.144159
btb_1_1,synth_cells,16886
btb_1_1,timed_endpoints,26998
btb_1_1,wire_length_um,320281
btb_1_2,bench_bubbles_per_taken_branch,1
btb_1_2,bench_redirect_latency_cycles,4
btb_1_2,bench_sequential_cycles_per_prediction,1
btb_1_2,cell_area_um2,3808.51
btb_1_2,core_area_um2,22253.5
btb_1_2,die_area_um2,27450.1
btb_1_2,excepted_endpoints,0
btb_1_2,exceptions,2
btb_1_2,hold_slack_ns,0.00888
btb_1_2,period_ns,1.176
btb_1_2,power_mw,45.8676
btb_1_2,setup_slack_ns,0.144051
btb_1_2,synth_cells,17012
btb_1_2,timed_endpoints,27002
btb_1_2,wire_length_um,321044
btb_1_3,bench_bubbles_per_taken_branch,1
btb_1_3,bench_redirect_latency_cycles,4
btb_1_3,bench_sequential_cycles_per_prediction,1
btb_1_3,cell_area_um2,3839.47
btb_1_3,core_area_um2,22253.5
btb_1_3,die_area_um2,27450.1
btb_1_3,excepted_endpoints,0
btb_1_3,exceptions,2
btb_1_3,hold_slack_ns,0.00956
btb_1_3,period_ns,1.176
btb_1_3,power_mw,45.9278
btb_1_3,setup_slack_ns,0.241945
btb_1_3,synth_cells,17034
btb_1_3,timed_endpoints,27002
btb_1_3,wire_length_um,334047
btb_1g,bench_bubbles_per_taken_branch,1
btb_1g,bench_redirect_latency_cycles,4
btb_1g,bench_sequential_cycles_per_prediction,1
btb_1g,cell_area_um2,3839.47
btb_1g,core_area_um2,22253.5
btb_1g,die_area_um2,27450.1
btb_1g,excepted_endpoints,0
btb_1g,exceptions,2
btb_1g,hold_slack_ns,0.00956
btb_1g,period_ns,1
btb_1g,power_mw,53.805
btb_1g,setup_slack_ns,0.065945
btb_1g,synth_cells,17034
btb_1g,timed_endpoints,27002
btb_1g,wire_length_um,334047
btbc,bench_bubbles_per_taken_branch,1
btbc,bench_redirect_latency_cycles,4
btbc,bench_sequential_cycles_per_prediction,1
btbc,cell_area_um2,3885.18
btbc,core_area_um2,23680.4
btbc,die_area_um2,25315
btbc,excepted_endpoints,0
btbc,exceptions,2
btbc,hold_slack_ns,0.008552
btbc,period_ns,1.176
btbc,power_mw,41.7982
btbc,setup_slack_ns,0.271234
btbc,synth_cells,17037
btbc,timed_endpoints,27066
btbc,wire_length_um,321261
btbc_1g,bench_bubbles_per_taken_branch,1
btbc_1g,bench_redirect_latency_cycles,4
btbc_1g,bench_sequential_cycles_per_prediction,1
btbc_1g,cell_area_um2,3885.18
btbc_1g,core_area_um2,23680.4
btbc_1g,die_area_um2,25315
btbc_1g,excepted_endpoints,0
btbc_1g,exceptions,2
btbc_1g,hold_slack_ns,0.008552
btbc_1g,period_ns,1
btbc_1g,power_mw,48.921
btbc_1g,setup_slack_ns,0.095234
btbc_1g,synth_cells,17037
btbc_1g,timed_endpoints,27066
btbc_1g,wire_length_um,321261
btbc_3_1,bench_bubbles_per_taken_branch,1
btbc_3_1,bench_redirect_latency_cycles,4
btbc_3_1,bench_sequential_cycles_per_prediction,1
btbc_3_1,cell_area_um2,3940.76
btbc_3_1,core_area_um2,23680.4
btbc_3_1,die_area_um2,25315
btbc_3_1,excepted_endpoints,0
btbc_3_1,exceptions,2
btbc_3_1,hold_slack_ns,0.00639
btbc_3_1,period_ns,1.176
btbc_3_1,power_mw,38.7521
btbc_3_1,setup_slack_ns,0.26346
btbc_3_1,synth_cells,17449
btbc_3_1,timed_endpoints,27066
btbc_3_1,wire_length_um,309573
btbc_3_1_1g,bench_bubbles_per_taken_branch,1
btbc_3_1_1g,bench_redirect_latency_cycles,4
btbc_3_1_1g,bench_sequential_cycles_per_prediction,1
btbc_3_1_1g,cell_area_um2,3940.76
btbc_3_1_1g,core_area_um2,23680.4
btbc_3_1_1g,die_area_um2,25315
btbc_3_1_1g,excepted_endpoints,0
btbc_3_1_1g,exceptions,2
btbc_3_1_1g,hold_slack_ns,0.00639
btbc_3_1_1g,period_ns,1
btbc_3_1_1g,power_mw,45.3376
btbc_3_1_1g,setup_slack_ns,0.08746
btbc_3_1_1g,synth_cells,17449
btbc_3_1_1g,timed_endpoints,27066
btbc_3_1_1g,wire_length_um,309573
