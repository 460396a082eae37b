# B0 timing ECO on a level's routed A0 database: data slew to 100 ps and
# hold with 10 ps of uncertainty, setup held
source flow/corners.tcl

# A0 database in, B0 database out
# B0_ROOT stands for build, so that a trial can run on a copy.
set root build
if {[info exists ::env(B0_ROOT)]} {
  set root $::env(B0_ROOT)
}
set source $root/$level
set out $root/$level/b0
file mkdir $out

# Change limits, percent of the A0 standard cells
set added_limit 4.0
if {[info exists ::env(B0_ADDED_PCT)]} {
  set added_limit $::env(B0_ADDED_PCT)
}
set moved_limit 1.0
if {[info exists ::env(B0_MOVED_PCT)]} {
  set moved_limit $::env(B0_MOVED_PCT)
}

# Views
# SS and FF are loaded together, so that hold repair at FF sees setup at
# SS. The top times its partitions by their B0 views.
define_corners SS FF
foreach corner {SS FF} {
  foreach lib [concat [corner_libs $corner] $macro_libs] {
    read_liberty -corner $corner $lib
  }
  if {$level eq "naos_vd"} {
    foreach block $block_names {
      read_liberty -corner $corner $root/$block/b0/${block}_$corner.lib
    }
  }
}
read_db $source/final.odb
set block [ord::get_db_block]
remove_fillers
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5

# Routing layers and the global router, set up before any change so that
# it follows every net that the repair touches
set ::env(MIN_ROUTING_LAYER) M2
set ::env(MAX_ROUTING_LAYER) $top_layer($level)
set ::env(MIN_CLK_ROUTING_LAYER) M4
source $platform_dir/fastroute.tcl
if {$level eq "naos_vd"} {
  source flow/global_route_top.tcl
}
global_route -start_incremental

# Parasitics, then constraints
# The global-route estimates come first only to make them the resizer's
# source: every net it changes is estimated again from its new global
# route, and every other net keeps the A0 extraction read over them. The
# guides miss the pins of many nets, which the extraction covers (EST-0026).
# The SDC follows the parasitics, because the port budgets pick their
# reference register when it is read. With both corners loaded, that
# register is the one nearest the mean at both, so port paths read a few ps
# off the one-corner figures of sign-off, which the hold margin covers.
suppress_message EST 26
estimate_parasitics -global_routing
read_spef -corner SS $source/final.spef
read_spef -corner FF $source/final.spef
set ::clock_tree_built 1
read_constraints constraints/$level.b0.sdc

# A0 placement
set physical_only {CORE_WELLTAP CORE_SPACER ENDCAP}
set start {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in $physical_only} continue
  dict set start [$inst getName] [list [$master getName] [$inst getLocation] [$inst getOrient]]
}
set start_cells [dict size $start]

# Clock tree untouched
# Its nets and buffers are kept from the repair. Clock gates are not, since
# their enables are data pins, and the dont-use list bars resizing them and
# the registers.
set clock_tree {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  lappend clock_tree $net
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal] && ![[$inst getMaster] isSequential]
        && ![string match ICG* [[$inst getMaster] getName]]} {
      lappend clock_tree $inst
    }
  }
}
foreach object $clock_tree {
  $object setDoNotTouch 1
}

# Step figures, on the console and in b0/eco_steps.rpt
set steps [open $out/eco_steps.rpt w]
puts $steps [format "%-14s %10s %10s %10s %8s" step "setup SS" "hold FF" "slew pins" "cells"]
proc report_step {name} {
  global steps block
  set line [format "%-14s %10.1f %10.1f %10d %8d" $name [sta::worst_slack -max -corner SS] \
    [sta::worst_slack -min -corner FF] [sta::max_slew_violation_count] [llength [$block getInsts]]]
  puts $steps $line
  flush $steps
  puts "B0 $line"
}
report_step a0

# Margins
# Setup is repaired to 10 ps, for the estimated wires of the new nets, and
# hold to 3 ps, for the reference register above. Slew is repaired to 97 ps
# here, and once more on the routed wires below: with no margin, 155 pins of
# the routed lane came out at 100 to 107 ps, at 97 ps 41 pins still came out
# at up to 109 ps, and a 90 ps repair took 984 cells in the lane (4.5%).
set slew_margin 3
set setup_margin 10
set hold_margin 3

# Slew and load
bar_hold_cells
repair_design -slew_margin $slew_margin -cap_margin 10 {*}$repair_args($level)
report_step slew

