name,figure,value
cfe_part,bench_cycles,1880
cfe_part,bench_drain_beats_per_kcycle,1000
cfe_part,bench_dropped_flits,0
cfe_part,bench_flits_per_kcycle,500
cfe_part,bench_xtrig_latency_cycles,19
cfe_part,cell_area_um2,3204.42
cfe_part,core_area_um2,5046.25
cfe_part,die_area_um2,5084.63
cfe_part,excepted_endpoints,5220
cfe_part,exceptions,17
cfe_part,hold_slack_ns,0.008611
cfe_part,max_delays_ns,1.3
cfe_part,period_ns,1
cfe_part,power_mw,5.09169
cfe_part,setup_slack_ns,0.02683
cfe_part,synth_cells,13289
cfe_part,timed_endpoints,27588
cfe_part,wire_length_um,108424
cfe_top,bench_cycles,1880
cfe_top,bench_drain_beats_per_kcycle,1000
cfe_top,bench_dropped_flits,0
cfe_top,bench_flits_per_kcycle,500
cfe_top,bench_xtrig_latency_cycles,19
cfe_top,cell_area_um2,12493.4
cfe_top,core_area_um2,110226
cfe_top,die_area_um2,110722
cfe_top,excepted_endpoints,1328
cfe_top,exceptions,16
cfe_top,hold_slack_ns,0.014458
cfe_top,max_delays_ns,1.3
cfe_top,period_ns,1
cfe_top,power_mw,226.791
cfe_top,setup_slack_ns,0.052134
cfe_top,synth_cells,61062
cfe_top,timed_endpoints,83883
cfe_top,wire_length_um,1.26773e+06
