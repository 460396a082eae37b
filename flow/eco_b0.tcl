# B0 timing ECO on a level's routed A0 database: data slew to 100 ps and
# hold with 10 ps of uncertainty, setup held. This session ends with the
# routed B0 database and the Vt swaps on its wires (b0/swaps.txt).
# flow/eco_b0_again.tcl runs further routed rounds where pins stay over the
# limit, and flow/eco_b0_finish.tcl applies the swaps, fills and writes GDS.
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

source flow/eco_b0_procs.tcl

# Names of new cells carry the round; crossings lifted to M7, by net name,
# with the column and ends of their M5 guide
set round 1
set buffer_prefix b0
set slew_buffers 0
set crossing_columns {}

# Views
read_b0_views
read_db $source/final.odb
set block [ord::get_db_block]
remove_fillers
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5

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
set clock_tree [clock_tree_objects]
foreach object $clock_tree {
  $object setDoNotTouch 1
}

# Driver sizing at the top
# At the top most of the pins over 97 ps hang on long corridor nets behind
# its own buffers, so their drivers are sized first, a change a net, and
# the repair below buffers what sizing leaves. In a trial on the grid run's
# top, sizing alone took 178 nets over 97 ps to 38 with 159 drivers
# resized, setup unchanged, but legalizing the wider cells moved 70 cells
# (1.10%, over the 1% limit); so a driver takes only variants that fit
# where it stands. It runs before the incremental global router
# starts: cells changed by hand after that left the estimator inconsistent
# for the resizer's repair (EST-0104). Sizing keeps every net, so the A0
# extraction read here holds for all of them, and the nets of sized cells
# that legalization moves are routed again with the rest.
# The crossings keep off the repair until they are on M7: their A0 slews
# stand for M5 wires that go, and buffers could not be placed between the
# corridors anyway. Their nets and drivers are marked don't touch until the
# first routing.
set crossings {}
if {$level eq "naos_vd"} {
  set found [crossing_guides]
  foreach crossing $found {
    set net [lindex $crossing 0]
    lappend crossings $net
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && ![[[$iterm getInst] getMaster] isBlock]} {
        lappend crossings [$iterm getInst]
      }
    }
  }
  foreach object $crossings {
    $object setDoNotTouch 1
  }
  puts "B0 crossings on M5 between the corridors: [llength $found]"
}
if {$level eq "naos_vd"} {
  read_spef -corner SS $source/final.spef
  read_spef -corner FF $source/final.spef
  set ::clock_tree_built 1
  read_constraints constraints/$level.b0.sdc
  puts [format "B0 A0 before sizing: setup %.1f ps at SS, %d slew pins" [sta::worst_slack -max -corner SS] \
    [sta::max_slew_violation_count]]
  set sized_first [size_up_slew_drivers 97.0 0 [outlines_by_row]]
  puts "B0 drivers sized before the repair: [llength $sized_first]"
}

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
# The estimates come first only to make them the resizer's source (global
# routes in a partition, placement at the top, below): every net it
# changes is estimated again, and every other net keeps the A0 extraction
# read over them. The
# guides miss the pins of many nets, which the extraction covers (EST-0026).
# The SDC follows the parasitics, because the port budgets pick their
# reference register when it is read. With both corners loaded, that
# register is the one nearest the mean at both, so port paths read a few ps
# off the one-corner figures of sign-off, which the hold margin covers.
suppress_message EST 26
# The top's resizer estimates by placement: in the third 1.1 run its first
# repair stopped on a global route that missed a pin (RSZ-0074 on
# tbl_data[4]'s register output, which runs to lane 0's edge: "found route
# to 2 pins, expected 3"), with the A0 guides and again after a fresh
# global route of the top. The top's repairs after its clock tree estimate
# by placement too (flow/cts_top.tcl).
if {$level eq "naos_vd"} {
  estimate_parasitics -placement
} else {
  estimate_parasitics -global_routing
}
read_spef -corner SS $source/final.spef
read_spef -corner FF $source/final.spef
set ::clock_tree_built 1
read_constraints constraints/$level.b0.sdc

