# Pins, placed on their edges after the grid
source flow/pnr_common.tcl
read_db $build/2_2_pdn.odb

# North and south pins are on M5, so the ends of the M5 straps are kept
# free of them, with one track of clearance.
set block [ord::get_db_block]
set strap_spans {}
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M5"} {
        dict set strap_spans [list [$box xMin] [$box xMax]] 1
      }
    }
  }
}
set strap_exclusions {}
foreach span [dict keys $strap_spans] {
  set x0 [expr {[ord::dbu_to_microns [lindex $span 0]] - 0.048}]
  set x1 [expr {[ord::dbu_to_microns [lindex $span 1]] + 0.048}]
  lappend strap_exclusions -exclude top:$x0-$x1 -exclude bottom:$x0-$x1
}

source flow/floorplan_$level.tcl
place_level_pins

save_stage $build/2_floorplan.odb
