name,figure,value
algieba,bench_acc_latency_cycles,3
algieba,bench_bist_pass0_end_ns,54842
algieba,bench_bist_pass0_start_ns,14149
algieba,bench_fir256_cycles,134
algieba,bench_fir_stream_end_ns,687481
algieba,bench_fir_stream_start_ns,583371
algieba,cell_area_um2,626097
algieba,core_area_um2,2.63247e+06
algieba,die_area_um2,5.68346e+06
algieba,excepted_endpoints,6166
algieba,exceptions,20
algieba,hold_slack_ns,0.105301
algieba,max_delays_ns,77.948
algieba,multicycles,3
algieba,period_ns,8.474
algieba,power_mw,41.6855
algieba,setup_slack_ns,0.906533
algieba,synth_cells,30605
algieba,timed_endpoints,47456
algieba,wire_length_um,3.27429e+06
