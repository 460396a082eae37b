# Placement repair, detailed placement and the placed reports
source flow/pnr_common.tcl
open_stage $build/3_1_gplace.odb SS
# The hold cells (HB1 to HB4) are left to hold repair: as buffers they are
# slow.
set_dont_use [concat $dont_use_flow HB*_ASAP7*]

estimate_parasitics -placement
repair_design {*}$repair_args($level)

# The global placer kept the strips in front of the SRAM pins at their
# partial density. The legalizer takes any blockage as hard, so the strips
# become soft before it runs.
set block [ord::get_db_block]
foreach blockage [$block getBlockages] {
  if {[$blockage getMaxDensity] > 0} {
    $blockage setSoft
  }
}

detailed_placement
optimize_mirroring
check_placement -verbose

# Timing at the slow corner
estimate_parasitics -placement
report_worst_slack -max
report_tns
report_worst_slack -max > $build/place_timing.rpt
report_tns >> $build/place_timing.rpt
report_checks -path_delay max -group_path_count 20 -fields {fanout cap slew} \
  -format full_clock_expanded >> $build/place_timing.rpt

# Utilization: standard cells, taps and macros over the core
set core [$block getCoreArea]
set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
array set area {std 0.0 tap 0.0 macro 0.0}
array set count {std 0 tap 0 macro 0}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set cell_area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set kind macro
  } elseif {[$master getType] in {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} {
    set kind tap
  } else {
    set kind std
  }
  set area($kind) [expr {$area($kind) + $cell_area}]
  incr count($kind)
}
set used [expr {$area(std) + $area(tap) + $area(macro)}]
set report [open $build/place_util.rpt w]
puts $report [format "core area            %10.1f um2" $core_area]
puts $report [format "standard cells       %10.1f um2  %6d" $area(std) $count(std)]
puts $report [format "taps and end caps    %10.1f um2  %6d" $area(tap) $count(tap)]
puts $report [format "macros               %10.1f um2  %6d" $area(macro) $count(macro)]
puts $report [format "utilization          %10.1f %%" [expr {100.0 * $used / $core_area}]]
close $report
puts [exec cat $build/place_util.rpt]

save_stage $build/3_place.odb
