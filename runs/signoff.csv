name,figure,value
decode_engine,bench_frame_latency_cycles,27
decode_engine,bench_record_rate_pct,100
decode_engine,cell_area_um2,438370
decode_engine,core_area_um2,1.76516e+07
decode_engine,die_area_um2,1.79991e+07
decode_engine,excepted_endpoints,136
decode_engine,exceptions,10
decode_engine,hold_slack_ns,0.043235
decode_engine,max_delays_ns,5
decode_engine,period_ns,5
decode_engine,power_mw,386.783
decode_engine,setup_slack_ns,0.3349
decode_engine,synth_cells,17971
decode_engine,timed_endpoints,16195
decode_engine,wire_length_um,3.29333e+06
decode_pod,bench_frame_latency_cycles,27
decode_pod,bench_record_rate_pct,100
decode_pod,cell_area_um2,1.63078e+06
decode_pod,core_area_um2,3.56881e+06
decode_pod,die_area_um2,3.63574e+06
decode_pod,excepted_endpoints,32
decode_pod,exceptions,8
decode_pod,hold_slack_ns,0.017537
decode_pod,max_delays_ns,5
decode_pod,period_ns,5
decode_pod,power_mw,92.9074
decode_pod,setup_slack_ns,-0.148462
decode_pod,synth_cells,148744
decode_pod,timed_endpoints,62564
decode_pod,wire_length_um,4.90549e+06
