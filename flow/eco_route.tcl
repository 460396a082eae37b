# Post-route ECO on the extracted database: a buffer at the clock port where
# its wire is too long, stronger drivers for the top's crossings, and a delay
# cell in front of each endpoint still short of hold at FF, each legalized
# with every other cell locked and routed on the nets it changes
source flow/corners.tcl
source flow/eco_b0_procs.tcl
set ::clock_tree_built 1
open_corners $build/5_3_eco.odb
read_spef -corner SS $build/5_3_eco.spef
read_spef -corner FF $build/5_3_eco.spef
read_constraints_after_tree
set block [ord::get_db_block]

# Hold cells on setup misses
# The Vt swaps of flow/eco.tcl leave hold cells alone, since that session
# sees no FF timing. Here both corners are loaded, so a delay cell on a path
# still short of setup at SS takes a faster flavour, in place, where the
# endpoint keeps the hold margin at FF. Staging's smp_data[52] input path
# read -13.8 ps behind an HB4xp67 R of 111 ps with 40.1 ps of hold.
set setup_target 5.0
set swap_hold_margin 10.0
set misses [find_timing_paths -path_delay max -corner SS -group_path_count 200 -endpoint_path_count 1 \
  -slack_max $setup_target -sort_by_slack]
set hold_swaps 0
foreach path $misses {
  set end_pin [get_property $path endpoint]
  if {[$end_pin is_top_level_port]} continue
  set seen {}
  foreach point [get_property $path points] {
    if {[get_property $end_pin slack_max] >= $setup_target} break
    set pin [get_property $point pin]
    if {[$pin is_top_level_port]} continue
    set inst [[sta::sta_to_db_pin $pin] getInst]
    if {[dict exists $seen [$inst getName]]} continue
    dict set seen [$inst getName] 1
    set master [[$inst getMaster] getName]
    if {![regexp {^(HB[0-9]xp67_ASAP7_75t)_([A-Z]+)$} $master -> base flavour]} continue
    set flavours [lrange {R L SL} [expr {[lsearch {R L SL} $flavour] + 1}] end]
    foreach faster $flavours {
      set setup_before [get_property $end_pin slack_max]
      $inst swapMaster [[ord::get_db] findMaster ${base}_$faster]
      if {[get_property $end_pin slack_min] < $swap_hold_margin
          || [get_property $end_pin slack_max] <= $setup_before} {
        $inst swapMaster [[ord::get_db] findMaster $master]
        break
      }
      puts [format "ECO setup: %s %s to %s, %s at %.1f ps setup (SS), %.1f ps hold (FF)" \
        [$inst getName] $master ${base}_$faster [get_full_name $end_pin] \
        [get_property $end_pin slack_max] [get_property $end_pin slack_min]]
      set master ${base}_$faster
      incr hold_swaps
      if {[get_property $end_pin slack_max] >= $setup_target} break
    }
  }
}
puts "ECO setup: $hold_swaps hold cells swapped to a faster Vt"

# The global router follows every net that changes from here on
set ::env(MIN_ROUTING_LAYER) M2
set ::env(MAX_ROUTING_LAYER) $top_layer($level)
set ::env(MIN_CLK_ROUTING_LAYER) M4
source $platform_dir/fastroute.tcl
if {$level eq "naos_vd"} {
  source flow/global_route_top.tcl
}
global_route -start_incremental

set added {}
set touched {}

# Clock port buffer
# The tree builder puts its root buffers at the centre of their sinks and
# leaves the port to drive the wire to them. In staging that wire carries
# 19 fF from the north edge, and the root buffer's input reached 81.5 ps at
# SS behind the SDC's BUFx4 driver. Where a root input is over 75 ps, a
# buffer beside the pin takes over that wire. It moves the whole tree by
# one buffer delay and changes no skew.
set clock_port_slew 75.0
set port [$block findBTerm clk]
set clock_net [$port getNet]
set worst 0.0
foreach pin [get_pins -of_objects [get_nets [$clock_net getName]] -filter "direction==input"] {
  set worst [expr {max($worst, [get_property $pin slew_max])}]
}
puts [format "ECO clock: root inputs at %.1f ps at SS" $worst]
if {$worst > $clock_port_slew} {
  # The port keeps its net, whose name the netlist gives the port, and the
  # root buffers move to the new buffer's output.
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L] clock_port_buffer]
  set root_net [odb::dbNet_create $block clock_root_net]
  $root_net setSigType CLOCK
  foreach iterm [$clock_net getITerms] {
    $iterm disconnect
    $iterm connect $root_net
  }
  [$buffer findITerm A] connect $clock_net
  [$buffer findITerm Y] connect $root_net
  set pin_box [[lindex [$port getBPins] 0] getBBox]
  set height [[$buffer getMaster] getHeight]
  set die [$block getDieArea]
  set x [expr {min(max([$pin_box xMin], [$die xMin]), [$die xMax] - [[$buffer getMaster] getWidth])}]
  set y [expr {min(max([$pin_box yMin], [$die yMin]), [$die yMax] - $height)}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  lappend added $buffer
  dict set touched [$clock_net getName] $clock_net
  dict set touched [$root_net getName] $root_net
  puts "ECO clock: BUFx12f at the clk pin"
}