# Setup at SS
# The A0 hold cells are kept here, because the resizer would take a faster
# BUFx4 for an HB4 and undo their hold repair.
set hold_cells_a0 [hold_buffers]
foreach inst $hold_cells_a0 {
  $inst setDoNotTouch 1
}
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -skip_buffer_removal
foreach inst $hold_cells_a0 {
  $inst setDoNotTouch 0
}
report_step setup

# Setup repair can take a few slews over the limit again
repair_design -slew_margin $slew_margin -cap_margin 10 {*}$repair_args($level)
report_step slew_again

# Hold at FF, with the hold cells freed and setup kept
# The resizer inserts no delay cell that would take setup under its margin,
# and it leaves staging's cfg_alpha and cfg_clip inputs short: their
# registers are clocked about 35 ps after the mean, and a delay cell there
# costs far more at SS than it gives at FF. Delay cells put in by hand (the
# A0 flow's mend_hold) took setup there to -35 ps once extracted.
free_hold_cells
repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin
report_step hold

# Hold endpoints that the resizer left
# In staging it left u_write.beat_clip[3]/D at -3.8 ps with 36.4 ps of
# setup. A cell goes in front of each such endpoint, the fastest of the list
# that brings hold at FF to its margin and keeps setup at SS above its own;
# an endpoint that none serves is listed and left.
set mend_cells {BUFx2_ASAP7_75t_R HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R}
set ends [find_timing_paths -path_delay min -corner FF -group_path_count 200 -endpoint_path_count 1 \
  -slack_max $hold_margin -sort_by_slack]
set short [lmap end $ends {get_property $end endpoint}]
set mended 0
foreach pin $short {
  if {[$pin is_top_level_port]} continue
  set name [get_full_name $pin]
  set iterm [sta::sta_to_db_pin $pin]
  set net [$iterm getNet]
  set kept ""
  foreach cell $mend_cells {
    lassign [insert_in_front $iterm $cell hold_b0_$mended hold_b0_net_$mended] buffer new_net
    set pin_hold [get_property $pin slack_min]
    set pin_setup [get_property $pin slack_max]
    if {$pin_hold >= $hold_margin && $pin_setup >= $setup_margin} {
      set kept $cell
      break
    }
    $iterm disconnect
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $new_net
    $iterm connect $net
  }
  if {$kept eq ""} {
    puts "B0 hold: $name left, no cell of the list serves it"
    continue
  }
  puts [format "B0 hold: %s, %s, hold %.1f ps, setup %.1f ps" $name $kept $pin_hold $pin_setup]
  incr mended
}
global_connect
report_step hold_mended

# Legalize the new and resized cells only
# Every other cell is locked, so that the placement of the reference (A0
# here) stands, and placed again afterwards.
proc placement_of_cells {} {
  global block physical_only
  set cells {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in $physical_only} continue
    dict set cells [$inst getName] [list [$master getName] [$inst getLocation] [$inst getOrient]]
  }
  return $cells
}
proc legalize_changes {reference} {
  global block
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $reference $name]} continue
    if {[[$inst getMaster] getName] ne [lindex [dict get $reference $name] 0]} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
}
bar_hold_cells
legalize_changes $start
report_step legalized

# Slew again after legalization
# A resized cell can land far from its old site where the row is full: one
# in staging went 24 um from its driver, whose net then had 148 ps.
repair_design -slew_margin $slew_margin -cap_margin 10 {*}$repair_args($level)
legalize_changes $start
foreach object $clock_tree {
  $object setDoNotTouch 0
}
report_step slew_placed

# Changes against A0, and their limits
proc check_changes {} {
  global block start start_cells physical_only added_limit moved_limit out
  set added {}
  set resized {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in $physical_only} continue
    set name [$inst getName]
    if {![dict exists $start $name]} {
      lappend added $inst
    } elseif {[$master getName] ne [lindex [dict get $start $name] 0]} {
      lappend resized $inst
    }
  }
  set moved {}
  set removed 0
  dict for {name placed} $start {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      incr removed
    } elseif {[$inst getLocation] ne [lindex $placed 1] || [$inst getOrient] ne [lindex $placed 2]} {
      lappend moved $inst
    }
  }

  set summary [open $out/eco_changes.rpt w]
  set limit_failed 0
  foreach {what count limit} [list "added or resized" [expr {[llength $added] + [llength $resized]}] $added_limit \
      moved [llength $moved] $moved_limit] {
    set share [expr {100.0 * $count / $start_cells}]
    set verdict within
    if {$share > $limit} {
      set verdict OVER
      set limit_failed 1
    }
    set line [format "%-17s %6d  %5.2f%% of %d A0 cells, limit %.2f%%: %s" $what $count $share $start_cells $limit $verdict]
    puts $summary $line
    puts "B0 $line"
  }
  puts $summary [format "added %d, resized %d, removed %d" [llength $added] [llength $resized] $removed]
  close $summary
  if {$limit_failed} {
    puts "ERROR B0 ECO: changes over the limit (b0/eco_changes.rpt)"
    exit 1
  }
}
check_changes

