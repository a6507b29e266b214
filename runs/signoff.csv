name,figure,value
cfe_part,bench_cycles,1880
cfe_part,bench_drain_beats_per_kcycle,1000
cfe_part,bench_dropped_flits,0
cfe_part,bench_flits_per_kcycle,500
cfe_part,bench_xtrig_latency_cycles,19
cfe_part,cell_area_um2,3145.27
cfe_part,core_area_um2,5046.25
cfe_part,die_area_um2,5084.63
cfe_part,excepted_endpoints,3112
cfe_part,exceptions,17
cfe_part,hold_slack_ns,0.009848
cfe_part,max_delays_ns,1.3
cfe_part,period_ns,1
cfe_part,power_mw,4.8609
cfe_part,setup_slack_ns,0.035937
cfe_part,synth_cells,12770
cfe_part,timed_endpoints,27818
cfe_part,wire_length_um,105156
cfe_top,bench_cycles,1880
cfe_top,bench_drain_beats_per_kcycle,1000
cfe_top,bench_dropped_flits,0
cfe_top,bench_flits_per_kcycle,500
cfe_top,bench_xtrig_latency_cycles,19
cfe_top,cell_area_um2,12509
cfe_top,core_area_um2,110226
cfe_top,die_area_um2,110722
cfe_top,excepted_endpoints,1328
cfe_top,exceptions,16
cfe_top,hold_slack_ns,0.0091
cfe_top,max_delays_ns,1.3
cfe_top,period_ns,1
cfe_top,power_mw,224.851
cfe_top,setup_slack_ns,0.050895
cfe_top,synth_cells,61547
cfe_top,timed_endpoints,83963
cfe_top,wire_length_um,1.23177e+06
cfe_top_eco,bench_cycles,1880
cfe_top_eco,bench_drain_beats_per_kcycle,1000
cfe_top_eco,bench_dropped_flits,0
cfe_top_eco,bench_flits_per_kcycle,500
cfe_top_eco,bench_xtrig_latency_cycles,19
cfe_top_eco,cell_area_um2,12509.1
cfe_top_eco,core_area_um2,110226
cfe_top_eco,die_area_um2,110722
cfe_top_eco,excepted_endpoints,1328
cfe_top_eco,exceptions,16
cfe_top_eco,hold_slack_ns,0.0091
cfe_top_eco,max_delays_ns,1.3
cfe_top_eco,period_ns,1
cfe_top_eco,power_mw,224.852
cfe_top_eco,setup_slack_ns,0.051682
cfe_top_eco,synth_cells,61393
cfe_top_eco,timed_endpoints,83963
cfe_top_eco,wire_length_um,1.23178e+06
