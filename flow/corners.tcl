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
# A cell in front of a pin: the pin moves to a new net that the cell
# drives from the pin's old net, and the cell stands at the pin's instance
# until legalized. Returns the cell and its output net.
proc insert_in_front {iterm master_name name net_name} {
  set block [ord::get_db_block]
  set net [$iterm getNet]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] $name]
  set new_net [odb::dbNet_create $block $net_name]
  $iterm disconnect
  $iterm connect $new_net
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $new_net
  $buffer setLocation {*}[[$iterm getInst] getLocation]
  $buffer setPlacementStatus PLACED
  return [list $buffer $new_net]
}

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
    set index [incr ::mended_hold_cells]
    insert_in_front $iterm $cell hold_${prefix}_$index hold_${prefix}_net_$index
    incr mended
  }
  puts "Hold endpoints mended with a delay cell: $mended"
  global_connect
  detailed_placement
  return $mended
}

# A buffer of the driver's flavour beside DRIVER takes every load of NET
# (a net without ports), which keeps only the buffer. Returns the buffer.
proc buffer_loads {driver net name} {
  set block [ord::get_db_block]
  regexp {_ASAP7_75t_([A-Z]+)$} [[$driver getMaster] getName] -> flavour
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4_ASAP7_75t_$flavour] $name]
  set new_net [odb::dbNet_create $block ${name}_net]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm disconnect
      $iterm connect $new_net
    }
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $new_net
  $buffer setLocation {*}[$driver getLocation]
  $buffer setPlacementStatus PLACED
  return $buffer
}

# Nets that the last reroute of a stage took long
# A reroute round a crowded channel can lengthen a net that the repair had
# fixed: in staging's north-west corner an output net behind a scan flop's
# weak QN went 80 um round and its path came out 137 ps short, and a scan
# net there, 140 um of guides for 20 um of span, read 338 ps of slew once
# routed. Each driver whose loads read over SLEW ps gets a buffer beside it
# that takes its loads. Odb edits only, so that it runs inside the global
# router's incremental mode, where the resizer stops (EST-0104).
proc mend_reroute {slew prefix} {
  set drivers {}
  foreach net [get_nets *] {
    set db_net [sta::sta_to_db_net $net]
    if {[$db_net getSigType] ne "SIGNAL"} continue
    set worst [net_slew $net]
    if {$worst > $slew} {
      lappend drivers [list $db_net $worst]
    }
  }
  set mended 0
  foreach entry $drivers {
    lassign $entry net worst
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [llength [$net getBTerms]] || [[$driver getInst] isDoNotTouch]
        || [[[$driver getInst] getMaster] isBlock]} {
      puts [format "Reroute: %s at %.1f ps, left (port, macro or fixed cell)" [$net getName] $worst]
      continue
    }
    buffer_loads [$driver getInst] $net reroute_${prefix}_[incr ::mended_reroute_buffers]
    puts [format "Reroute: %s/%s at %.1f ps, a buffer takes its loads" \
      [[$driver getInst] getName] [[$driver getMTerm] getName] $worst]
    incr mended
  }
  puts "Nets mended with a buffer after the reroute: $mended"
  global_connect
  detailed_placement
  return $mended
}

# Worst slew at the loads of a net (an object of the timer), at whichever
# corner reads slower
proc net_slew {net} {
  set worst 0.0
  foreach pin [get_pins -of_objects $net -filter "direction==input"] {
    set worst [expr {max($worst, [get_property $pin slew_max])}]
  }
  return $worst
}

# Buffers and inverters that drive a pin over TARGET ps on the parasitics
# read are sized up, one drive strength at a time, until their nets read
# TARGET or less. Returns the resized instances. Other drivers are listed
# and left. Objects are passed by handle, since escaped names of bus bits
# do not find their instances again.
proc size_up_drivers {target} {
  set sizes(BUF) {x2 x3 x4 x4f x5 x6f x8 x10 x12 x12f x16f}
  set sizes(INV) {x1 x2 x3 x4 x5 x6 x8 x11 x13}
  set drivers {}
  foreach net [get_nets *] {
    foreach pin [get_pins -quiet -of_objects $net -filter "direction==input"] {
      if {[get_property $pin slew_max] > $target} {
        set driver [get_pins -quiet -of_objects $net -filter "direction==output"]
        if {[llength $driver] == 1} {
          set inst [sta::sta_to_db_inst [get_cells -of_objects $driver]]
          dict set drivers [$inst getName] [list $inst $net]
        } else {
          puts [format "Slew: %s at %.1f ps has no single driver, left" [get_full_name $net] [net_slew $net]]
        }
        break
      }
    }
  }
  set resized {}
  dict for {inst_name driven} $drivers {
    lassign $driven inst net
    set net_name [get_full_name $net]
    set master_name [[$inst getMaster] getName]
    if {![regexp {^(BUF|INV)(x[0-9a-z]+)_ASAP7_75t_([A-Z]+)$} $master_name -> kind size flavour]
        || [$inst isDoNotTouch]} {
      puts [format "Slew: %s drives %s at %.1f ps, not a free buffer or inverter, left" \
        $inst_name $net_name [net_slew $net]]
      continue
    }
    set before [net_slew $net]
    set index [lsearch -exact $sizes($kind) $size]
    foreach larger [lrange $sizes($kind) [expr {$index + 1}] end] {
      set master [[ord::get_db] findMaster ${kind}${larger}_ASAP7_75t_$flavour]
      if {$master eq "NULL"} continue
      $inst swapMaster $master
      if {[net_slew $net] <= $target} break
    }
    puts [format "Slew: %s %.1f ps, %s -> %s, %.1f ps" $net_name $before $master_name \
      [[$inst getMaster] getName] [net_slew $net]]
    lappend resized $inst
  }
  return $resized
}
