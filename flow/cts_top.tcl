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
set die_width [to_um [$die xMax]]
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
set trunk_y [expr {$north_edge + 0.65 * ($corridor_top - $north_edge)}]
set branch_y [expr {$north_edge + 0.35 * ($corridor_top - $north_edge)}]
set pin_box [[$block findBTerm clk] getBBox]
set pin_y [to_um [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]]
set column_x 7.5
set stage_length 50.0
set trunk_stage_length 75.0

# Trunk
# From the pin up the input column to the north corridor, then east to the
# centre of staging, one BUFx16f every 75 um or less. The trunk, branches
# and drops are SLVT: every item's registers sit behind them, and the 5%
# derate on either side of a path grows with the insertion delay. In LVT
# at 50 um the goal was 736 ps at SS.
set trunk_master BUFx16f_ASAP7_75t_SL
set previous_net $clock_net
set buffer [new_buffer clock_trunk_0 $trunk_master 2.0 $pin_y]
[$buffer findITerm A] connect $previous_net
set previous_net [new_clock_net clock_trunk_net_0]
drive $buffer $previous_net
set trunk_stages [expr {int(ceil(($split_x - $column_x) / $trunk_stage_length))}]
set trunk_step [expr {($split_x - $column_x) / $trunk_stages}]
for {set index 0} {$index <= $trunk_stages} {incr index} {
  set x [expr {$column_x + $index * $trunk_step}]
  set buffer [new_buffer clock_trunk_[expr {$index + 1}] $trunk_master $x $trunk_y]
  [$buffer findITerm A] connect $previous_net
  set previous_net [new_clock_net clock_trunk_net_[expr {$index + 1}]]
  drive $buffer $previous_net
}
set split_net $previous_net
puts [format "trunk: %d buffers to the split at x = %.1f um" [expr {$trunk_stages + 2}] $split_x]

# Branches
# Equal east and west branches from the split to the two end columns. Every
# branch net is a tap, listed with the x of its driver.
set taps [list [list $split_net $split_x]]
set branch_stages [expr {int(ceil(($split_x - $column_x) / $stage_length))}]
set branch_step [expr {($split_x - $column_x) / $branch_stages}]
foreach side {west east} sign {-1 1} {
  set previous_net $split_net
  for {set index 1} {$index <= $branch_stages} {incr index} {
    set x [expr {$split_x + $sign * $index * $branch_step}]
    set buffer [new_buffer clock_${side}_$index $trunk_master $x $branch_y]
    [$buffer findITerm A] connect $previous_net
    set previous_net [new_clock_net clock_${side}_net_$index]
    drive $buffer $previous_net
    lappend taps [list $previous_net $x]
  }
}

proc nearest_tap {x} {
  global taps split_x
  set best ""
  set best_distance 1e9
  foreach tap $taps {
    lassign $tap net tap_x
    # A tap serves its own side of the split
    if {($tap_x - $split_x) * ($x - $split_x) < 0} continue
    set distance [expr {abs($tap_x - $x)}]
    if {$distance < $best_distance} {
      set best_distance $distance
      set best $tap
    }
  }
  return $best
}

# Register groups
# The top's registers are grouped by corridor and 50 um of strip, and the
# end columns by 30 um of height, since one subtree over a whole column left
# 100 ps of skew inside it. Each group gets a root buffer, under which the
# tree builder puts its subtree.
set groups {}
set middle_y [expr {[to_um [$die yMax]] / 2.0}]
foreach iterm $register_pins {
  lassign [[$iterm getInst] getLocation] x y
  set x [to_um $x]
  set y [to_um $y]
  if {$x < 15.0} {
    set key west_column_[expr {int($y / 30.0)}]
  } elseif {$x > $die_width - 15.0} {
    set key east_column_[expr {int($y / 30.0)}]
  } else {
    set side [expr {$y > $middle_y ? "north" : "south"}]
    set key ${side}_[expr {int($x / $stage_length)}]
  }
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
  dict set items $key [dict create input [$root findITerm A] x $x sinks $sinks kind group]
  puts [format "group %-14s %4d registers at (%.1f, %.1f)" $key [llength $members] $x $y]
}

