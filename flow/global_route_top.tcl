# Global route settings of the top

# Crossings between the corridors
# Between the corridors the top has no rows, only the columns at the die's
# edges and the gaps and channels between partitions. Nets that cross from
# one corridor to the other went down them on M3, bundled on neighbouring
# tracks: 94 um runs at 0.22 fF and 33 ohm a micron, where the estimates
# assume 0.154 fF, reached 186 ps of slew that no driver could mend, and
# repair has no row there for a repeater. M2 and M3 are blocked in that
# band, so that the crossings take M5 in the gaps or M7 over the partitions.
set block [ord::get_db_block]
set spans {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend spans [list [$box xMin] [$box xMax] [$box yMin] [$box yMax]]
  }
}
set spans [lsort -integer -index 0 $spans]
set band_bottom [tcl::mathfunc::min {*}[lmap span $spans {lindex $span 2}]]
set band_top [tcl::mathfunc::max {*}[lmap span $spans {lindex $span 3}]]
set core [$block getCoreArea]
set x [$core xMin]
set openings {}
foreach span $spans {
  lassign $span x0 x1
  if {$x0 > $x} {
    lappend openings [list $x $x0]
  }
  set x [expr {max($x, $x1)}]
}
if {[$core xMax] > $x} {
  lappend openings [list $x [$core xMax]]
}

# Later stages open a database that has them already.
if {![llength [$block getObstructions]]} {
  foreach opening $openings {
    lassign $opening x0 x1
    foreach layer {M2 M3} {
      odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] $x0 $band_bottom $x1 $band_top
    }
  }
  puts "Top: M2 and M3 blocked in [llength $openings] openings between the corridors"
}

# Repair slew margin
set slew_margin 40
