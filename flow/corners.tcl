# Sessions of the clock tree and routing stages: the slow and fast corners
# loaded together, so that setup is repaired at SS and hold at FF in one
# pass
source flow/pnr_common.tcl

proc open_corners {odb} {
  global flow_sdc macro_libs platform_dir level
  define_corners SS FF
  foreach corner {SS FF} {
    foreach lib [concat [corner_libs $corner] $macro_libs] {
      read_liberty -corner $corner $lib
    }
    if {$level eq "naos_vd"} {
      foreach lib [lindex [block_views build $corner] 1] {
        read_liberty -corner $corner $lib
      }
    }
  }
  read_db $odb
  source $platform_dir/setRC.tcl
  read_constraints $flow_sdc

  # The platform's clock wire estimate (51 ohm/um) is M3's class; the tree
  # runs on M5 (19 ohm/um).
  set_wire_rc -clock -layer M5
}

# Port budgets count from the mean clock arrival, and the SDC picks the
# register nearest that mean when it is read. So the constraints are read
# again once the tree stands and after every change of parasitics that the
# timing is judged on. Read before the extracted parasitics, the reference
# is another register: on staging's routed database one output path read
# -5.7 ps so, and -17.2 ps, as in sign-off, with the SDC read after them.
proc read_constraints_after_tree {} {
  global flow_sdc
  set ::clock_tree_built 1
  read_sdc $flow_sdc
}

# Barred cells outside hold repair
proc bar_hold_cells {} {
  global dont_use_flow
  set_dont_use [concat $dont_use_flow HB*_ASAP7*]
}

proc free_hold_cells {} {
  global hold_cells
  unset_dont_use $hold_cells
}

# Worst slack and hold buffers of a stage, on the console and in
# build/LEVEL/STAGE_timing.rpt
proc report_stage {stage} {
  global build
  set report $build/${stage}_timing.rpt
  set setup_wns [sta::worst_slack_cmd max]
  set hold_wns [sta::worst_slack_cmd min]
  set lines {}
  lappend lines [format "setup WNS  %8.1f ps" [sta::time_sta_ui $setup_wns]]
  lappend lines [format "setup TNS  %8.1f ps" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
  lappend lines [format "hold WNS   %8.1f ps" [sta::time_sta_ui $hold_wns]]
  lappend lines [format "hold TNS   %8.1f ps" [sta::time_sta_ui [sta::total_negative_slack_cmd min]]]
  lappend lines [format "hold cells %8d" [llength [hold_buffers]]]
  lappend lines [format "cell area  %8.1f um2" [cell_area]]
  set file [open $report w]
  puts $file [join $lines \n]
  close $file
  puts [join $lines \n]
  report_clock_skew -setup >> $report
  report_clock_skew -hold >> $report
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
  report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
    -fields {slew cap fanout} -corner SS >> $report
  report_checks -path_delay min -group_path_count 5 -format full_clock_expanded \
    -fields {slew cap fanout} -corner FF >> $report
}

proc hold_buffers {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match HB* $master] || [string match hold* [$inst getName]]} {
      lappend found $inst
    }
  }
  return $found
}

# Standard cell area without taps and fill
proc cell_area {} {
  set area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP}} continue
    set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] \
      * [ord::dbu_to_microns [$master getHeight]]}]
  }
  return $area
}

# Hold endpoints that repair_timing leaves (RSZ-0064)
# Each still under the margin at FF gets one delay cell in front of its
# pin, the largest that its setup slack at SS takes with room.
proc mend_hold {margin prefix} {
  set block [ord::get_db_block]
  set ends [find_timing_paths -path_delay min -group_path_count 2000 -endpoint_path_count 1 \
    -slack_max $margin -sort_by_slack]
  # Path ends go stale once the netlist changes, so the endpoints are
  # listed first.
  set endpoints {}
  foreach end $ends {
    lappend endpoints [list [get_property $end endpoint] [expr {$margin - [get_property $end slack]}]]
  }
  set mended 0
  foreach endpoint $endpoints {
    lassign $endpoint pin need
    set setup_slack [get_property $pin slack_max]
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || [catch {$iterm getInst}]} continue
    if {$setup_slack > 150.0 && $need > 20.0} {
      set cell HB4xp67_ASAP7_75t_R
    } elseif {$setup_slack > 80.0} {
      set cell HB2xp67_ASAP7_75t_R
    } elseif {$setup_slack > 45.0} {
      set cell HB1xp67_ASAP7_75t_R
    } else {
      continue
    }
    set net [$iterm getNet]
    set inst [$iterm getInst]
    set index [incr ::mended_hold_cells]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $cell] hold_${prefix}_$index]
    set new_net [odb::dbNet_create $block hold_${prefix}_net_$index]
    $iterm disconnect
    $iterm connect $new_net
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $new_net
    $buffer setLocation {*}[$inst getLocation]
    $buffer setPlacementStatus PLACED
    incr mended
  }
  puts "Hold endpoints mended with a delay cell: $mended"
  global_connect
  detailed_placement
  return $mended
}