foreach iterm $partition_pins {
  set inst [$iterm getInst]
  set box [$iterm getBBox]
  set x [to_um [expr {([$box xMin] + [$box xMax]) / 2}]]
  dict set items [$inst getName] [dict create input $iterm x $x \
    sinks {} kind [[$inst getMaster] getName]]
}

# Delay chains
# Every group root hangs from its nearest branch tap, and every partition
# clock pin from the split, so that no partition waits for the branch
# buffers. From the tap a chain of delay stages sets the item's arrival, and
# buffers then carry the clock along the corridor, at most 45 um apart and
# at each corner of the way. A south group's way crosses to the south
# corridor in the nearest end column or channel between lanes, where there
# are no rows, so that crossing is one wire between buffers at both ends.
# Left to itself, the router took such drops over M2 and M3 legs and the
# gaps, at 200 to 255 ps of slew.
set chain_master BUFx2_ASAP7_75t_L
set carry_master BUFx12f_ASAP7_75t_SL
set drop_master BUFx16f_ASAP7_75t_SL
set carry_length 45.0
set south_y [expr {[to_um [$die yMin]] + 5.4}]

# Ways across: the end columns and the channels between partitions
set crossings [list $column_x [expr {$die_width - $column_x}]]
set partition_spans {}
foreach iterm $partition_pins {
  set box [[$iterm getInst] getBBox]
  lappend partition_spans [list [to_um [$box xMin]] [to_um [$box xMax]]]
}
set partition_spans [lsort -real -index 0 $partition_spans]
foreach left [lrange $partition_spans 0 end-1] right [lrange $partition_spans 1 end] {
  set gap [expr {[lindex $right 0] - [lindex $left 1]}]
  if {$gap > 4.0} {
    lappend crossings [expr {([lindex $right 0] + [lindex $left 1]) / 2.0}]
  }
}
puts "south crossings at x = [lmap x $crossings {format %.1f $x}] um"

proc item_tap {key} {
  global items split_net split_x
  if {[dict get $items $key kind] ne "group"} {
    return [list $split_net $split_x]
  }
  return [nearest_tap [dict get $items $key x]]
}

# Corners of an item's way from its tap
proc item_way {key} {
  global items branch_y south_y north_edge crossings
  lassign [item_tap $key] source tap_x
  set box [[dict get $items $key input] getBBox]
  set load_x [to_um [expr {([$box xMin] + [$box xMax]) / 2}]]
  set load_y [to_um [expr {([$box yMin] + [$box yMax]) / 2}]]
  if {$load_y > $north_edge - 1.0} {
    return [list [list $tap_x $branch_y] [list $load_x $branch_y]]
  }
  set best ""
  foreach x $crossings {
    set cost [expr {abs($x - $tap_x) + abs($x - $load_x)}]
    if {$best eq "" || $cost < $best_cost} {
      set best $x
      set best_cost $cost
    }
  }
  return [list [list $tap_x $branch_y] [list $best $branch_y] [list $best $south_y] [list $load_x $south_y]]
}

# Carrying buffers along the way: at its corners, and at most carry_length
# apart on the corridor legs. The crossing leg has none.
proc carry_points {way} {
  global carry_length south_y branch_y
  set points {}
  foreach from [lrange $way 0 end-1] to [lrange $way 1 end] {
    lassign $from x0 y0
    lassign $to x1 y1
    set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    if {$length < 0.5} continue
    if {$x0 == $x1} {
      lappend points [list $x1 $y1]
      continue
    }
    set count [expr {max(1, int(ceil($length / $carry_length)))}]
    for {set index 1} {$index <= $count} {incr index} {
      lappend points [list [expr {$x0 + ($x1 - $x0) * $index / double($count)}] $y1]
    }
  }
  if {![llength $points]} {
    set points [list [lindex $way end]]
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
