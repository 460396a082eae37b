# SRAM clock pins of one level: each gated pin behind its gate and a buffer
# A gated pin's net is driven by a buffer whose input is the output of the
# ICG of that pin alone; the gate's clock pin hangs on the ungated tree, its
# enable on logic and its test enable on a net. A free pin (the survivor
# memories) is driven by a buffer of the ungated tree. PROBE=ungate first
# moves one gated pin onto its gate's clock net, as a tree script that takes
# pins off their gates would, and the check must then fail.

set level $::env(LEVEL)
set database $::env(DATABASE)
source flow/common.tcl

# Pins by level: gated and free
set expected [dict create \
  vd_staging {gated 16 free 0} \
  vd_lane {gated 3 free 2} \
  naos_vd {gated 0 free 0}]

if {![dict exists $expected $level]} {
  puts "ERROR gated_clocks: no pin counts for level $level"
  exit 1
}
read_level_database $level $database gated_clocks
set block [ord::get_db_block]

proc driver_of {net} {
  if {$net eq "NULL"} {
    return ""
  }
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers $iterm
    }
  }
  if {[llength $drivers] != 1} {
    return ""
  }
  return [lindex $drivers 0]
}

proc master_of {iterm} {
  return [[[$iterm getInst] getMaster] getName]
}

proc pin_name {iterm} {
  return [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
}

# SRAM clock pins
set sram_pins {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] || ![string match fake* [$master getName]]} continue
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] in {clk rclk wclk}} {
      lappend sram_pins $iterm
    }
  }
}

# Probe: one gated pin taken off its gate
if {[info exists ::env(PROBE)] && $::env(PROBE) eq "ungate"} {
  foreach iterm $sram_pins {
    set buffer [driver_of [$iterm getNet]]
    if {$buffer eq ""} continue
    set gate [driver_of [[[$buffer getInst] findITerm A] getNet]]
    if {$gate eq "" || ![string match ICG* [master_of $gate]]} continue
    set tree_net [[[$gate getInst] findITerm CLK] getNet]
    $iterm disconnect
    $iterm connect $tree_net
    puts "probe: [pin_name $iterm] moved onto [$tree_net getName], the gate's clock net"
    break
  }
}

# Ungated tree: nets reached from the clock port through buffers and inverters
set tree_nets {}
set nets [list [[$block findBTerm clk] getNet]]
while {[llength $nets]} {
  set nets [lassign $nets net]
  if {[dict exists $tree_nets [$net getName]]} continue
  dict set tree_nets [$net getName] 1
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] || ![regexp {^(BUF|INV|CKINV)} [master_of $iterm]]} continue
    set output [[$iterm getInst] findITerm Y]
    if {$output ne "NULL" && [$output getNet] ne "NULL"} {
      lappend nets [$output getNet]
    }
  }
}

proc on_tree {net} {
  global tree_nets
  return [expr {$net ne "NULL" && [dict exists $tree_nets [$net getName]]}]
}

# Each pin
set faults {}
set gated 0
set free 0
foreach iterm $sram_pins {
  set name [pin_name $iterm]
  set net [$iterm getNet]
  set buffer [driver_of $net]
  if {$buffer eq "" || ![string match BUF* [master_of $buffer]]} {
    lappend faults "$name is not driven by one buffer"
    continue
  }
  if {[llength [$net getITerms]] != 2} {
    lappend faults "$name shares its buffer [[$buffer getInst] getName] with other loads"
  }
  set input_net [[[$buffer getInst] findITerm A] getNet]
  set gate [driver_of $input_net]
  if {$gate ne "" && [string match ICG* [master_of $gate]]} {
    set gate_inst [$gate getInst]
    if {[llength [$input_net getITerms]] != 2} {
      lappend faults "$name: gate [$gate_inst getName] drives more than its buffer"
    }
    if {![on_tree [[$gate_inst findITerm CLK] getNet]]} {
      lappend faults "$name: gate [$gate_inst getName] has its clock pin off the ungated tree"
    }
    foreach enable {ENA SE} {
      set enable_driver [driver_of [[$gate_inst findITerm $enable] getNet]]
      if {$enable_driver eq "" && [[[$gate_inst findITerm $enable] getNet] getBTerms] eq ""} {
        lappend faults "$name: gate [$gate_inst getName] has no driver on $enable"
      } elseif {$enable_driver ne "" && [string match TIE* [master_of $enable_driver]]} {
        lappend faults "$name: gate [$gate_inst getName] has $enable tied"
      }
    }
    incr gated
    puts [format "gated %-44s buffer %-24s gate %s" $name [[$buffer getInst] getName] [$gate_inst getName]]
  } elseif {[on_tree $input_net]} {
    incr free
    puts [format "free  %-44s buffer %s" $name [[$buffer getInst] getName]]
  } else {
    lappend faults "$name: its buffer is driven neither by a gate nor by the ungated tree"
  }
}

# Counts against the level's
set want_gated [dict get $expected $level gated]
set want_free [dict get $expected $level free]
if {$gated != $want_gated} {
  lappend faults "$gated gated SRAM clock pins, $want_gated expected"
}
if {$free != $want_free} {
  lappend faults "$free free SRAM clock pins, $want_free expected"
}
foreach fault $faults {
  puts "FAIL gated_clocks: $fault"
}
if {[llength $faults]} {
  exit 1
}
puts "PASS gated_clocks: $level [file tail $database], $gated gated and $free free SRAM clock pins"
