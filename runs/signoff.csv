name,figure,value
otb_slice,bench_bist_cycles,2700
otb_slice,bench_bucket_cycles,6967
otb_slice,bench_conflict_bucket_cycles,7317
otb_slice,bench_out_ppkc,997
otb_slice,bench_sustained_ppkc,1000
otb_slice,cell_area_um2,13616
otb_slice,core_area_um2,37047.8
otb_slice,die_area_um2,37464.8
otb_slice,excepted_endpoints,0
otb_slice,exceptions,5
otb_slice,hold_slack_ns,0.007659
otb_slice,period_ns,0.7407
otb_slice,power_mw,126.277
otb_slice,setup_slack_ns,0.003644
otb_slice,synth_cells,80594
otb_slice,timed_endpoints,76551
otb_slice,wire_length_um,1.056e+06
otb_top,bench_bist_cycles,2700
otb_top,bench_bucket_cycles,6967
otb_top,bench_conflict_bucket_cycles,7317
otb_top,bench_handover_node_idle,1
otb_top,bench_handover_part_idle,3
otb_top,bench_out_ppkc,997
otb_top,bench_sustained_ppkc,1000
otb_top,cell_area_um2,15742.3
otb_top,core_area_um2,378631
otb_top,die_area_um2,380750
otb_top,excepted_endpoints,29072
otb_top,exceptions,18
otb_top,hold_slack_ns,0.007427
otb_top,max_delays_ns,14.3205
otb_top,period_ns,0.7407
otb_top,power_mw,1095.83
otb_top,setup_slack_ns,0.000968
otb_top,synth_cells,89137
otb_top,timed_endpoints,107830
otb_top,wire_length_um,1.13098e+06
