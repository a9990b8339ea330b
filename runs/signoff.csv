name,figure,value
ttu,bench_drain_beats_per_kcycle,1000
ttu,bench_loss_rate_ppm,410340
ttu,bench_merge_tokens_per_kcycle,2000
ttu,cell_area_um2,7410.43
ttu,core_area_um2,16462
ttu,die_area_um2,17847.7
ttu,excepted_endpoints,1426
ttu,exceptions,26
ttu,hold_slack_ns,0.005693
ttu,max_delays_ns,0.909
ttu,period_ns,0.943
ttu,power_mw,86.0685
ttu,setup_slack_ns,0.064549
ttu,synth_cells,32117
ttu,timed_endpoints,52920
ttu,wire_length_um,297732
