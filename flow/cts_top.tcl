# Top clock: trunk and branches by script, partitions and the top's register
# groups balanced on them, then timing repair
source flow/corners.tcl
open_corners $build/3_place.odb
bar_hold_cells

set block [ord::get_db_block]
set db [ord::get_db]
set clock_net [[$block findBTerm clk] getNet]

# Partition insertion delays from their views (mean register arrival, ps)
foreach name {vd_lane vd_staging} {
  foreach corner {SS FF} {
    set file build/$name/${name}_$corner.insertion
    if {![file exists $file]} {
      error "no insertion delay for $name at $corner ($file): write the partition's views first"
    }
    set insertion($name,$corner) [string trim [read [open $file]]]
  }
  puts [format "%s insertion %.1f ps at SS, %.1f ps at FF" $name $insertion($name,SS) $insertion($name,FF)]
}

proc um {value} { ord::microns_to_dbu $value }
proc to_um {value} { ord::dbu_to_microns $value }

proc new_buffer {name master x y} {
  global block db
  set inst [odb::dbInst_create $block [$db findMaster $master] $name]
  $inst setLocation [um $x] [um $y]
  $inst setPlacementStatus PLACED
  return $inst
}

proc new_clock_net {name} {
  global block
  set net [odb::dbNet_create $block $name]
  $net setSigType CLOCK
  return $net
}

proc drive {inst net} {
  [$inst findITerm Y] connect $net
}

