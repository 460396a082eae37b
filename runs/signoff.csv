name,figure,value
naos_vd,bench_decisions_per_kcycle,3000
naos_vd,bench_latency_cycles,495
naos_vd,cell_area_um2,762.33
naos_vd,core_area_um2,66155.9
naos_vd,die_area_um2,66475.5
naos_vd,excepted_endpoints,44
naos_vd,exceptions,3
naos_vd,hold_slack_ns,0.003044
naos_vd,period_ns,1.111
naos_vd,power_mw,203.404
naos_vd,setup_slack_ns,0.00853
naos_vd,synth_cells,1771
naos_vd,timed_endpoints,5073
naos_vd,wire_length_um,190262
vd_lane,bench_decisions_per_kcycle,3000
vd_lane,bench_latency_cycles,495
vd_lane,cell_area_um2,3139.45
vd_lane,core_area_um2,9607.96
vd_lane,die_area_um2,9665.49
vd_lane,excepted_endpoints,0
vd_lane,exceptions,1
vd_lane,hold_slack_ns,0.006927
vd_lane,period_ns,1.111
vd_lane,power_mw,31.6356
vd_lane,setup_slack_ns,0.012303
vd_lane,synth_cells,20027
vd_lane,timed_endpoints,11786
vd_lane,wire_length_um,122055
vd_staging,bench_decisions_per_kcycle,3000
vd_staging,bench_latency_cycles,495
vd_staging,cell_area_um2,3061.97
vd_staging,core_area_um2,10430.9
vd_staging,die_area_um2,10493.4
vd_staging,excepted_endpoints,0
vd_staging,exceptions,1
vd_staging,hold_slack_ns,0.001944
vd_staging,period_ns,1.111
vd_staging,power_mw,71.3235
vd_staging,setup_slack_ns,0.005038
vd_staging,synth_cells,20356
vd_staging,timed_endpoints,17292
vd_staging,wire_length_um,143510
