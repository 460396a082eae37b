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

# Gaps and channels between the top's partitions
# The router took the clock drops to the south corridor down a 2 um gap on
# M3 (215 ps of slew at SS), though M7 over the partitions was free. M2 and
# M3 are closed along the gaps, so that long vertical wires there go to M5
# or over the partitions on M7.
if {$level eq "naos_vd"} {
  set spans {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend spans [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box xMax]] \
        [ord::dbu_to_microns [$box yMin]] [ord::dbu_to_microns [$box yMax]]]
    }
  }
  set spans [lsort -real -index 0 $spans]
  foreach left [lrange $spans 0 end-1] right [lrange $spans 1 end] {
    lassign $left -> x0 y0 y1
    set x1 [lindex $right 0]
    if {$x1 - $x0 > 10.0} continue
    foreach layer {M2 M3} {
      set_global_routing_region_adjustment [list $x0 $y0 $x1 $y1] -layer $layer -adjustment 1.0
    }
  }
}

pin_access
global_route -congestion_iterations 50 -congestion_report_file $build/congestion.rpt -verbose
estimate_parasitics -global_routing
report_stage 5_0_grt

# Repair: slew and load, then setup at SS and hold at FF as after the tree
# The margins cover what the extracted routing adds: in the first routed
# sign-off, 5 ps of setup margin left a -4.6 ps path, slew at the limit came
# out at 177 ps, and 6 ps of hold margin left +2 to +3 ps, under the 4 to 6 ps
# that flat timing takes from a block's hold.
repair_design -slew_margin 15 -cap_margin 10 {*}$repair_args($level)
repair_timing -setup -setup_margin 15 -repair_tns 100
free_hold_cells
repair_timing -hold -hold_margin 12
bar_hold_cells

# Setup repair can take buffers out of long nets again
repair_design -slew_margin 15 -cap_margin 10 {*}$repair_args($level)

# The repaired cells are legalized and their nets routed again, with the
# delay cells for hold endpoints that the repair left.
global_route -start_incremental
estimate_parasitics -global_routing
mend_hold 12 grt
global_route -end_incremental -congestion_report_file $build/congestion_repair.rpt
check_placement -verbose

estimate_parasitics -global_routing
report_stage 5_1_grt
save_stage $build/5_1_grt.odb