# Route
# Every net is routed again on its guides: the global router's for the nets
# that the repair changed, A0's for the rest, clock nets included. Routing
# only the changed nets stopped twice on untouched pins that had no access
# point next to the new cells (DRT-1231), and its third run left 614 shorts
# and spacing markers in the lane, and 939 in staging, against A0 wires that
# the router would not move. Nets without a guide keep their wires.
global_route -end_incremental -congestion_report_file $out/congestion.rpt
set rerouted 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {SIGNAL CLOCK} || [$net getWire] eq "NULL" || ![llength [$net getGuides]]} continue
  odb::dbWire_destroy [$net getWire]
  incr rerouted
}
puts "B0 nets routed again: $rerouted"
set_routing_layers -signal M2-$top_layer($level) -clock M4-$top_layer($level)
file delete -force $out/route_drc.rpt
detailed_route -output_drc $out/route_drc.rpt -drc_report_iter_step 10 -verbose 1
if {![file exists $out/route_drc.rpt] || [file size $out/route_drc.rpt] > 0} {
  puts "ERROR B0 ECO: the router left markers ($out/route_drc.rpt)"
  exit 1
}

# Slew on the routed wires
# The routed level is extracted, and the buffers and inverters that drive a
# pin past 97 ps on those wires are sized up. The timer reads the extraction
# back from its file, since it does not take the session's own. The resizer
# cannot work here: it estimates the nets it changes from global routes that
# no longer match the routed pins (RSZ-0074 in the lane). The nets of the
# cells that this round resizes or moves, and the signal nets of the cells
# beside them, are routed again.
define_process_corner -ext_model_index 0 $platform_dir/rcx_patterns.rules
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out/routed.spef
read_spef -corner SS $out/routed.spef
read_spef -corner FF $out/routed.spef
read_constraints constraints/$level.b0.sdc
report_step routed

set routed [placement_of_cells]
global_route -start_incremental
foreach object $clock_tree {
  $object setDoNotTouch 1
}
size_up_drivers 97.0
legalize_changes $routed
foreach object $clock_tree {
  $object setDoNotTouch 0
}
report_step slew_routed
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
global_route -end_incremental -congestion_report_file $out/congestion_routed.rpt
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "B0 nets routed again after the routed slew repair: [dict size $touched]"
if {[dict size $touched]} {
  file delete -force $out/route_drc.rpt
  detailed_route -output_drc $out/route_drc.rpt -drc_report_iter_step 10 -verbose 1
  if {![file exists $out/route_drc.rpt] || [file size $out/route_drc.rpt] > 0} {
    puts "ERROR B0 ECO: the router left markers ($out/route_drc.rpt)"
    exit 1
  }
}

# Fill, as the A0 finish
set fillers {}
foreach flavour $vt_list {
  lappend fillers FILLERxp5_ASAP7_75t_[vt_suffix $flavour] FILLER_ASAP7_75t_[vt_suffix $flavour]
}
filler_placement $fillers
global_connect
check_placement -verbose

# The database goes out before extraction, which drops the router's
# patches.
save_stage $out/final.odb
write_def $out/final.def
write_verilog $out/final.v

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out/final.spef

# GDS, as the A0 finish streams it
set lefs [concat $tech_lef $cell_lefs $macro_lefs]
set gds_files [lmap flavour $vt_list {
  file normalize $platform_dir/gds/asap7sc7p5t_28_[vt_suffix $flavour]_220121a.gds
}]
if {$level eq "naos_vd"} {
  foreach name $block_names {
    lappend lefs $root/$name/b0/$name.lef
    lappend gds_files [file normalize $root/$name/b0/final.gds]
  }
}
exec klayout -zz -r flow/stream_gds.py \
  -rd tech_file=$platform_dir/KLayout/asap7.lyt \
  -rd lef_files=[join [lmap lef $lefs {file normalize $lef}] ,] \
  -rd gds_files=[join $gds_files ,] \
  -rd def_file=[file normalize $out/final.def] \
  -rd design=$level \
  -rd allow_empty=fake.* \
  -rd out_file=[file normalize $out/final.gds] >@ stdout 2>@ stderr
