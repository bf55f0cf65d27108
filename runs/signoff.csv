name,figure,value
algieba,bench_acc_latency_cycles,3
algieba,bench_bist_pass0_end_ns,54842
algieba,bench_bist_pass0_start_ns,14149
algieba,bench_fir256_cycles,134
algieba,bench_fir_stream_end_ns,687481
algieba,bench_fir_stream_start_ns,583371
algieba,cell_area_um2,626980
algieba,core_area_um2,2.63169e+06
algieba,die_area_um2,5.68346e+06
algieba,excepted_endpoints,4890
algieba,exceptions,20
algieba,hold_slack_ns,0.101738
algieba,max_delays_ns,77.948
algieba,multicycles,3
algieba,period_ns,8.474
algieba,power_mw,41.8078
algieba,setup_slack_ns,0.822503
algieba,synth_cells,30487
algieba,timed_endpoints,47324
algieba,wire_length_um,3.27106e+06