proc pin_name {iterm} {
  return [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
}

proc arrival {pin_name} {
  return [get_property [get_pins $pin_name] arrival_max_rise]
}

proc early_arrival {pin_name} {
  return [get_property [get_pins $pin_name] arrival_min_rise]
}

# Sinks off the port net
set partition_pins {}
set register_pins {}
foreach iterm [$clock_net getITerms] {
  if {[[[$iterm getInst] getMaster] isBlock]} {
    lappend partition_pins $iterm
  } else {
    lappend register_pins $iterm
  }
  $iterm disconnect
}
puts "clock sinks: [llength $partition_pins] partitions, [llength $register_pins] registers"

# Geometry
set die [$block getDieArea]
set north_edge 0.0
set split_x 0.0
foreach iterm $partition_pins {
  set inst [$iterm getInst]
  set north_edge [expr {max($north_edge, [to_um [[$inst getBBox] yMax]])}]
  if {[[$inst getMaster] getName] eq "vd_staging"} {
    set box [$inst getBBox]
    set split_x [expr {([to_um [$box xMin]] + [to_um [$box xMax]]) / 2.0}]
  }
}
set corridor_top [to_um [$die yMax]]
set south_edge [to_um [$die yMax]]
foreach iterm $partition_pins {
  set south_edge [expr {min($south_edge, [to_um [[[$iterm getInst] getBBox] yMin]])}]
}
set trunk_y(north) [expr {$north_edge + 0.65 * ($corridor_top - $north_edge)}]
set branch_y(north) [expr {$north_edge + 0.35 * ($corridor_top - $north_edge)}]
set trunk_y(south) [expr {0.35 * $south_edge}]
set branch_y(south) [expr {0.65 * $south_edge}]
set end_x 7.5
set stage_length 50.0
set trunk_stage_length 75.0

# Trunks
# From the pin up the input column to the north corridor, then east to the
# centre of staging, one BUFx16f every 75 um or less. A second trunk takes
# the same way through the south corridor for the registers there. The
# trunks, branches and carrying buffers are SLVT: every item's registers
# sit behind them, and the 5% derate on either side of a path grows with the
# insertion delay. In LVT at 50 um the goal was 736 ps at SS. Between the
# corridors there are no rows, and a clock crossing there in the channels
# between lanes reached 100 ps of slew at TT.
#
# The leg from the root to the south trunk crosses that band at the west
# end, about 93 um with no place for a repeater. In the 1.1 release run
# the root stood at the pin's height, was legalized 51 um up into the north
# corridor, and the leg ran on M5 from there to the south trunk's first
# BUFx16f: 96.6 ps at its input at SS (limit 80), from 1.97 kohm of wire.
# So the root stands on the north corridor's lowest row and the south
# trunk's first buffer on the south corridor's highest, the leg's end
# takes a BUFx6f (1.2 fF of input against 2.3), and the global router
# moves the leg to M7 (flow/global_route_top.tcl), which has about two
# thirds of M5's resistance a micron in the extraction rules. On that run's
# wires with the leg scaled to these lengths and layer, the end read about
# 66 ps.
set trunk_master BUFx16f_ASAP7_75t_SL
set leg_end_master BUFx6f_ASAP7_75t_SL
set north_row_y $corridor_top
set south_row_y 0.0
foreach row [$block getRows] {
  set row_y0 [to_um [[$row getBBox] yMin]]
  set row_y1 [to_um [[$row getBBox] yMax]]
  if {$row_y0 >= $north_edge} {
    set north_row_y [expr {min($north_row_y, $row_y0)}]
  }
  if {$row_y1 <= $south_edge} {
    set south_row_y [expr {max($south_row_y, $row_y0)}]
  }
}
set buffer [new_buffer clock_trunk_0 $trunk_master 2.0 $north_row_y]
[$buffer findITerm A] connect $clock_net
set root_net [new_clock_net clock_trunk_net_0]
drive $buffer $root_net
set trunk_stages [expr {int(ceil(($split_x - $end_x) / $trunk_stage_length))}]
set trunk_step [expr {($split_x - $end_x) / $trunk_stages}]
foreach corridor {north south} {
  set previous_net $root_net
  for {set index 0} {$index <= $trunk_stages} {incr index} {
    set x [expr {$end_x + $index * $trunk_step}]
    set master $trunk_master
    set y $trunk_y($corridor)
    if {$corridor eq "south" && $index == 0} {
      set master $leg_end_master
      set y $south_row_y
    }
    set buffer [new_buffer clock_${corridor}_trunk_[expr {$index + 1}] $master $x $y]
    [$buffer findITerm A] connect $previous_net
    set previous_net [new_clock_net clock_${corridor}_trunk_net_[expr {$index + 1}]]
    drive $buffer $previous_net
  }
  set split_nets($corridor) $previous_net
}
set split_net $split_nets(north)
puts [format "trunks: %d buffers each to the split at x = %.1f um" [expr {$trunk_stages + 1}] $split_x]

# Branches
# Equal east and west branches from each split to the two ends of the strip.
# Every branch net is a tap, listed with the x of its driver.
set taps {}
set branch_stages [expr {int(ceil(($split_x - $end_x) / $stage_length))}]
set branch_step [expr {($split_x - $end_x) / $branch_stages}]
foreach corridor {north south} {
  lappend taps [list $split_nets($corridor) $split_x $corridor]
  foreach side {west east} sign {-1 1} {
    set previous_net $split_nets($corridor)
    for {set index 1} {$index <= $branch_stages} {incr index} {
      set x [expr {$split_x + $sign * $index * $branch_step}]
      set buffer [new_buffer clock_${corridor}_${side}_$index $trunk_master $x $branch_y($corridor)]
      [$buffer findITerm A] connect $previous_net
      set previous_net [new_clock_net clock_${corridor}_${side}_net_$index]
      drive $buffer $previous_net
      lappend taps [list $previous_net $x $corridor]
    }
  }
}

proc nearest_tap {x corridor} {
  global taps split_x
  set best ""
  set best_distance 1e9
  foreach tap $taps {
    lassign $tap net tap_x tap_corridor
    # A tap serves its own corridor and side of the split
    if {$tap_corridor ne $corridor || ($tap_x - $split_x) * ($x - $split_x) < 0} continue
    set distance [expr {abs($tap_x - $x)}]
    if {$distance < $best_distance} {
      set best_distance $distance
      set best $tap
    }
  }
  return $best
}

# Register groups
# The top's registers are grouped by corridor and 50 um of strip, the port
# registers at the ends too, since the end columns have no rows. Each group
# gets a root buffer, under which the tree builder puts its subtree.
set groups {}
set middle_y [expr {[to_um [$die yMax]] / 2.0}]
foreach iterm $register_pins {
  lassign [[$iterm getInst] getLocation] x y
  set x [to_um $x]
  set y [to_um $y]
  set side [expr {$y > $middle_y ? "north" : "south"}]
  set key ${side}_[expr {int($x / $stage_length)}]
  dict lappend groups $key [list $iterm $x $y]
}

set items {}
set group_nets {}
foreach key [lsort [dict keys $groups]] {
  set members [dict get $groups $key]
  set sum_x 0.0
  set sum_y 0.0
  foreach member $members {
    lassign $member iterm x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set x [expr {$sum_x / [llength $members]}]
  set y [expr {$sum_y / [llength $members]}]
  set root [new_buffer clock_group_${key} BUFx8_ASAP7_75t_L $x $y]
  set net [new_clock_net clock_group_net_${key}]
  drive $root $net
  foreach member $members {
    [lindex $member 0] connect $net
  }
  lappend group_nets [$net getName]
  set sinks [lmap member $members {pin_name [lindex $member 0]}]
  dict set items $key [dict create input [$root findITerm A] x $x sinks $sinks kind group \
    corridor [expr {$y > $middle_y ? "north" : "south"}]]
  puts [format "group %-14s %4d registers at (%.1f, %.1f)" $key [llength $members] $x $y]
}

foreach iterm $partition_pins {
  set inst [$iterm getInst]
  set box [$iterm getBBox]
  set x [to_um [expr {([$box xMin] + [$box xMax]) / 2}]]
  dict set items [$inst getName] [dict create input $iterm x $x \
    sinks {} kind [[$inst getMaster] getName] corridor north]
}

# Delay chains
# Every group root hangs from its corridor's nearest branch tap, and every
# partition clock pin from the north split, so that no partition waits for
# the branch buffers. From the tap a chain of delay stages sets the item's
# arrival, and buffers then carry the clock along the corridor, at most
# 45 um apart, to above the load.
set chain_master BUFx2_ASAP7_75t_L
set carry_master BUFx12f_ASAP7_75t_SL
set drop_master BUFx16f_ASAP7_75t_SL
set carry_length 45.0

proc item_tap {key} {
  global items split_net split_x
  if {[dict get $items $key kind] ne "group"} {
    return [list $split_net $split_x]
  }
  return [nearest_tap [dict get $items $key x] [dict get $items $key corridor]]
}

# Corners of an item's way from its tap
proc item_way {key} {
  global items branch_y
  lassign [item_tap $key] source tap_x
  set box [[dict get $items $key input] getBBox]
  set load_x [to_um [expr {([$box xMin] + [$box xMax]) / 2}]]
  set y $branch_y([dict get $items $key corridor])
  return [list [list $tap_x $y] [list $load_x $y]]
}

# Carrying buffers along the way, at most carry_length apart
proc carry_points {way} {
  global carry_length
  lassign [lindex $way 0] x0 y
  lassign [lindex $way end] x1
  set count [expr {max(1, int(ceil(abs($x1 - $x0) / $carry_length)))}]
  set points {}
  for {set index 1} {$index <= $count} {incr index} {
    lappend points [list [expr {$x0 + ($x1 - $x0) * $index / double($count)}] $y]
  }
  return $points
}

proc build_chain {key length} {
  global items chain_master carry_master drop_master chains
  if {[info exists chains($key)]} {
    foreach inst [lindex $chains($key) 0] {
      foreach iterm [$inst getITerms] { $iterm disconnect }
      odb::dbInst_destroy $inst
    }
    foreach net [lindex $chains($key) 1] {
      odb::dbNet_destroy $net
    }
  }
  lassign [item_tap $key] source tap_x
  set input [dict get $items $key input]
  if {[$input getNet] ne "NULL"} {
    $input disconnect
  }
  set way [item_way $key]
  lassign [lindex $way 0] start_x start_y
  set stages {}
  for {set index 0} {$index < $length} {incr index} {
    lappend stages [list $chain_master $start_x $start_y]
  }
  set points [carry_points $way]
  foreach point [lrange $points 0 end-1] {
    lappend stages [list $carry_master {*}$point]
  }
  lappend stages [list $drop_master {*}[lindex $points end]]

  set insts {}
  set nets {}
  set previous $source
  set index 0
  foreach stage $stages {
    lassign $stage master x y
    set inst [new_buffer clock_chain_${key}_$index $master $x $y]
    [$inst findITerm A] connect $previous
    set previous [new_clock_net clock_chain_net_${key}_$index]
    drive $inst $previous
    lappend insts $inst
    lappend nets $previous
    incr index
  }
  $input connect $previous
  set chains($key) [list $insts $nets]
}

proc mean_arrival {pins early} {
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + ($early ? [early_arrival $pin] : [arrival $pin])}]
  }
  return [expr {$total / [llength $pins]}]
}

