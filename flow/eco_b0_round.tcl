# A routed round of the B0 timing ECO: slew on the routed wires, the
# touched nets routed again, then Vt swaps on the final wires

# Slew on the routed wires
# The routed level is extracted, and the cells that drive a pin past 97 ps
# on those wires are sized up (size_up_slew_drivers). The resizer
# cannot work here: it estimates the nets it changes from global routes that
# no longer match the routed pins (RSZ-0074 in the lane). The nets of the
# cells that this round resizes or moves, and the signal nets of the cells
# beside them, are routed again.

set suffix [expr {$round > 1 ? "_$round" : ""}]
set routed [placement_of_cells]
global_route -start_incremental
foreach object $clock_tree {
  $object setDoNotTouch 1
}
size_up_slew_drivers 97.0
if {$level eq "naos_vd"} {
  puts "B0 repeaters at the foot of crossings: [llength [foot_repeaters 97.0]]"
}
legalize_changes $routed
foreach object $clock_tree {
  $object setDoNotTouch 0
}
report_step slew_routed$suffix
check_changes

set reach_x [ord::microns_to_dbu 1.5]
set reach_y [ord::microns_to_dbu 0.3]
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in $physical_only} continue
  if {[dict exists $routed $name] && [dict get $routed $name] eq [list [$master getName] [$inst getLocation] [$inst getOrient]]} continue
  set box [$inst getBBox]
  set x0 [expr {[$box xMin] - $reach_x}]
  set x1 [expr {[$box xMax] + $reach_x}]
  set y0 [expr {[$box yMin] - $reach_y}]
  set y1 [expr {[$box yMax] + $reach_y}]
  foreach other [$block getInsts] {
    set other_box [$other getBBox]
    if {[$other_box xMax] < $x0 || [$other_box xMin] > $x1 || [$other_box yMax] < $y0 || [$other_box yMin] > $y1} continue
    foreach iterm [$other getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
      dict set touched [$net getName] $net
    }
  }
}
global_route -end_incremental -congestion_report_file $out/congestion_routed$suffix.rpt
if {$level eq "naos_vd"} {
  # Nets that the global router routed again can cross on M5 again
  set lifted [lift_crossings]
  puts "B0 crossings lifted to M7 after the routed slew repair: [dict size $lifted]"
  puts "B0 guides widened off the partitions' edges: [widen_edge_guides]"
  dict for {name net} $lifted {
    dict set touched $name $net
  }
}
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "B0 nets routed again after the routed slew repair: [dict size $touched]"
if {[dict size $touched]} {
  route_clean
}

# The routed database goes out before the extraction below, which drops
# the router's patches (the grid run's clean clone lost them here, and
# sign-off then found 11,000 minimum-area and corner-spacing markers in
# staging). flow/eco_b0_finish.tcl applies the swaps to it.
save_stage $out/rerouted.odb

# Timing on the final wires: Vt swaps in place
# The routed level is extracted again. Drivers of pins still over 97 ps get
# faster flavours (the second routing took 9 lane pins from under 97 ps to
# up to 100.9 ps), and the endpoints still short of setup at SS or of hold
# at FF get Vt swaps on their paths; all of these leave
# every wire and the extraction as they are (vt_swap_endpoints). The
# margins stand for the gap to sign-off's timing of the same layout, read
# at the routed step of the grid run: setup 1.8 ps better here than at
# sign-off in the lane and 0.6 ps in staging, hold 0.4 ps in staging.
# A swap to a faster flavour, for slew or setup, stays only if it leaves
# every pin of the cell at least the hold floor at FF (or no worse than
# before). In a partition the floor is the hold margin. The top reads a path
# into a partition by the partition's view, which flat timing of the
# hierarchy can read several ps worse: on the top's B0 of 58bfe27, the path
# from the top register cfg_alpha[0] to staging's u_write.beat_alpha[0]
# read +2.2 ps here and -1.8 ps flat, and the sign-off tool's notes on
# closing ('signoff help closing', asap7 at 20,000 cells and more) give 4 to
# 6 ps for hold inside a block. The top's floor is the hold margin and 6 ps.
read_extraction rerouted rerouted$suffix
set swap_setup_margin 3.0
set swap_hold_margin 2.0
set swap_hold_floor [expr {$level eq "naos_vd" ? $swap_hold_margin + 6.0 : $swap_hold_margin}]
foreach object $clock_tree {
  $object setDoNotTouch 1
}
set slew_swaps [vt_swap_slew_drivers 97.0 $swap_hold_floor]
report_step slew_swapped$suffix
set setup_swaps [vt_swap_endpoints max $swap_setup_margin $swap_hold_floor 97.0]
report_step setup_swapped$suffix
set hold_swaps [vt_swap_endpoints min $swap_hold_margin $swap_setup_margin 97.0]
report_step hold_swapped$suffix
foreach object $clock_tree {
  $object setDoNotTouch 0
}
puts "B0 Vt swaps on the final wires: [llength $slew_swaps] for slew, [llength $setup_swaps] for setup,\
  [llength $hold_swaps] for hold"
check_changes

# The swaps for flow/eco_b0_finish.tcl, one instance and its new master a
# line
set swap_file [open $out/swaps.txt w]
foreach inst [lsort -unique [concat $slew_swaps $setup_swaps $hold_swaps]] {
  puts $swap_file [list [$inst getName] [[$inst getMaster] getName]]
}
close $swap_file


# What a further round reads: the A0 cells, and the crossings lifted so far
set file [open $out/a0_cells.txt w]
dict for {name placed} $start {
  puts $file [list $name {*}$placed]
}
close $file
set file [open $out/crossings.txt w]
dict for {name column} $crossing_columns {
  puts $file [list $name {*}$column]
}
close $file