# Step figures, on the console and in b0/eco_steps.rpt
set steps [open $out/eco_steps.rpt w]
puts $steps [format "%-14s %10s %10s %10s %8s" step "setup SS" "hold FF" "slew pins" "cells"]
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
# The repair takes no wire length limit: the top's A0 limit of 80 um is a
# planning rule of its corridors, not a B0 limit, and with it the repair put
# buffers on 94 long wires in each of three rounds (a trial on the grid
# run's top, 464 changes in all, 7.3% of its cells).
bar_hold_cells
repair_design -slew_margin $slew_margin -cap_margin 10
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
repair_design -slew_margin $slew_margin -cap_margin 10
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
# that brings hold at FF to its margin and keeps setup at SS above its own.
# Where none serves, the buffers already in front of it are resized
# (resize_for_hold); an endpoint that neither serves is listed and left.
# In the 1.1 lane five inputs of the branch-metric unit read -3.3 to -2.0 ps
# of hold at FF behind their port's BUFx2 and an A0 HB4, their registers
# clocked 41 ps after the port budgets' reference; a BUFx2 in front took
# setup under its margin. Splitting the net drops
# its extraction, so these figures lack its wire: in the grid run a BUFx2
# estimated at 12.7 ps of setup read -30.2 ps at sign-off, behind an HB2
# that drove the wire. The Vt swaps on the final wires below correct both
# kinds on the extraction of the routed level.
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
    set resized [resize_for_hold $iterm $pin $hold_margin $setup_margin]
    if {[llength $resized]} {
      lassign $resized names cells pin_hold pin_setup
      puts [format "B0 hold: %s, %s resized to %s, hold %.1f ps, setup %.1f ps" $name \
        [join $names ", "] [join $cells ", "] $pin_hold $pin_setup]
      incr mended
      continue
    }
    puts "B0 hold: $name left, no cell of the list serves it, nor a resized buffer"
    continue
  }
  puts [format "B0 hold: %s, %s, hold %.1f ps, setup %.1f ps" $name $kept $pin_hold $pin_setup]
  incr mended
}
global_connect
report_step hold_mended

bar_hold_cells
legalize_changes $start
report_step legalized

# Slew again after legalization
# A resized cell can land far from its old site where the row is full: one
# in staging went 24 um from its driver, whose net then had 148 ps.
repair_design -slew_margin $slew_margin -cap_margin 10
legalize_changes $start
foreach object $clock_tree {
  $object setDoNotTouch 0
}
report_step slew_placed

check_changes


# Route
# Every net is routed again on its guides: the global router's for the nets
# that the repair changed, A0's for the rest, clock nets included. Routing
# only the changed nets stopped twice on untouched pins that had no access
# point next to the new cells (DRT-1231), and its third run left 614 shorts
# and spacing markers in the lane, and 939 in staging, against A0 wires that
# the router would not move. Nets without a guide keep their wires.
global_route -end_incremental -congestion_report_file $out/congestion.rpt
if {$level eq "naos_vd"} {
  puts "B0 crossings lifted to M7: [dict size [lift_crossings]]"
  puts "B0 guides widened off the partitions' edges: [widen_edge_guides]"
}
set rerouted 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {SIGNAL CLOCK} || [$net getWire] eq "NULL" || ![llength [$net getGuides]]} continue
  odb::dbWire_destroy [$net getWire]
  incr rerouted
}
puts "B0 nets routed again: $rerouted"
set_routing_layers -signal M2-$top_layer($level) -clock M4-$top_layer($level)
route_clean
foreach object $crossings {
  $object setDoNotTouch 0
}

define_process_corner -ext_model_index 0 $platform_dir/rcx_patterns.rules
read_extraction routed

source flow/eco_b0_round.tcl
