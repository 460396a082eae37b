# Global route settings of the top

# Gaps and channels between the top's partitions
# The router took the clock drops to the south corridor down a 2 um gap on
# M3 (215 ps of slew at SS), though M7 over the partitions was free. M2 and
# M3 are closed along the gaps, so that long vertical wires there go to M5
# or over the partitions on M7.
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

# Repair slew margin
set slew_margin 40