# Arrival at the registers behind each item: its group's mean, or the
# partition pin plus the partition's insertion delay
proc item_arrival {key corner} {
  global items insertion
  set item [dict get $items $key]
  set early [expr {$corner eq "FF"}]
  if {[dict get $item kind] eq "group"} {
    return [mean_arrival [dict get $item sinks] $early]
  }
  set pin [pin_name [dict get $item input]]
  set pin_arrival [expr {$early ? [early_arrival $pin] : [arrival $pin]}]
  return [expr {$pin_arrival + $insertion([dict get $item kind],$corner)}]
}

foreach key [dict keys $items] {
  set length($key) 0
  build_chain $key 0
}
detailed_placement

# Group subtrees
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
clock_tree_synthesis -clk_nets $group_nets -root_buf BUFx8_ASAP7_75t_L -buf_list $clock_buffers \
  -sink_clustering_enable -sink_clustering_size 16 -sink_clustering_max_diameter 20 \
  -repair_clock_nets
set_propagated_clock [all_clocks]

# Balance at SS
# The goal is the latest item without delay stages, and it stays, so that
# the passes converge. Each pass changes a chain by the stages that its
# error needs at the chains' measured delay a stage (about 24 ps).
set stage_delay 24.0
set goal 0.0
foreach pass {1 2 3 4 5} {
  estimate_parasitics -placement
  foreach key [dict keys $items] {
    set reached($key) [item_arrival $key SS]
  }
  if {$pass == 1} {
    set goal [tcl::mathfunc::max {*}[lmap key [dict keys $items] {set reached($key)}]]
  }
  set delays {}
  foreach key [dict keys $items] {
    if {$length($key) > 0} {
      set chain [lindex $chains($key) 0]
      set first [[lindex $chain 0] getName]/A
      set last [[lindex $chain $length($key)] getName]/A
      lappend delays [expr {([arrival $last] - [arrival $first]) / $length($key)}]
    }
  }
  if {[llength $delays]} {
    set stage_delay [expr {[tcl::mathop::+ {*}$delays] / [llength $delays]}]
  }
  set changed 0
  foreach key [dict keys $items] {
    set error [expr {$goal - $reached($key)}]
    set stages [expr {max(0, $length($key) + int(round($error / $stage_delay)))}]
    puts [format "pass %d: %-14s %6.1f ps, %6.1f ps from the goal, %2d stages -> %2d" \
      $pass $key $reached($key) $error $length($key) $stages]
    if {$stages != $length($key)} {
      set length($key) $stages
      build_chain $key $stages
      incr changed
    }
  }
  puts [format "pass %d: goal %.1f ps, %.1f ps a stage, %d chains changed" $pass $goal $stage_delay $changed]
  if {!$changed} break
  detailed_placement
}

# Balance report at both corners
estimate_parasitics -placement
set report [open $build/4_clock_balance.rpt w]
puts $report [format "%-14s %-10s %6s %9s %9s" item kind stages SS_ps FF_ps]
foreach key [lsort [dict keys $items]] {
  puts $report [format "%-14s %-10s %6d %9.1f %9.1f" $key [dict get $items $key kind] \
    $length($key) [item_arrival $key SS] [item_arrival $key FF]]
}
close $report
puts [exec cat $build/4_clock_balance.rpt]

# Budgets against the built tree
read_constraints_after_tree
report_stage 4_1_tree

# Repair as in the partitions
repair_design {*}$repair_args($level)
repair_timing -setup -setup_margin 10 -repair_tns 100
free_hold_cells
repair_timing -hold -hold_margin 12
bar_hold_cells
estimate_parasitics -placement
mend_hold 12 cts
estimate_parasitics -placement
mend_hold 12 cts

# Setup repair takes buffers out again, on the long corridor nets too
estimate_parasitics -placement
repair_design {*}$repair_args($level)
detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
report_stage 4_cts
save_stage $build/4_cts.odb
