name,figure,value
merak_demod,bench_burst_cycles,21361
merak_demod,cell_area_um2,992041
merak_demod,core_area_um2,4.65606e+06
merak_demod,die_area_um2,4.7512e+06
merak_demod,excepted_endpoints,10726
merak_demod,exceptions,34
merak_demod,hold_slack_ns,0.088772
merak_demod,max_delays_ns,81.01
merak_demod,period_ns,8.51
merak_demod,power_mw,58.6899
merak_demod,setup_slack_ns,0.385504
merak_demod,synth_cells,41594
merak_demod,timed_endpoints,42003
merak_demod,wire_length_um,3.69888e+06
merak_demod_133,bench_burst_cycles,21331
merak_demod_133,cell_area_um2,943043
merak_demod_133,core_area_um2,4.65606e+06
merak_demod_133,die_area_um2,4.7512e+06
merak_demod_133,excepted_endpoints,10628
merak_demod_133,exceptions,36
merak_demod_133,hold_slack_ns,0.059915
merak_demod_133,max_delays_ns,80
merak_demod_133,period_ns,7.5
merak_demod_133,power_mw,41.5364
merak_demod_133,setup_slack_ns,0.051795
merak_demod_133,synth_cells,36402
merak_demod_133,timed_endpoints,73409
merak_demod_133,wire_length_um,3.6289e+06
merak_demod_capture,bench_burst_cycles,21361
merak_demod_capture,cell_area_um2,992138
merak_demod_capture,core_area_um2,4.65606e+06
merak_demod_capture,die_area_um2,4.7512e+06
merak_demod_capture,excepted_endpoints,10726
merak_demod_capture,exceptions,36
merak_demod_capture,hold_slack_ns,0.088754
merak_demod_capture,max_delays_ns,81.01
merak_demod_capture,period_ns,8.51
merak_demod_capture,power_mw,58.691
merak_demod_capture,setup_slack_ns,0.202834
merak_demod_capture,synth_cells,41510
merak_demod_capture,timed_endpoints,70500
merak_demod_capture,wire_length_um,3.70179e+06
merak_demod_eco,bench_burst_cycles,21361
merak_demod_eco,cell_area_um2,992138
merak_demod_eco,core_area_um2,4.65606e+06
merak_demod_eco,die_area_um2,4.7512e+06
merak_demod_eco,excepted_endpoints,10726
merak_demod_eco,exceptions,34
merak_demod_eco,hold_slack_ns,0.088754
merak_demod_eco,max_delays_ns,81.01
merak_demod_eco,period_ns,8.51
merak_demod_eco,power_mw,58.691
merak_demod_eco,setup_slack_ns,0.202834
merak_demod_eco,synth_cells,41510
merak_demod_eco,timed_endpoints,42003
merak_demod_eco,wire_length_um,3.70179e+06
merak_demod_gated,bench_burst_cycles,21361
merak_demod_gated,cell_area_um2,962537
merak_demod_gated,core_area_um2,4.65606e+06
merak_demod_gated,die_area_um2,4.7512e+06
merak_demod_gated,excepted_endpoints,10628
merak_demod_gated,exceptions,36
merak_demod_gated,hold_slack_ns,0.084227
merak_demod_gated,max_delays_ns,81.01
merak_demod_gated,period_ns,8.51
merak_demod_gated,power_mw,45.504
merak_demod_gated,setup_slack_ns,0.809503
merak_demod_gated,synth_cells,38756
merak_demod_gated,timed_endpoints,71272
merak_demod_gated,wire_length_um,3.72999e+06
merak_demod_loops,bench_burst_cycles,21361
merak_demod_loops,cell_area_um2,957751
merak_demod_loops,core_area_um2,4.65606e+06
merak_demod_loops,die_area_um2,4.7512e+06
merak_demod_loops,excepted_endpoints,9678
merak_demod_loops,exceptions,36
merak_demod_loops,hold_slack_ns,0.081623
merak_demod_loops,max_delays_ns,81.01
merak_demod_loops,period_ns,8.51
merak_demod_loops,power_mw,39.3292
merak_demod_loops,setup_slack_ns,0.328601
merak_demod_loops,synth_cells,37609
merak_demod_loops,timed_endpoints,74118
merak_demod_loops,wire_length_um,3.33065e+06
merak_demod_mend,bench_burst_cycles,21361
merak_demod_mend,cell_area_um2,961071
merak_demod_mend,core_area_um2,4.65606e+06
merak_demod_mend,die_area_um2,4.7512e+06
merak_demod_mend,excepted_endpoints,9666
merak_demod_mend,exceptions,36
merak_demod_mend,hold_slack_ns,0.081306
merak_demod_mend,max_delays_ns,81.01
merak_demod_mend,period_ns,8.51
merak_demod_mend,power_mw,40.11
merak_demod_mend,setup_slack_ns,0.230519
merak_demod_mend,synth_cells,37652
merak_demod_mend,timed_endpoints,74026
merak_demod_mend,wire_length_um,3.3049e+06
merak_demod_metal,bench_burst_cycles,21331
merak_demod_metal,cell_area_um2,953625
merak_demod_metal,core_area_um2,4.65606e+06
merak_demod_metal,die_area_um2,4.7512e+06
merak_demod_metal,excepted_endpoints,10630
merak_demod_metal,exceptions,36
merak_demod_metal,hold_slack_ns,0.059959
merak_demod_metal,max_delays_ns,80
merak_demod_metal,period_ns,7.5
merak_demod_metal,power_mw,41.5459
merak_demod_metal,setup_slack_ns,0.050261
merak_demod_metal,synth_cells,36398
merak_demod_metal,timed_endpoints,73419
merak_demod_metal,wire_length_um,3.63831e+06
merak_demod_power,bench_burst_cycles,21361
merak_demod_power,cell_area_um2,943907
merak_demod_power,core_area_um2,4.65606e+06
merak_demod_power,die_area_um2,4.7512e+06
merak_demod_power,excepted_endpoints,10632
merak_demod_power,exceptions,36
merak_demod_power,hold_slack_ns,0.104806
merak_demod_power,max_delays_ns,81.01
merak_demod_power,period_ns,8.51
merak_demod_power,power_mw,38.8735
merak_demod_power,setup_slack_ns,0.542867
merak_demod_power,synth_cells,36361
merak_demod_power,timed_endpoints,73411
merak_demod_power,wire_length_um,3.65643e+06
merak_demod_ring1k,bench_burst_cycles,21361
merak_demod_ring1k,cell_area_um2,931353
merak_demod_ring1k,core_area_um2,4.65606e+06
merak_demod_ring1k,die_area_um2,4.7512e+06
merak_demod_ring1k,excepted_endpoints,10634
merak_demod_ring1k,exceptions,36
merak_demod_ring1k,hold_slack_ns,0.077853
merak_demod_ring1k,max_delays_ns,81.01
merak_demod_ring1k,period_ns,8.51
merak_demod_ring1k,power_mw,38.1234
merak_demod_ring1k,setup_slack_ns,0.288592
merak_demod_ring1k,synth_cells,36317
merak_demod_ring1k,timed_endpoints,72267
merak_demod_ring1k,wire_length_um,3.103e+06
merak_demod_scan_resets,bench_burst_cycles,21361
merak_demod_scan_resets,cell_area_um2,962537
merak_demod_scan_resets,core_area_um2,4.65606e+06
merak_demod_scan_resets,die_area_um2,4.7512e+06
merak_demod_scan_resets,excepted_endpoints,10630
merak_demod_scan_resets,exceptions,36
merak_demod_scan_resets,hold_slack_ns,0.067131
merak_demod_scan_resets,max_delays_ns,81.01
merak_demod_scan_resets,period_ns,8.51
merak_demod_scan_resets,power_mw,45.504
merak_demod_scan_resets,setup_slack_ns,0.809503
merak_demod_scan_resets,synth_cells,38756
merak_demod_scan_resets,timed_endpoints,72482
merak_demod_scan_resets,wire_length_um,3.72999e+06
merak_demod_spares,bench_burst_cycles,21331
merak_demod_spares,cell_area_um2,953625
merak_demod_spares,core_area_um2,4.65606e+06
merak_demod_spares,die_area_um2,4.7512e+06
merak_demod_spares,excepted_endpoints,10628
merak_demod_spares,exceptions,36
merak_demod_spares,hold_slack_ns,0.05993
merak_demod_spares,max_delays_ns,80
merak_demod_spares,period_ns,7.5
merak_demod_spares,power_mw,41.5415
merak_demod_spares,setup_slack_ns,0.050258
merak_demod_spares,synth_cells,36402
merak_demod_spares,timed_endpoints,73409
merak_demod_spares,wire_length_um,3.63756e+06
