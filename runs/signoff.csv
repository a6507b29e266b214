name,figure,value
cfe_part,bench_cycles,1880
cfe_part,bench_drain_beats_per_kcycle,1000
cfe_part,bench_dropped_flits,0
cfe_part,bench_flits_per_kcycle,500
cfe_part,bench_xtrig_latency_cycles,19
cfe_part,cell_area_um2,3686.96
cfe_part,core_area_um2,5046.25
cfe_part,die_area_um2,5084.63
cfe_part,excepted_endpoints,5240
cfe_part,exceptions,17
cfe_part,hold_slack_ns,0.00883
cfe_part,max_delays_ns,1.3
cfe_part,period_ns,1
cfe_part,power_mw,5.04306
cfe_part,setup_slack_ns,0.041174
cfe_part,synth_cells,14970
cfe_part,timed_endpoints,33186
cfe_part,wire_length_um,119808
cfe_top,bench_cycles,1880
cfe_top,bench_drain_beats_per_kcycle,1000
cfe_top,bench_dropped_flits,0
cfe_top,bench_flits_per_kcycle,500
cfe_top,bench_xtrig_latency_cycles,19
cfe_top,cell_area_um2,12242.3
cfe_top,core_area_um2,110226
cfe_top,die_area_um2,110722
cfe_top,excepted_endpoints,1328
cfe_top,exceptions,16
cfe_top,hold_slack_ns,0.015602
cfe_top,max_delays_ns,1.3
cfe_top,period_ns,1
cfe_top,power_mw,225.731
cfe_top,setup_slack_ns,0.015709
cfe_top,synth_cells,60925
cfe_top,timed_endpoints,83883
cfe_top,wire_length_um,1.2317e+06
