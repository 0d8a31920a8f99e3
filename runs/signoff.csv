name,figure,value
colobus_chnl,bench_cycles,35501
colobus_chnl,bench_frame_cycles,1170
colobus_chnl,bench_frame_latency_cycles,1400
colobus_chnl,bench_outputs_per_kcycle,218.8
colobus_chnl,bench_sweep_offsets,137
colobus_chnl,cell_area_um2,17232.9
colobus_chnl,core_area_um2,80546.9
colobus_chnl,die_area_um2,80741
colobus_chnl,excepted_endpoints,912
colobus_chnl,exceptions,15
colobus_chnl,hold_slack_ns,0.003558
colobus_chnl,max_delays_ns,1
colobus_chnl,period_ns,1
colobus_chnl,power_mw,88.7604
colobus_chnl,setup_slack_ns,0.037761
colobus_chnl,synth_cells,96564
colobus_chnl,timed_endpoints,73748
colobus_chnl,wire_length_um,915217