# Drivers of the top's crossings
# Between the corridors the top has no rows, so a net that crosses from one
# to the other runs about 97 um with no place for a repeater, and its
# extracted slew can pass what the global-route estimate gave: 160.6 ps at
# wire9678/A behind a BUFx3, in a trial run of the top. A buffer or inverter
# that drives a pin over 150 ps at SS is sized up, one drive strength at a
# time, until its pins read 150 ps or less.
if {$level eq "naos_vd"} {
  foreach inst [size_up_drivers 150.0] {
    lappend added $inst
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
        dict set touched [$net getName] $net
      }
    }
  }
}

# Endpoints short of the margin
# Flat timing of the release build found no endpoint inside a partition
# worse than in the partition alone, so the margin is small. Every delay
# cell costs a pass of the router over the whole level. A delay cell goes
# in only where setup at SS has room for about twice its FF delay.
set hold_margin 2.0
set ends [find_timing_paths -path_delay min -corner FF -group_path_count 2000 -endpoint_path_count 1 \
  -slack_max $hold_margin -sort_by_slack]
set endpoints {}
foreach end $ends {
  set pin [get_property $end endpoint]
  if {[$pin is_top_level_port]} continue
  lappend endpoints [list [get_full_name $pin] [expr {$hold_margin - [get_property $end slack]}]]
}
puts "ECO hold: [llength $endpoints] endpoints under $hold_margin ps at FF"

set delay_cells {}
foreach endpoint $endpoints {
  lassign $endpoint name need
  set pin [get_pins $name]
  set setup_slack [get_property $pin slack_max]
  if {$need > 12.0 && $setup_slack > 120.0} {
    set cell HB4xp67_ASAP7_75t_R
  } elseif {$need > 6.0 && $setup_slack > 70.0} {
    set cell HB2xp67_ASAP7_75t_R
  } elseif {$setup_slack > 40.0} {
    set cell HB1xp67_ASAP7_75t_R
  } else {
    puts [format "ECO hold: %s needs %.1f ps, setup has %.1f ps, left" $name $need $setup_slack]
    continue
  }
  set iterm [sta::sta_to_db_pin $pin]
  set net [$iterm getNet]
  set index [llength $delay_cells]
  lassign [insert_in_front $iterm $cell hold_eco_$index hold_eco_net_$index] buffer new_net
  lappend added $buffer
  lappend delay_cells $buffer
  dict set touched [$net getName] $net
  dict set touched [$new_net getName] $new_net
  puts [format "ECO hold: %s needs %.1f ps, %s" $name $need $cell]
}
global_connect

# Legalize the new cells only, a site clear of their neighbours
# Abutted, a delay cell took the only access point of a neighbour's pin,
# and the router stopped on it (DRT-1231 on u_write.alpha_now[22]/D in
# staging, 30 minutes in, also with that pin's net routed again).
if {[llength $added]} {
  set_placement_padding -instances [get_cells [lmap inst $added {$inst getName}]] -left 1 -right 1
}
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $added $inst] < 0} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Route the split nets again, and the signal nets of the cells beside each
# delay cell, whose pins may reach their access points another way now
set reach_x [ord::microns_to_dbu 1.5]
set reach_y [ord::microns_to_dbu 0.3]
foreach buffer $added {
  set box [$buffer getBBox]
  set x0 [expr {[$box xMin] - $reach_x}]
  set x1 [expr {[$box xMax] + $reach_x}]
  set y0 [expr {[$box yMin] - $reach_y}]
  set y1 [expr {[$box yMax] + $reach_y}]
  foreach inst [$block getInsts] {
    set other [$inst getBBox]
    if {[$other xMax] < $x0 || [$other xMin] > $x1 || [$other yMax] < $y0 || [$other yMin] > $y1} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
      dict set touched [$net getName] $net
    }
  }
}

