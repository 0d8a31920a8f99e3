name,figure,value
colobus_chnl,bench_cycles,35501
colobus_chnl,bench_frame_cycles,1170
colobus_chnl,bench_frame_latency_cycles,1400
colobus_chnl,bench_hl_commits,11
colobus_chnl,bench_hl_held_channel_reads,40
colobus_chnl,bench_hl_held_channel_writes,19
colobus_chnl,bench_hl_held_coef_reads,48
colobus_chnl,bench_hl_held_coef_writes,21
colobus_chnl,bench_hl_held_one_cycle,48
colobus_chnl,bench_hl_held_reg_reads,28
colobus_chnl,bench_hl_held_reg_writes,18
colobus_chnl,bench_hl_held_several_cycles,126
colobus_chnl,bench_hl_hready_low_cycles,565
colobus_chnl,bench_hl_other_held_cycles,645
colobus_chnl,bench_hl_other_transfers,179
colobus_chnl,bench_hl_transfers,320
colobus_chnl,bench_outputs_per_kcycle,218.8
colobus_chnl,bench_sweep_offsets,137
colobus_chnl,cell_area_um2,16524.3
colobus_chnl,core_area_um2,80546.9
colobus_chnl,die_area_um2,80741
colobus_chnl,excepted_endpoints,914
colobus_chnl,exceptions,15
colobus_chnl,hold_slack_ns,0.011055
colobus_chnl,max_delays_ns,1
colobus_chnl,period_ns,1
colobus_chnl,power_mw,53.0054
colobus_chnl,setup_slack_ns,0.041816
colobus_chnl,synth_cells,96614
colobus_chnl,timed_endpoints,73778
colobus_chnl,wire_length_um,919383
colobus_chnl_rev_b,bench_cycles,35501
colobus_chnl_rev_b,bench_frame_cycles,1170
colobus_chnl_rev_b,bench_frame_latency_cycles,1400
colobus_chnl_rev_b,bench_hl_commits,11
colobus_chnl_rev_b,bench_hl_held_channel_reads,40
colobus_chnl_rev_b,bench_hl_held_channel_writes,19
colobus_chnl_rev_b,bench_hl_held_coef_reads,48
colobus_chnl_rev_b,bench_hl_held_coef_writes,21
colobus_chnl_rev_b,bench_hl_held_one_cycle,48
colobus_chnl_rev_b,bench_hl_held_reg_reads,28
colobus_chnl_rev_b,bench_hl_held_reg_writes,18
colobus_chnl_rev_b,bench_hl_held_several_cycles,126
colobus_chnl_rev_b,bench_hl_hready_low_cycles,565
colobus_chnl_rev_b,bench_hl_other_held_cycles,645
colobus_chnl_rev_b,bench_hl_other_transfers,179
colobus_chnl_rev_b,bench_hl_transfers,320
colobus_chnl_rev_b,bench_outputs_per_kcycle,218.8
colobus_chnl_rev_b,bench_sweep_offsets,137
colobus_chnl_rev_b,cell_area_um2,16524.3
colobus_chnl_rev_b,core_area_um2,80546.9
colobus_chnl_rev_b,die_area_um2,80741
colobus_chnl_rev_b,excepted_endpoints,914
colobus_chnl_rev_b,exceptions,15
colobus_chnl_rev_b,hold_slack_ns,0.011023
colobus_chnl_rev_b,max_delays_ns,1
colobus_chnl_rev_b,period_ns,1
colobus_chnl_rev_b,power_mw,53.007
colobus_chnl_rev_b,setup_slack_ns,0.040807
colobus_chnl_rev_b,synth_cells,96548
colobus_chnl_rev_b,timed_endpoints,73782
colobus_chnl_rev_b,wire_length_um,920175
