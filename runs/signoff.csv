name,figure,value
bulldog_a,bench_frame_cycles,512
bulldog_a,bench_frame_latency,31
bulldog_a,bench_readout_cycles,1035
bulldog_a,cell_area_um2,1.18575e+06
bulldog_a,core_area_um2,3.06808e+06
bulldog_a,die_area_um2,3.14985e+06
bulldog_a,excepted_endpoints,18322
bulldog_a,exceptions,7
bulldog_a,hold_slack_ns,0.094515
bulldog_a,max_delays_ns,7
bulldog_a,period_ns,7.142
bulldog_a,power_mw,93.1172
bulldog_a,setup_slack_ns,0.474892
bulldog_a,synth_cells,63906
bulldog_a,timed_endpoints,66234
bulldog_a,wire_length_um,3.9833e+06
bulldog_a_160,bench_frame_cycles,512
bulldog_a_160,bench_frame_latency,31
bulldog_a_160,bench_readout_cycles,1034
bulldog_a_160,cell_area_um2,1.22087e+06
bulldog_a_160,core_area_um2,3.06808e+06
bulldog_a_160,die_area_um2,3.14985e+06
bulldog_a_160,excepted_endpoints,19724
bulldog_a_160,exceptions,11
bulldog_a_160,hold_slack_ns,0.101866
bulldog_a_160,max_delays_ns,6
bulldog_a_160,multicycles,3
bulldog_a_160,period_ns,6.25
bulldog_a_160,power_mw,109.228
bulldog_a_160,setup_slack_ns,0.128737
bulldog_a_160,synth_cells,64358
bulldog_a_160,timed_endpoints,69113
bulldog_a_160,wire_length_um,3.98365e+06
bulldog_a_eco,bench_frame_cycles,512
bulldog_a_eco,bench_frame_latency,31
bulldog_a_eco,bench_readout_cycles,1035
bulldog_a_eco,cell_area_um2,1.16485e+06
bulldog_a_eco,core_area_um2,3.06808e+06
bulldog_a_eco,die_area_um2,3.14985e+06
bulldog_a_eco,excepted_endpoints,18210
bulldog_a_eco,exceptions,7
bulldog_a_eco,hold_slack_ns,0.103846
bulldog_a_eco,max_delays_ns,7
bulldog_a_eco,period_ns,7.142
bulldog_a_eco,power_mw,93.6145
bulldog_a_eco,setup_slack_ns,0.371063
bulldog_a_eco,synth_cells,63840
bulldog_a_eco,timed_endpoints,65842
bulldog_a_eco,wire_length_um,4.06544e+06
bulldog_a_metal,bench_frame_cycles,512
bulldog_a_metal,bench_frame_latency,31
bulldog_a_metal,bench_readout_cycles,1035
bulldog_a_metal,cell_area_um2,1.18111e+06
bulldog_a_metal,core_area_um2,3.06808e+06
bulldog_a_metal,die_area_um2,3.14985e+06
bulldog_a_metal,excepted_endpoints,18212
bulldog_a_metal,exceptions,7
bulldog_a_metal,hold_slack_ns,0.103792
bulldog_a_metal,max_delays_ns,7
bulldog_a_metal,period_ns,7.142
bulldog_a_metal,power_mw,93.6263
bulldog_a_metal,setup_slack_ns,0.370878
bulldog_a_metal,synth_cells,63867
bulldog_a_metal,timed_endpoints,65846
bulldog_a_metal,wire_length_um,4.08113e+06
bulldog_a_spare,bench_frame_cycles,512
bulldog_a_spare,bench_frame_latency,31
bulldog_a_spare,bench_readout_cycles,1035
bulldog_a_spare,cell_area_um2,1.18111e+06
bulldog_a_spare,core_area_um2,3.06808e+06
bulldog_a_spare,die_area_um2,3.14985e+06
bulldog_a_spare,excepted_endpoints,18210
bulldog_a_spare,exceptions,7
bulldog_a_spare,hold_slack_ns,0.103792
bulldog_a_spare,max_delays_ns,7
bulldog_a_spare,period_ns,7.142
bulldog_a_spare,power_mw,93.6241
bulldog_a_spare,setup_slack_ns,0.370918
bulldog_a_spare,synth_cells,63840
bulldog_a_spare,timed_endpoints,65842
bulldog_a_spare,wire_length_um,4.07849e+06
bulldog_b,bench_frame_cycles,512
bulldog_b,bench_frame_latency,31
bulldog_b,bench_readout_cycles,1035
bulldog_b,cell_area_um2,1.18539e+06
bulldog_b,core_area_um2,2.84221e+06
bulldog_b,die_area_um2,2.92215e+06
bulldog_b,excepted_endpoints,18322
bulldog_b,exceptions,7
bulldog_b,hold_slack_ns,0.0988
bulldog_b,max_delays_ns,7
bulldog_b,period_ns,7.142
bulldog_b,power_mw,92.446
bulldog_b,setup_slack_ns,0.591344
bulldog_b,synth_cells,63906
bulldog_b,timed_endpoints,66234
bulldog_b,wire_length_um,3.89907e+06
bulldog_b_160,bench_frame_cycles,512
bulldog_b_160,bench_frame_latency,31
bulldog_b_160,bench_readout_cycles,1034
bulldog_b_160,cell_area_um2,1.22804e+06
bulldog_b_160,core_area_um2,2.84221e+06
bulldog_b_160,die_area_um2,2.92215e+06
bulldog_b_160,excepted_endpoints,19720
bulldog_b_160,exceptions,11
bulldog_b_160,hold_slack_ns,0.099756
bulldog_b_160,max_delays_ns,6
bulldog_b_160,multicycles,3
bulldog_b_160,period_ns,6.25
bulldog_b_160,power_mw,108.275
bulldog_b_160,setup_slack_ns,0.274358
bulldog_b_160,synth_cells,64358
bulldog_b_160,timed_endpoints,69111
bulldog_b_160,wire_length_um,3.94614e+06
bulldog_b_eco,bench_frame_cycles,512
bulldog_b_eco,bench_frame_latency,31
bulldog_b_eco,bench_readout_cycles,1035
bulldog_b_eco,cell_area_um2,1.17209e+06
bulldog_b_eco,core_area_um2,2.85162e+06
bulldog_b_eco,die_area_um2,2.93164e+06
bulldog_b_eco,excepted_endpoints,18210
bulldog_b_eco,exceptions,7
bulldog_b_eco,hold_slack_ns,0.096027
bulldog_b_eco,max_delays_ns,7
bulldog_b_eco,period_ns,7.142
bulldog_b_eco,power_mw,91.7793
bulldog_b_eco,setup_slack_ns,0.208431
bulldog_b_eco,synth_cells,63840
bulldog_b_eco,timed_endpoints,65842
bulldog_b_eco,wire_length_um,3.96901e+06
bulldog_b_metal,bench_frame_cycles,512
bulldog_b_metal,bench_frame_latency,31
bulldog_b_metal,bench_readout_cycles,1035
bulldog_b_metal,cell_area_um2,1.18865e+06
bulldog_b_metal,core_area_um2,2.85162e+06
bulldog_b_metal,die_area_um2,2.93164e+06
bulldog_b_metal,excepted_endpoints,18212
bulldog_b_metal,exceptions,7
bulldog_b_metal,hold_slack_ns,0.096214
bulldog_b_metal,max_delays_ns,7
bulldog_b_metal,period_ns,7.142
bulldog_b_metal,power_mw,91.7943
bulldog_b_metal,setup_slack_ns,0.208573
bulldog_b_metal,synth_cells,63867
bulldog_b_metal,timed_endpoints,65846
bulldog_b_metal,wire_length_um,3.98526e+06
bulldog_b_spare,bench_frame_cycles,512
bulldog_b_spare,bench_frame_latency,31
bulldog_b_spare,bench_readout_cycles,1035
bulldog_b_spare,cell_area_um2,1.18865e+06
bulldog_b_spare,core_area_um2,2.85162e+06
bulldog_b_spare,die_area_um2,2.93164e+06
bulldog_b_spare,excepted_endpoints,18210
bulldog_b_spare,exceptions,7
bulldog_b_spare,hold_slack_ns,0.096213
bulldog_b_spare,max_delays_ns,7
bulldog_b_spare,period_ns,7.142
bulldog_b_spare,power_mw,91.7915
bulldog_b_spare,setup_slack_ns,0.208579
bulldog_b_spare,synth_cells,63840
bulldog_b_spare,timed_endpoints,65842
bulldog_b_spare,wire_length_um,3.98361e+06
