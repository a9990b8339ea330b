name,figure,value
ttu,bench_drain_beats_per_kcycle,1000
ttu,bench_loss_rate_ppm,405605
ttu,bench_merge_tokens_per_kcycle,2000
ttu,cell_area_um2,7357.07
ttu,core_area_um2,16462
ttu,die_area_um2,17847.7
ttu,excepted_endpoints,1420
ttu,exceptions,24
ttu,hold_slack_ns,0.006598
ttu,max_delays_ns,0.909
ttu,period_ns,0.943
ttu,power_mw,43.4739
ttu,setup_slack_ns,0.065339
ttu,synth_cells,32300
ttu,timed_endpoints,52957
ttu,wire_length_um,382742
