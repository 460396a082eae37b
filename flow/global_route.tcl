# Global route on M2 to M6 (M7 at the top), repair against the routed
# estimates
source flow/corners.tcl
set ::clock_tree_built 1
open_corners $build/4_cts.odb
bar_hold_cells

# Layers and the platform's adjustments
# The partition keeps M7 and above for the top.
# Signals start at M2, as the platform's own flow has it. Its M1 has no
# capacitance in setRC.tcl, so the estimates saw no load on M1 runs: the
# top's corridor crossings went 92 um down the gaps on M1 and came out at
# 189 ps of slew where the repair had seen none.
set ::env(MIN_ROUTING_LAYER) M2
set ::env(MAX_ROUTING_LAYER) $top_layer($level)
set ::env(MIN_CLK_ROUTING_LAYER) M4
source $platform_dir/fastroute.tcl

# Slew margin of the repair
# On staging's first routed database, scan and data nets that the global
# route put at 112 to 118 ps came out at 170 to 178 ps once routed, so the
# partitions repair to 112 ps. The top sets its own.
set slew_margin 30
if {$level eq "naos_vd"} {
  source flow/global_route_top.tcl
}

pin_access
global_route -congestion_iterations 50 -congestion_report_file $build/congestion.rpt -verbose
estimate_parasitics -global_routing
read_constraints_after_tree
report_stage 5_0_grt

# Repair: slew and load, then setup at SS and hold at FF as after the tree
# The margins cover what the extracted routing adds: in the first routed
# sign-off, 5 ps of setup margin left a -4.6 ps path, slew at the limit came
# out at 177 ps, and 6 ps of hold margin left +2 to +3 ps, under the 4 to 6 ps
# that flat timing takes from a block's hold.
repair_design -slew_margin $slew_margin -cap_margin 10 {*}$repair_args($level)
repair_timing -setup -setup_margin 15 -repair_tns 100
free_hold_cells
repair_timing -hold -hold_margin 12
bar_hold_cells

# Setup repair can take buffers out of long nets again
repair_design -slew_margin $slew_margin -cap_margin 10 {*}$repair_args($level)

# The top's slew repair strings small buffers along its corridor nets, and
# setup is repaired once more after it.
if {$level eq "naos_vd"} {
  repair_timing -setup -setup_margin 15 -repair_tns 100
}

# The repaired cells are legalized and their nets routed again, with the
# delay cells for hold endpoints that the repair left.
global_route -start_incremental
estimate_parasitics -global_routing
mend_hold 12 grt
global_route -end_incremental -congestion_report_file $build/congestion_repair.rpt
check_placement -verbose

# Nets that the reroute took long, once more on the new routes
global_route -start_incremental
estimate_parasitics -global_routing
mend_reroute 120.0 grt
global_route -end_incremental -congestion_report_file $build/congestion_reroute.rpt
check_placement -verbose

estimate_parasitics -global_routing
report_stage 5_1_grt
save_stage $build/5_1_grt.odb
