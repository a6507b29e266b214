name,figure,value
cfe_part,bench_cycles,1880
cfe_part,bench_drain_beats_per_kcycle,1000
cfe_part,bench_dropped_flits,0
cfe_part,bench_flits_per_kcycle,500
cfe_part,bench_xtrig_latency_cycles,19
cfe_part,cell_area_um2,3194.62
cfe_part,core_area_um2,5046.25
cfe_part,die_area_um2,5084.63
cfe_part,excepted_endpoints,3124
cfe_part,exceptions,17
cfe_part,hold_slack_ns,0.008542
cfe_part,max_delays_ns,1.3
cfe_part,period_ns,1
cfe_part,power_mw,4.91389
cfe_part,setup_slack_ns,0.041994
cfe_part,synth_cells,12787
cfe_part,timed_endpoints,27918
cfe_part,wire_length_um,103023
cfe_top,bench_cycles,1880
cfe_top,bench_drain_beats_per_kcycle,1000
cfe_top,bench_dropped_flits,0
cfe_top,bench_flits_per_kcycle,500
cfe_top,bench_xtrig_latency_cycles,19
cfe_top,cell_area_um2,12304.1
cfe_top,core_area_um2,110226
cfe_top,die_area_um2,110722
cfe_top,excepted_endpoints,1328
cfe_top,exceptions,16
cfe_top,hold_slack_ns,0.012282
cfe_top,max_delays_ns,1.3
cfe_top,period_ns,1
cfe_top,power_mw,225.322
cfe_top,setup_slack_ns,0.046601
cfe_top,synth_cells,61283
cfe_top,timed_endpoints,83723
cfe_top,wire_length_um,1.20236e+06
