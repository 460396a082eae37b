# Global route on M1 to M6, repair against the routed estimates
source flow/corners.tcl
set ::clock_tree_built 1
open_corners $build/4_cts.odb
bar_hold_cells

# Layers and the platform's adjustments
# The partition keeps M7 and above for the top.
set ::env(MIN_ROUTING_LAYER) M1
set ::env(MAX_ROUTING_LAYER) $top_layer($level)
set ::env(MIN_CLK_ROUTING_LAYER) M4
source $platform_dir/fastroute.tcl

pin_access
global_route -congestion_iterations 50 -congestion_report_file $build/congestion.rpt -verbose
estimate_parasitics -global_routing
report_stage 5_0_grt

# Repair: slew and load, then setup at SS and hold at FF as after the tree
repair_design
repair_timing -setup -setup_margin 5 -repair_tns 100
free_hold_cells
repair_timing -hold -hold_margin 6
bar_hold_cells

# The repaired cells are legalized and their nets routed again, with the
# delay cells for hold endpoints that the repair left.
global_route -start_incremental
estimate_parasitics -global_routing
mend_hold 6 grt
global_route -end_incremental -congestion_report_file $build/congestion_repair.rpt
check_placement -verbose

estimate_parasitics -global_routing
report_stage 5_1_grt
save_stage $build/5_1_grt.odb
