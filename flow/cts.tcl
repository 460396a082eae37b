# Clock tree, SRAM clocks on early taps, timing repair after the tree
source flow/corners.tcl
open_corners $build/3_place.odb
bar_hold_cells

# SRAM clock pins leave the clock net
# The tree builder would put the SRAMs on a macro tree of their own, far
# from the registers' arrival. They join the register tree after it is
# built instead. A pin behind its port's clock gate stays on the gate, and
# the gate's clock pin leaves the net in its place.
set block [ord::get_db_block]
set sram_clock_pins {}
set sram_gates {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$iterm isInputSignal] || [[$iterm getMTerm] getName] ni {clk rclk wclk}} continue
    set gate ""
    foreach driver [$net getITerms] {
      if {[$driver isOutputSignal] && [string match ICG* [[[$driver getInst] getMaster] getName]]} {
        set gate [$driver getInst]
      }
    }
    lappend sram_clock_pins $iterm
    lappend sram_gates $gate
    if {$gate eq ""} {
      $iterm disconnect
    } else {
      [$gate findITerm CLK] disconnect
    }
  }
}
puts "SRAM clock pins off the tree: [llength $sram_clock_pins], [llength [lsearch -all -not $sram_gates {}]] of them behind a gate"

# Register tree
# Clusters are small enough for 60 ps at the register clock pins at TT,
# within 80 ps at SS. The buffers are LVT: the tree splits at the clock
# port, so launch and capture share no buffer and each side of a path
# takes its 5% derate over the whole insertion delay, which LVT shortens.
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
repair_clock_inverters
clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_L -buf_list $clock_buffers \
  -sink_clustering_enable -sink_clustering_size 16 -sink_clustering_max_diameter 40 \
  -repair_clock_nets
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Early taps for the SRAMs
# Each SRAM clock pin gets a buffer of its own beside the pin, driven from
# the tree net that brings the pin nearest the registers' mean arrival at
# SS less the early offset. Inputs of the SRAMs then gain hold room and
# their reads setup room. The delay from tap to pin is measured and the
# choice made again, three times.
set sram_early 40.0

# Late arrivals: the slow corner's, which the flow times setup at
proc mean_register_arrival {} {
  set arrivals {}
  foreach pin [sta::all_registers -clock_pins] {
    if {[[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} continue
    lappend arrivals [get_property $pin arrival_max_rise]
  }
  return [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
}

proc pin_arrival {iterm} {
  set name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  return [get_property [get_pins $name] arrival_max_rise]
}

# Taps are buffer outputs of the ungated tree, found from the clock port
# through buffers alone, since a branch behind a clock gate stops.
proc clock_taps {block} {
  set taps {}
  set nets [list [[$block findBTerm clk] getNet]]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || ![string match BUF* [[$inst getMaster] getName]]} continue
      if {[string match sram_clock_tap_* [$inst getName]]} continue
      set output [[$inst findITerm Y] getNet]
      if {$output eq "NULL"} continue
      set arrival [get_property [get_pins [$inst getName]/Y] arrival_max_rise]
      lappend taps [list $output $arrival {*}[$inst getLocation] [$inst getName]]
      lappend nets $output
    }
  }
  if {![llength $taps]} {
    error "no clock buffer found for the SRAM taps"
  }
  return $taps
}

