name,figure,value
ttu-base,bench_drain_beats_per_kcycle,1000
ttu-base,bench_loss_rate_ppm,405605
ttu-base,bench_merge_tokens_per_kcycle,2000
ttu-base,cell_area_um2,7389.61
ttu-base,core_area_um2,16462
ttu-base,die_area_um2,17847.7
ttu-base,excepted_endpoints,1420
ttu-base,exceptions,24
ttu-base,hold_slack_ns,0.008693
ttu-base,max_delays_ns,0.909
ttu-base,period_ns,0.943
ttu-base,power_mw,43.425
ttu-base,setup_slack_ns,0.060684
ttu-base,synth_cells,32300
ttu-base,timed_endpoints,52957
ttu-base,wire_length_um,363655
ttu-compact,bench_drain_beats_per_kcycle,1000
ttu-compact,bench_loss_rate_ppm,405605
ttu-compact,bench_merge_tokens_per_kcycle,2000
ttu-compact,cell_area_um2,7376.68
ttu-compact,core_area_um2,14648.1
ttu-compact,die_area_um2,15956.8
ttu-compact,excepted_endpoints,1428
ttu-compact,exceptions,24
ttu-compact,hold_slack_ns,0.009023
ttu-compact,max_delays_ns,0.909
ttu-compact,period_ns,0.943
ttu-compact,power_mw,43.3075
ttu-compact,setup_slack_ns,0.043694
ttu-compact,synth_cells,32590
ttu-compact,timed_endpoints,53043
ttu-compact,wire_length_um,352154
ttu-eco,bench_drain_beats_per_kcycle,1000
ttu-eco,bench_loss_rate_ppm,405605
ttu-eco,bench_merge_tokens_per_kcycle,2000
ttu-eco,cell_area_um2,7389.61
ttu-eco,core_area_um2,16462
ttu-eco,die_area_um2,17847.7
ttu-eco,excepted_endpoints,1426
ttu-eco,exceptions,24
ttu-eco,hold_slack_ns,0.008692
ttu-eco,max_delays_ns,0.909
ttu-eco,period_ns,0.943
ttu-eco,power_mw,43.4148
ttu-eco,setup_slack_ns,0.060333
ttu-eco,synth_cells,32590
ttu-eco,timed_endpoints,52960
ttu-eco,vias_added,1511
ttu-eco,wire_added_um,3536.45
ttu-eco,wire_length_um,367191
ttu-fast,bench_drain_beats_per_kcycle,1000
ttu-fast,bench_loss_rate_ppm,409127
ttu-fast,bench_merge_tokens_per_kcycle,2000
ttu-fast,cell_area_um2,7445.07
ttu-fast,core_area_um2,16462
ttu-fast,die_area_um2,17847.7
ttu-fast,excepted_endpoints,1428
ttu-fast,exceptions,24
ttu-fast,hold_slack_ns,0.007459
ttu-fast,max_delays_ns,0.802
ttu-fast,period_ns,0.832
ttu-fast,power_mw,48.8585
ttu-fast,setup_slack_ns,0.015097
ttu-fast,synth_cells,32556
ttu-fast,timed_endpoints,53043
ttu-fast,wire_length_um,362256
