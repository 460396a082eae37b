name,figure,value
naos_vd,bench_decisions_per_kcycle,3000
naos_vd,bench_latency_cycles,495
naos_vd,cell_area_um2,723.78
naos_vd,core_area_um2,62775.6
naos_vd,die_area_um2,63078.9
naos_vd,excepted_endpoints,44
naos_vd,exceptions,3
naos_vd,hold_slack_ns,0.012555
naos_vd,period_ns,1.111
naos_vd,power_mw,168.54
naos_vd,setup_slack_ns,0.023838
naos_vd,synth_cells,1886
naos_vd,timed_endpoints,5163
naos_vd,wire_length_um,172939
naos_vd_b0,b0_cells_added_or_resized_pct,3.8981
naos_vd_b0,b0_cells_added_pct,1.31646
naos_vd_b0,b0_cells_moved_pct,0.239357
naos_vd_b0,b0_cells_resized_pct,2.58164
naos_vd_b0,bench_decisions_per_kcycle,3000
naos_vd_b0,bench_latency_cycles,495
naos_vd_b0,cell_area_um2,735.094
naos_vd_b0,core_area_um2,62775.6
naos_vd_b0,die_area_um2,63078.9
naos_vd_b0,excepted_endpoints,44
naos_vd_b0,exceptions,3
naos_vd_b0,hold_slack_ns,0.008807
naos_vd_b0,period_ns,1.111
naos_vd_b0,power_mw,169.408
naos_vd_b0,setup_slack_ns,0.059564
naos_vd_b0,synth_cells,1886
naos_vd_b0,timed_endpoints,5163
naos_vd_b0,wire_length_um,172782
vd_lane,bench_decisions_per_kcycle,3000
vd_lane,bench_latency_cycles,495
vd_lane,cell_area_um2,3114.03
vd_lane,core_area_um2,9607.96
vd_lane,die_area_um2,9665.49
vd_lane,excepted_endpoints,0
vd_lane,exceptions,1
vd_lane,hold_slack_ns,0.006357
vd_lane,period_ns,1.111
vd_lane,power_mw,28.5238
vd_lane,setup_slack_ns,0.008365
vd_lane,synth_cells,20019
vd_lane,timed_endpoints,11840
vd_lane,wire_length_um,121602
vd_lane_b0,b0_cells_added_or_resized_pct,2.03407
vd_lane_b0,b0_cells_added_pct,1.80908
vd_lane_b0,b0_cells_moved_pct,0.0734653
vd_lane_b0,b0_cells_resized_pct,0.224987
vd_lane_b0,bench_decisions_per_kcycle,3000
vd_lane_b0,bench_latency_cycles,495
vd_lane_b0,cell_area_um2,3157.05
vd_lane_b0,core_area_um2,9607.96
vd_lane_b0,die_area_um2,9665.49
vd_lane_b0,excepted_endpoints,0
vd_lane_b0,exceptions,1
vd_lane_b0,hold_slack_ns,0.003541
vd_lane_b0,period_ns,1.111
vd_lane_b0,power_mw,28.6922
vd_lane_b0,setup_slack_ns,0.009864
vd_lane_b0,synth_cells,20019
vd_lane_b0,timed_endpoints,11840
vd_lane_b0,wire_length_um,121693
vd_staging,bench_decisions_per_kcycle,3000
vd_staging,bench_latency_cycles,495
vd_staging,cell_area_um2,3065.26
vd_staging,core_area_um2,10430.9
vd_staging,die_area_um2,10493.4
vd_staging,excepted_endpoints,0
vd_staging,exceptions,1
vd_staging,hold_slack_ns,0.006914
vd_staging,period_ns,1.111
vd_staging,power_mw,48.6421
vd_staging,setup_slack_ns,0.005157
vd_staging,synth_cells,20281
vd_staging,timed_endpoints,17340
vd_staging,wire_length_um,145710
vd_staging_b0,b0_cells_added_or_resized_pct,2.15855
vd_staging_b0,b0_cells_added_pct,1.7328
vd_staging_b0,b0_cells_moved_pct,0.166042
vd_staging_b0,b0_cells_resized_pct,0.425749
vd_staging_b0,bench_decisions_per_kcycle,3000
vd_staging_b0,bench_latency_cycles,495
vd_staging_b0,cell_area_um2,3104.85
vd_staging_b0,core_area_um2,10430.9
vd_staging_b0,die_area_um2,10493.4
vd_staging_b0,excepted_endpoints,0
vd_staging_b0,exceptions,1
vd_staging_b0,hold_slack_ns,0.003381
vd_staging_b0,period_ns,1.111
vd_staging_b0,power_mw,48.7982
vd_staging_b0,setup_slack_ns,0.004505
vd_staging_b0,synth_cells,20281
vd_staging_b0,timed_endpoints,17340
vd_staging_b0,wire_length_um,145864
