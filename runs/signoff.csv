name,figure,value
otb_slice,bench_bist_cycles,2700
otb_slice,bench_bucket_cycles,7008
otb_slice,bench_conflict_bucket_cycles,7314
otb_slice,bench_out_ppkc,995
otb_slice,bench_sustained_ppkc,1000
otb_slice,cell_area_um2,13705.9
otb_slice,core_area_um2,37047.8
otb_slice,die_area_um2,37464.8
otb_slice,excepted_endpoints,0
otb_slice,exceptions,5
otb_slice,hold_slack_ns,0.004109
otb_slice,period_ns,0.7407
otb_slice,power_mw,125.729
otb_slice,setup_slack_ns,-0.028411
otb_slice,synth_cells,81856
otb_slice,timed_endpoints,86472
otb_slice,wire_length_um,1.04862e+06
otb_top,bench_bist_cycles,2700
otb_top,bench_bucket_cycles,7008
otb_top,bench_conflict_bucket_cycles,7314
otb_top,bench_out_ppkc,995
otb_top,bench_sustained_ppkc,1000
otb_top,cell_area_um2,17837.7
otb_top,core_area_um2,438264
otb_top,die_area_um2,440316
otb_top,excepted_endpoints,33129
otb_top,exceptions,17
otb_top,hold_slack_ns,-0.153764
otb_top,max_delays_ns,14.2485
otb_top,period_ns,0.7407
otb_top,power_mw,1142.29
otb_top,setup_slack_ns,-0.121708
otb_top,synth_cells,99055
otb_top,timed_endpoints,117538
otb_top,wire_length_um,1.24845e+06
