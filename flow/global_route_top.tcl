# Global route settings of the top

# Crossings between the corridors
# Between the corridors the top has no rows, only the columns at the die's
# edges and the gaps and channels between partitions. Nets that cross from
# one corridor to the other went down them on M3, bundled on neighbouring
# tracks: 94 um runs at 0.22 fF and 33 ohm a micron, where the estimates
# assume 0.154 fF, reached 186 ps of slew that no driver could mend, and
# repair has no row there for a repeater. M2 and M3 are blocked in that
# band, so that the crossings take M5 or M7 in the openings. The router
# sees no free track over a partition, on M7 either, so the openings carry
# every crossing.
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

# Clock legs across the band
# The clock's leg from the root in the north corridor to the south trunk
# crosses the band at the west end, where no repeater can stand (see
# flow/cts_top.tcl). On M5, in the 1.1 release run, its end read 96.6 ps at
# SS against the clock slew limit of 80 ps. M7 has about two thirds of M5's
# resistance a micron in the extraction rules (1.25 against 1.90 kohm for
# 100 um, read by OpenRCX on test wires; a non-default rule of double width
# read the same 1.90 kohm, since the rules hold one width a layer, so a
# wider wire would not be credited). After each global route, every M5
# guide of a clock net that spans the band moves to M7, widened by three
# gcells each side, and each end keeps its gcell on M5 with the vias and
# M6 up to M7, as the B0 ECO lifts signal crossings. Returns the number of
# guides moved.
proc lift_clock_legs {} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set die [$block getDieArea]
  set m5 [$tech findLayer M5]
  set m6 [$tech findLayer M6]
  set m7 [$tech findLayer M7]
  set bottom [$die yMax]
  set top [$die yMin]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set bottom [expr {min($bottom, [[$inst getBBox] yMin])}]
      set top [expr {max($top, [[$inst getBBox] yMax])}]
    }
  }
  set lifted 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    foreach guide [$net getGuides] {
      if {[[$guide getLayer] getName] ne "M5"} continue
      set box [$guide getBox]
      set x0 [$box xMin]
      set x1 [$box xMax]
      set y0 [$box yMin]
      set y1 [$box yMax]
      if {$y0 > $bottom || $y1 < $top} continue
      set gcell [expr {$x1 - $x0}]
      set wide0 [expr {max([$die xMin], $x0 - 3 * $gcell)}]
      set wide1 [expr {min([$die xMax], $x1 + 3 * $gcell)}]
      odb::dbGuide_destroy $guide
      odb::dbGuide_create $net $m7 $m7 [odb::new_Rect $wide0 $y0 $wide1 $y1] 0
      foreach {end0 end1} [list $y0 [expr {$y0 + $gcell}] [expr {$y1 - $gcell}] $y1] {
        odb::dbGuide_create $net $m5 $m5 [odb::new_Rect $x0 $end0 $x1 $end1] 0
        odb::dbGuide_create $net $m5 $m6 [odb::new_Rect $x0 $end0 $x1 $end1] 0
        odb::dbGuide_create $net $m6 $m6 [odb::new_Rect $wide0 $end0 $wide1 $end1] 0
        odb::dbGuide_create $net $m6 $m7 [odb::new_Rect $wide0 $end0 $wide1 $end1] 0
      }
      puts [format "Top: clock net %s's M5 guide from %.1f to %.1f um moved to M7" [$net getName] \
        [ord::dbu_to_microns $y0] [ord::dbu_to_microns $y1]]
      incr lifted
    }
  }
  return $lifted
}

# Guides at the partitions' side pins
# The lanes beside the gaps have M4 pins on the edge that faces the gap. A
# net routed to one of them can stack its vias up to M6 and M7 in the gcell
# that straddles the edge, where the lane's M6 supply straps reach the edge.
# The B0 ECO met six such shorts on three rec_data nets and widens these
# guides (widen_edge_guides in flow/eco_b0_procs.tcl); the A0 top met them
# in the second 1.1 run, where detailed routing ended its 64 passes with six
# M6 shorts at lane 0's east edge (rec_data[6] and rec_data[30], whose
# guides went up to M7 in the straddling gcell), though the first 1.1 run and
# release 1.0 routed clean. Every guide on M4 to M7 whose gcell straddles a
# partition's edge by less than a gcell is widened by two gcells into the
# opening, short of the next partition, so that the router can step off the
# edge before it goes up. A widened guide reaches a gcell or more past the
# edge and is not widened again. Returns the number of guides widened.
proc widen_side_pin_guides {} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set spans {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend spans [list [$box xMin] [$box xMax] [$box yMin] [$box yMax]]
    }
  }
  set spans [lsort -integer -index 0 $spans]
  set count [llength $spans]
  set columns [[$block getGCellGrid] getGridX]
  set gcell [expr {[lindex $columns 1] - [lindex $columns 0]}]
  set widened 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL"} continue
    foreach guide [$net getGuides] {
      set layer [$guide getLayer]
      if {[$layer getName] ni {M4 M5 M6 M7}} continue
      set box [$guide getBox]
      set x0 [$box xMin]
      set x1 [$box xMax]
      set y0 [$box yMin]
      set y1 [$box yMax]
      set new0 $x0
      set new1 $x1
      for {set i 0} {$i < $count} {incr i} {
        lassign [lindex $spans $i] px0 px1 py0 py1
        if {$y1 <= $py0 || $y0 >= $py1} continue
        set left [expr {$i > 0 ? [lindex $spans [expr {$i - 1}] 1] : [$die xMin]}]
        set right [expr {$i < $count - 1 ? [lindex $spans [expr {$i + 1}] 0] : [$die xMax]}]
        if {$x0 < $px1 && $x1 > $px1 && $x1 - $px1 < $gcell} {
          set new1 [expr {max($new1, min($x1 + 2 * $gcell, $right))}]
        }
        if {$x0 < $px0 && $x1 > $px0 && $px0 - $x0 < $gcell} {
          set new0 [expr {min($new0, max($x0 - 2 * $gcell, $left))}]
        }
      }
      if {$new0 == $x0 && $new1 == $x1} continue
      set via_layer [$guide getViaLayer]
      odb::dbGuide_destroy $guide
      odb::dbGuide_create $net $layer $via_layer [odb::new_Rect $new0 $y0 $new1 $y1] 0
      incr widened
    }
  }
  puts "Top: $widened guides at the partitions' side pins widened"
  return $widened
}

# Every global route of the top ends with the lift and the widening; the
# start of an incremental one draws no guides.
proc lift_after_global_route {command code result op} {
  if {$code == 0 && ![string match "*-start_incremental*" $command]} {
    lift_clock_legs
    widen_side_pin_guides
  }
}
if {[lsearch -exact [trace info execution global_route] {leave lift_after_global_route}] < 0} {
  trace add execution global_route leave lift_after_global_route
}
