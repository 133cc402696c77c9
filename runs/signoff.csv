name,figure,value
merak_demod,bench_burst_cycles,21361
merak_demod,cell_area_um2,1.01377e+06
merak_demod,core_area_um2,4.6578e+06
merak_demod,die_area_um2,4.75297e+06
merak_demod,excepted_endpoints,10724
merak_demod,exceptions,34
merak_demod,hold_slack_ns,0.057744
merak_demod,max_delays_ns,81.01
merak_demod,period_ns,8.51
merak_demod,power_mw,61.982
merak_demod,setup_slack_ns,0.791334
merak_demod,synth_cells,41582
merak_demod,timed_endpoints,42002
merak_demod,wire_length_um,4.14553e+06