# An SRAM clock pin is 25 fF. A BUFx4 drove it at 106 ps at SS, over the
# 80 ps clock limit, so the tap buffer is a BUFx12f.
# A gated pin gets the chain tap, gate, BUFx12f beside the pin: the ICGx1
# alone would give about 330 ps of slew at SS into the pin. The tap then
# drives only the gate's clock pin and moves up the tree by the gate's and
# buffer's delay, which the passes below measure. The three stand in one
# column beside the pin: spread out from the macro, they crowded staging's
# north-west channel, where an output net then went 80 um round.
set tap_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set tap_buffers {}
foreach iterm $sram_clock_pins gate $sram_gates {
  set inst [$iterm getInst]
  set pin_box [$iterm getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set macro_box [$inst getBBox]
  if {abs($pin_x - [$macro_box xMin]) < abs($pin_x - [$macro_box xMax])} {
    set buffer_x [expr {[$macro_box xMin] - [ord::microns_to_dbu 3.0]}]
  } else {
    set buffer_x [expr {[$macro_box xMax] + [ord::microns_to_dbu 3.0]}]
  }
  set index [llength $tap_buffers]
  set buffer [odb::dbInst_create $block $tap_master sram_clock_tap_$index]
  set tap_net [odb::dbNet_create $block sram_clock_tap_net_$index]
  $tap_net setSigType CLOCK
  [$buffer findITerm Y] connect $tap_net
  if {$gate eq ""} {
    $iterm connect $tap_net
    $buffer setLocation $buffer_x $pin_y
    set tap_delay($buffer) 40.0
  } else {
    set drive [odb::dbInst_create $block $tap_master sram_clock_drive_$index]
    set drive_net [odb::dbNet_create $block sram_clock_drive_net_$index]
    $drive_net setSigType CLOCK
    [$iterm getNet] setSigType CLOCK
    [$drive findITerm A] connect [$iterm getNet]
    $iterm disconnect
    $iterm connect $drive_net
    [$drive findITerm Y] connect $drive_net
    [$gate findITerm CLK] connect $tap_net
    $drive setLocation $buffer_x $pin_y
    $drive setPlacementStatus PLACED
    $gate setLocation $buffer_x [expr {$pin_y + $row_height}]
    $gate setPlacementStatus PLACED
    $buffer setLocation $buffer_x [expr {$pin_y - $row_height}]
    set tap_delay($buffer) 100.0
  }
  $buffer setPlacementStatus PLACED
  lappend tap_buffers $buffer
}
global_connect

# The delay from tap to pin is taken as a fixed part, measured on the
# previous pass, and 0.4 ps a micron of wire from the tap.
set wire_delay 0.4
foreach pass {1 2 3 4} {
  set goal [expr {[mean_register_arrival] - $sram_early}]
  puts [format "pass %d: SRAM clock goal %.1f ps at SS" $pass $goal]
  set taps [clock_taps $block]
  foreach buffer $tap_buffers iterm $sram_clock_pins {
    lassign [$buffer getLocation] buffer_x buffer_y
    # Score: arrival error plus 1 ps a micron. At 0.1 ps a micron two of
    # staging's taps hung from a level-2 net far away, at 85 ps of slew on
    # their inputs at SS.
    set best ""
    set best_score 1e9
    foreach tap $taps {
      lassign $tap net arrival x y
      set distance [ord::dbu_to_microns [expr {abs($x - $buffer_x) + abs($y - $buffer_y)}]]
      set predicted [expr {$arrival + $tap_delay($buffer) + $wire_delay * $distance}]
      set score [expr {abs($predicted - $goal) + 1.0 * $distance}]
      if {$score < $best_score} {
        set best_score $score
        set best $tap
        set tap_wire($buffer) $distance
      }
    }
    set input [$buffer findITerm A]
    if {[$input getNet] ne "NULL"} {
      $input disconnect
    }
    $input connect [lindex $best 0]
    set tap_driver($buffer) [lindex $best 4]
  }
  if {$pass == 1} {
    detailed_placement
  }
  estimate_parasitics -placement
  set mean_arrival [mean_register_arrival]
  foreach buffer $tap_buffers iterm $sram_clock_pins {
    set arrival [pin_arrival $iterm]
    set from_tap [expr {$arrival - [get_property [get_pins $tap_driver($buffer)/Y] arrival_max_rise]}]
    set tap_delay($buffer) [expr {$from_tap - $wire_delay * $tap_wire($buffer)}]
    puts [format "pass %d: SRAM clock %s/%s from %s at %.1f ps, %.1f ps before the registers' mean (%.1f ps)" \
      $pass [[$iterm getInst] getName] [[$iterm getMTerm] getName] \
      [[[$buffer findITerm A] getNet] getName] $arrival [expr {$mean_arrival - $arrival}] $mean_arrival]
  }
}

# Budgets against the built tree
read_constraints_after_tree
report_stage 4_1_tree

# Repair: slew and load, then setup at SS, then hold at FF with the hold
# cells freed. The hold margin keeps 6 ps for flat timing, where a block's
# hold reads 4 to 6 ps worse than alone, and about as much again for what
# routing and sign-off's extraction take (global_route.tcl).
repair_design
repair_timing -setup -setup_margin 10 -repair_tns 100
free_hold_cells
repair_timing -hold -hold_margin 12
bar_hold_cells
estimate_parasitics -placement
mend_hold 12 cts
estimate_parasitics -placement
mend_hold 12 cts
detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
report_stage 4_cts
save_stage $build/4_cts.odb
