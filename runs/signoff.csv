name,figure,value
pbl_stream,bench_idle_end_ns,155142
pbl_stream,bench_idle_start_ns,140366
pbl_stream,bench_latency_cycles,1104
pbl_stream,bench_load_end_ns,130296
pbl_stream,bench_load_start_ns,110334
pbl_stream,bench_symbol_cycles,556
pbl_stream,cell_area_um2,672339
pbl_stream,core_area_um2,1.66457e+06
pbl_stream,die_area_um2,1.72023e+06
pbl_stream,excepted_endpoints,0
pbl_stream,exceptions,2
pbl_stream,hold_slack_ns,0.100047
pbl_stream,period_ns,7.142
pbl_stream,power_mw,40.5892
pbl_stream,setup_slack_ns,0.927234
pbl_stream,synth_cells,30809
pbl_stream,timed_endpoints,27734
pbl_stream,wire_length_um,1.64531e+06
pbl_stream_13,bench_idle_end_ns,154235
pbl_stream_13,bench_idle_start_ns,137760
pbl_stream_13,bench_latency_cycles,1025
pbl_stream_13,bench_load_end_ns,129385
pbl_stream_13,bench_load_start_ns,109423
pbl_stream_13,bench_symbol_cycles,637
pbl_stream_13,cell_area_um2,684755
pbl_stream_13,core_area_um2,1.66457e+06
pbl_stream_13,die_area_um2,1.72023e+06
pbl_stream_13,excepted_endpoints,0
pbl_stream_13,exceptions,2
pbl_stream_13,hold_slack_ns,0.076727
pbl_stream_13,period_ns,6.25
pbl_stream_13,power_mw,43.219
pbl_stream_13,setup_slack_ns,0.352194
pbl_stream_13,synth_cells,31288
pbl_stream_13,timed_endpoints,27986
pbl_stream_13,wire_length_um,1.64105e+06
pbl_stream_14,bench_idle_end_ns,154235
pbl_stream_14,bench_idle_start_ns,137760
pbl_stream_14,bench_latency_cycles,1025
pbl_stream_14,bench_load_end_ns,129385
pbl_stream_14,bench_load_start_ns,109423
pbl_stream_14,bench_symbol_cycles,637
pbl_stream_14,cell_area_um2,684755
pbl_stream_14,core_area_um2,1.66457e+06
pbl_stream_14,die_area_um2,1.72023e+06
pbl_stream_14,excepted_endpoints,0
pbl_stream_14,exceptions,2
pbl_stream_14,hold_slack_ns,0.076727
pbl_stream_14,period_ns,6.25
pbl_stream_14,power_mw,43.2193
pbl_stream_14,setup_slack_ns,0.352193
pbl_stream_14,synth_cells,31250
pbl_stream_14,timed_endpoints,27990
pbl_stream_14,wire_length_um,1.642e+06
pbl_stream_15_140,bench_idle_end_ns,155142
pbl_stream_15_140,bench_idle_start_ns,140366
pbl_stream_15_140,bench_latency_cycles,1104
pbl_stream_15_140,bench_load_end_ns,130296
pbl_stream_15_140,bench_load_start_ns,110334
pbl_stream_15_140,bench_symbol_cycles,556
pbl_stream_15_140,cell_area_um2,707774
pbl_stream_15_140,core_area_um2,1.66457e+06
pbl_stream_15_140,die_area_um2,1.72023e+06
pbl_stream_15_140,excepted_endpoints,0
pbl_stream_15_140,exceptions,2
pbl_stream_15_140,hold_slack_ns,0.078858
pbl_stream_15_140,period_ns,7.142
pbl_stream_15_140,power_mw,41.9564
pbl_stream_15_140,setup_slack_ns,0.843501
pbl_stream_15_140,synth_cells,33064
pbl_stream_15_140,timed_endpoints,28920
pbl_stream_15_140,wire_length_um,1.7554e+06
pbl_stream_15_160,bench_idle_end_ns,154235
pbl_stream_15_160,bench_idle_start_ns,137760
pbl_stream_15_160,bench_latency_cycles,1025
pbl_stream_15_160,bench_load_end_ns,129385
pbl_stream_15_160,bench_load_start_ns,109423
pbl_stream_15_160,bench_symbol_cycles,637
pbl_stream_15_160,cell_area_um2,717706
pbl_stream_15_160,core_area_um2,1.66457e+06
pbl_stream_15_160,die_area_um2,1.72023e+06
pbl_stream_15_160,excepted_endpoints,0
pbl_stream_15_160,exceptions,2
pbl_stream_15_160,hold_slack_ns,0.08661
pbl_stream_15_160,period_ns,6.25
pbl_stream_15_160,power_mw,44.6194
pbl_stream_15_160,setup_slack_ns,0.544409
pbl_stream_15_160,synth_cells,33186
pbl_stream_15_160,timed_endpoints,29010
pbl_stream_15_160,wire_length_um,1.7229e+06
pbl_stream_160,bench_idle_end_ns,154235
pbl_stream_160,bench_idle_start_ns,138510
pbl_stream_160,bench_latency_cycles,1192
pbl_stream_160,bench_load_end_ns,129385
pbl_stream_160,bench_load_start_ns,109423
pbl_stream_160,bench_symbol_cycles,626
pbl_stream_160,cell_area_um2,675247
pbl_stream_160,core_area_um2,1.66457e+06
pbl_stream_160,die_area_um2,1.72023e+06
pbl_stream_160,excepted_endpoints,0
pbl_stream_160,exceptions,2
pbl_stream_160,hold_slack_ns,0.094594
pbl_stream_160,period_ns,6.25
pbl_stream_160,power_mw,44.2457
pbl_stream_160,setup_slack_ns,0.548715
pbl_stream_160,synth_cells,31259
pbl_stream_160,timed_endpoints,27902
pbl_stream_160,wire_length_um,1.6442e+06
pbl_stream_hang,bench_idle_end_ns,155142
pbl_stream_hang,bench_idle_start_ns,140366
pbl_stream_hang,bench_latency_cycles,1104
pbl_stream_hang,bench_load_end_ns,130296
pbl_stream_hang,bench_load_start_ns,110334
pbl_stream_hang,bench_symbol_cycles,556
pbl_stream_hang,cell_area_um2,675329
pbl_stream_hang,core_area_um2,1.66457e+06
pbl_stream_hang,die_area_um2,1.72023e+06
pbl_stream_hang,excepted_endpoints,0
pbl_stream_hang,exceptions,2
pbl_stream_hang,hold_slack_ns,0.099408
pbl_stream_hang,period_ns,7.142
pbl_stream_hang,power_mw,40.7813
pbl_stream_hang,setup_slack_ns,0.801478
pbl_stream_hang,synth_cells,31043
pbl_stream_hang,timed_endpoints,27902
pbl_stream_hang,wire_length_um,1.66437e+06
pbl_top,bench_idle_end_ns,155142
pbl_top,bench_idle_start_ns,140366
pbl_top,bench_latency_cycles,1104
pbl_top,bench_load_end_ns,130296
pbl_top,bench_load_start_ns,110334
pbl_top,bench_symbol_cycles,556
pbl_top,cell_area_um2,458201
pbl_top,core_area_um2,9.90947e+06
pbl_top,die_area_um2,1.01834e+07
pbl_top,excepted_endpoints,1404
pbl_top,exceptions,26
pbl_top,hold_slack_ns,0.148793
pbl_top,max_delays_ns,15.713
pbl_top,period_ns,7.142
pbl_top,power_mw,194.609
pbl_top,setup_slack_ns,0.283603
pbl_top,synth_cells,15710
pbl_top,timed_endpoints,23085
pbl_top,wire_length_um,3.48737e+06
pbl_top_13,bench_idle_end_ns,154235
pbl_top_13,bench_idle_start_ns,137760
pbl_top_13,bench_latency_cycles,1025
pbl_top_13,bench_load_end_ns,129385
pbl_top_13,bench_load_start_ns,109423
pbl_top_13,bench_symbol_cycles,637
pbl_top_13,cell_area_um2,516275
pbl_top_13,core_area_um2,9.90947e+06
pbl_top_13,die_area_um2,1.01834e+07
pbl_top_13,excepted_endpoints,1404
pbl_top_13,exceptions,26
pbl_top_13,hold_slack_ns,0.115018
pbl_top_13,max_delays_ns,14.375
pbl_top_13,period_ns,6.25
pbl_top_13,power_mw,210.152
pbl_top_13,setup_slack_ns,0.448596
pbl_top_13,synth_cells,15782
pbl_top_13,timed_endpoints,23341
pbl_top_13,wire_length_um,3.53343e+06
pbl_top_14,bench_idle_end_ns,154235
pbl_top_14,bench_idle_start_ns,137760
pbl_top_14,bench_latency_cycles,1025
pbl_top_14,bench_load_end_ns,129385
pbl_top_14,bench_load_start_ns,109423
pbl_top_14,bench_symbol_cycles,637
pbl_top_14,cell_area_um2,516275
pbl_top_14,core_area_um2,9.90947e+06
pbl_top_14,die_area_um2,1.01834e+07
pbl_top_14,excepted_endpoints,1404
pbl_top_14,exceptions,26
pbl_top_14,hold_slack_ns,0.115018
pbl_top_14,max_delays_ns,14.375
pbl_top_14,period_ns,6.25
pbl_top_14,power_mw,210.153
pbl_top_14,setup_slack_ns,0.449294
pbl_top_14,synth_cells,15784
pbl_top_14,timed_endpoints,23341
pbl_top_14,wire_length_um,3.53344e+06
pbl_top_15_140,bench_idle_end_ns,155142
pbl_top_15_140,bench_idle_start_ns,140366
pbl_top_15_140,bench_latency_cycles,1104
pbl_top_15_140,bench_load_end_ns,130296
pbl_top_15_140,bench_load_start_ns,110334
pbl_top_15_140,bench_symbol_cycles,556
pbl_top_15_140,cell_area_um2,459796
pbl_top_15_140,core_area_um2,9.90947e+06
pbl_top_15_140,die_area_um2,1.01834e+07
pbl_top_15_140,excepted_endpoints,1404
pbl_top_15_140,exceptions,26
pbl_top_15_140,hold_slack_ns,0.150377
pbl_top_15_140,max_delays_ns,15.713
pbl_top_15_140,period_ns,7.142
pbl_top_15_140,power_mw,202.285
pbl_top_15_140,setup_slack_ns,0.458934
pbl_top_15_140,synth_cells,15717
pbl_top_15_140,timed_endpoints,23149
pbl_top_15_140,wire_length_um,3.486e+06
pbl_top_15_160,bench_idle_end_ns,154235
pbl_top_15_160,bench_idle_start_ns,137760
pbl_top_15_160,bench_latency_cycles,1025
pbl_top_15_160,bench_load_end_ns,129385
pbl_top_15_160,bench_load_start_ns,109423
pbl_top_15_160,bench_symbol_cycles,637
pbl_top_15_160,cell_area_um2,517862
pbl_top_15_160,core_area_um2,9.90947e+06
pbl_top_15_160,die_area_um2,1.01834e+07
pbl_top_15_160,excepted_endpoints,1404
pbl_top_15_160,exceptions,26
pbl_top_15_160,hold_slack_ns,0.146106
pbl_top_15_160,max_delays_ns,14.375
pbl_top_15_160,period_ns,6.25
pbl_top_15_160,power_mw,215.43
pbl_top_15_160,setup_slack_ns,0.131902
pbl_top_15_160,synth_cells,15729
pbl_top_15_160,timed_endpoints,23341
pbl_top_15_160,wire_length_um,3.52351e+06
pbl_top_160,bench_idle_end_ns,154235
pbl_top_160,bench_idle_start_ns,138510
pbl_top_160,bench_latency_cycles,1192
pbl_top_160,bench_load_end_ns,129385
pbl_top_160,bench_load_start_ns,109423
pbl_top_160,bench_symbol_cycles,626
pbl_top_160,cell_area_um2,466999
pbl_top_160,core_area_um2,9.90947e+06
pbl_top_160,die_area_um2,1.01834e+07
pbl_top_160,excepted_endpoints,1404
pbl_top_160,exceptions,26
pbl_top_160,hold_slack_ns,0.13835
pbl_top_160,max_delays_ns,14.375
pbl_top_160,period_ns,6.25
pbl_top_160,power_mw,212.652
pbl_top_160,setup_slack_ns,0.222075
pbl_top_160,synth_cells,15678
pbl_top_160,timed_endpoints,23149
pbl_top_160,wire_length_um,3.49059e+06
pbl_top_hang,bench_idle_end_ns,155142
pbl_top_hang,bench_idle_start_ns,140366
pbl_top_hang,bench_latency_cycles,1104
pbl_top_hang,bench_load_end_ns,130296
pbl_top_hang,bench_load_start_ns,110334
pbl_top_hang,bench_symbol_cycles,556
pbl_top_hang,cell_area_um2,458201
pbl_top_hang,core_area_um2,9.90947e+06
pbl_top_hang,die_area_um2,1.01834e+07
pbl_top_hang,excepted_endpoints,1404
pbl_top_hang,exceptions,26
pbl_top_hang,hold_slack_ns,0.148793
pbl_top_hang,max_delays_ns,15.713
pbl_top_hang,period_ns,7.142
pbl_top_hang,power_mw,195.377
pbl_top_hang,setup_slack_ns,0.283603
pbl_top_hang,synth_cells,15710
pbl_top_hang,timed_endpoints,23149
pbl_top_hang,wire_length_um,3.48737e+06
