name,figure,value
naos_vd,bench_decisions_per_kcycle,3000
naos_vd,bench_latency_cycles,495
naos_vd,cell_area_um2,764.473
naos_vd,core_area_um2,66155.9
naos_vd,die_area_um2,66475.5
naos_vd,excepted_endpoints,44
naos_vd,exceptions,3
naos_vd,hold_slack_ns,0.006717
naos_vd,period_ns,1.111
naos_vd,power_mw,203.47
naos_vd,setup_slack_ns,0.016847
naos_vd,synth_cells,1771
naos_vd,timed_endpoints,5073
naos_vd,wire_length_um,190777
naos_vd_b0,b0_cells_added_or_resized_pct,3.55521
naos_vd_b0,b0_cells_added_pct,1.25294
naos_vd_b0,b0_cells_moved_pct,0.344558
naos_vd_b0,b0_cells_resized_pct,2.30227
naos_vd_b0,bench_decisions_per_kcycle,3000
naos_vd_b0,bench_latency_cycles,495
naos_vd_b0,cell_area_um2,778.251
naos_vd_b0,core_area_um2,66155.9
naos_vd_b0,die_area_um2,66475.5
naos_vd_b0,excepted_endpoints,44
naos_vd_b0,exceptions,3
naos_vd_b0,hold_slack_ns,0.001748
naos_vd_b0,period_ns,1.111
naos_vd_b0,power_mw,204.275
naos_vd_b0,setup_slack_ns,0.01117
naos_vd_b0,synth_cells,1771
naos_vd_b0,timed_endpoints,5073
naos_vd_b0,wire_length_um,190805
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
vd_lane_b0,b0_cells_added_or_resized_pct,2.09136
vd_lane_b0,b0_cells_added_pct,1.72904
vd_lane_b0,b0_cells_moved_pct,0.08714
vd_lane_b0,b0_cells_resized_pct,0.362319
vd_lane_b0,bench_decisions_per_kcycle,3000
vd_lane_b0,bench_latency_cycles,495
vd_lane_b0,cell_area_um2,3181.85
vd_lane_b0,core_area_um2,9607.96
vd_lane_b0,die_area_um2,9665.49
vd_lane_b0,excepted_endpoints,0
vd_lane_b0,exceptions,1
vd_lane_b0,hold_slack_ns,0.001923
vd_lane_b0,period_ns,1.111
vd_lane_b0,power_mw,31.7925
vd_lane_b0,setup_slack_ns,0.014704
vd_lane_b0,synth_cells,20027
vd_lane_b0,timed_endpoints,11786
vd_lane_b0,wire_length_um,122195
vd_staging,bench_decisions_per_kcycle,3000
vd_staging,bench_latency_cycles,495
vd_staging,cell_area_um2,3062.24
vd_staging,core_area_um2,10430.9
vd_staging,die_area_um2,10493.4
vd_staging,excepted_endpoints,0
vd_staging,exceptions,1
vd_staging,hold_slack_ns,0.000931
vd_staging,period_ns,1.111
vd_staging,power_mw,71.3354
vd_staging,setup_slack_ns,0.004485
vd_staging,synth_cells,20356
vd_staging,timed_endpoints,17292
vd_staging,wire_length_um,143519
vd_staging_b0,b0_cells_added_or_resized_pct,2.49211
vd_staging_b0,b0_cells_added_pct,2.00563
vd_staging_b0,b0_cells_moved_pct,0.204831
vd_staging_b0,b0_cells_resized_pct,0.486473
vd_staging_b0,bench_decisions_per_kcycle,3000
vd_staging_b0,bench_latency_cycles,495
vd_staging_b0,cell_area_um2,3106.4
vd_staging_b0,core_area_um2,10430.9
vd_staging_b0,die_area_um2,10493.4
vd_staging_b0,excepted_endpoints,0
vd_staging_b0,exceptions,1
vd_staging_b0,hold_slack_ns,0.001145
vd_staging_b0,period_ns,1.111
vd_staging_b0,power_mw,71.4752
vd_staging_b0,setup_slack_ns,0.004087
vd_staging_b0,synth_cells,20356
vd_staging_b0,timed_endpoints,17292
vd_staging_b0,wire_length_um,144295