# Pins that the router lost access to on its pass over the routed level
# (DRT-1231 on staging in three runs, and on the lane in release 1.2, far
# from any delay cell): their nets are routed again too, which let the
# router finish. Only when the router runs, since a net that loses its
# wires otherwise stays open (staging's alpha_now[22] in release 1.2).
set lost_access(vd_lane) [list {u_reorder.q1_valid/SE} {u_subset_table.g_entry\[0\].data_q\[15\]/SE}]
set lost_access(vd_staging) [list {u_write.alpha_now\[22\]/D}]
set lost_access(naos_vd) {}

# Nets of the routing stage's own markers are routed again as well: the
# lane's first 1.2 release run ended routing with two M4 end-of-line
# keep-outs between reorder read_data nets at the register file's pins.
set marker_report [open $build/5_route_drc.rpt]
set marker_text [read $marker_report]
close $marker_report
set marker_nets {}
foreach {all name} [regexp -all -inline {net:(\S+)} $marker_text] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [$block findNet [string map [list \\ {}] $name]]
  }
  if {$net eq "NULL"} {
    error "ECO: marker net $name of 5_route_drc.rpt is not in the database"
  }
  if {[$net getSigType] eq "SIGNAL"} {
    dict set marker_nets [$net getName] $net
  }
}
puts "ECO: [dict size $marker_nets] nets with the routing stage's markers"
dict for {name net} $marker_nets {
  dict set touched $name $net
}
set reroute [expr {[llength $added] || [dict size $marker_nets]}]
if {$reroute} {
  foreach name $lost_access($level) {
    set net [[sta::sta_to_db_pin [get_pins $name]] getNet]
    dict set touched [$net getName] $net
  }
}
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "ECO: [llength $added] cells added or resized, [dict size $touched] nets routed again"
global_route -end_incremental -congestion_report_file $build/congestion_eco.rpt

# The router goes over the whole level even for a few nets (30 minutes in
# staging), so it runs only when a cell went in or changed or a marker
# stood. Markers it leaves are routed again with wider guides, as in B0.
if {$reroute} {
  set_routing_layers -signal M2-$top_layer($level) -clock M4-$top_layer($level)
  set out $build

  # A pin that the router loses access to (DRT-1231) stops it; that pin's
  # net loses its wires and gets a new guide, and the router starts again,
  # up to three times. The pin is read from the stage's log.
  for {set attempt 1} {[catch {route_clean} message]} {incr attempt} {
    if {![string match *DRT-1231* $message] || $attempt > 3} {
      error $message
    }
    set log [open $build/logs/5_4_repair.log]
    set lost [lindex [regexp -all -inline {Pin (\S+) does not have access point} [read $log]] end]
    close $log
    if {$lost eq ""} {
      error "ECO: DRT-1231 without its pin in $build/logs/5_4_repair.log"
    }
    set slash [string last / $lost]
    set inst [$block findInst [string range $lost 0 [expr {$slash - 1}]]]
    if {$inst eq "NULL"} {
      set inst [$block findInst [string map [list \\ {}] [string range $lost 0 [expr {$slash - 1}]]]]
    }
    if {$inst eq "NULL" || [$inst findITerm [string range $lost [expr {$slash + 1}] end]] eq "NULL"} {
      error "ECO: lost pin $lost is not in the database"
    }
    set net [[$inst findITerm [string range $lost [expr {$slash + 1}] end]] getNet]
    puts "ECO: $lost lost its access point; [$net getName] is routed again (attempt [expr {$attempt + 1}])"
    global_route -start_incremental
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    global_route -end_incremental
  }
  if {[file exists $build/route_drc.rpt]} {
    file rename -force $build/route_drc.rpt $build/5_4_repair_drc.rpt
  }
}

# The database goes out before extraction, which drops the router's patches
save_stage $build/5_4_repair.odb
define_process_corner -ext_model_index 0 $platform_dir/rcx_patterns.rules
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build/5_4_repair.spef
read_spef -corner SS $build/5_4_repair.spef
read_spef -corner FF $build/5_4_repair.spef
read_constraints_after_tree
report_stage 5_4_repair
