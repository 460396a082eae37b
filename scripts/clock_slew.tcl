# Clock net slew at every pin of the clock tree, one corner and one mode
# The tree is traced from the clk port through buffers, inverters and the
# clock gates to its sinks: register and latch clock pins, SRAM clock pins
# and, at the top, the partitions' clock pins. Every pin on the way is read,
# drivers and loads. A final database is read with its extracted SPEF, any
# earlier one with parasitics estimated from placement.

set level $::env(LEVEL)
set database $::env(DATABASE)
set corner $::env(CORNER)
set mode $::env(MODE)
source flow/common.tcl
source $platform_dir/liberty_suppressions.tcl

set max_slew 80.0

# STEPPING b0 reads the B0 constraints (the same clock-net limit)
set sdc constraints/$level.$mode.sdc
if {[info exists ::env(STEPPING)] && $::env(STEPPING) eq "b0"} {
  set sdc constraints/$level.b0.$mode.sdc
}
set spef [file rootname $database].spef
set final [expr {[file tail [file rootname $database]] eq "final"}]
set needed [list $database $sdc]
if {$final} {
  lappend needed $spef
}
if {$level eq "naos_vd"} {
  lassign [block_views build $corner] block_lefs block_libs
  if {[info exists ::env(STEPPING)] && $::env(STEPPING) eq "b0"} {
    set block_lefs [lmap block $block_names {file join build $block b0 $block.lef}]
    set block_libs [lmap block $block_names {file join build $block b0 ${block}_$corner.lib}]
  }
  lappend needed {*}$block_lefs {*}$block_libs
}
foreach file $needed {
  if {![file exists $file]} {
    puts "ERROR clock_slew: $file is missing"
    exit 1
  }
}

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
foreach lib [concat [corner_libs $corner] $macro_libs] {
  read_liberty $lib
}
if {$level eq "naos_vd"} {
  foreach lef $block_lefs {
    read_lef $lef
  }
  foreach lib $block_libs {
    read_liberty $lib
  }
}
read_db $database
set block [ord::get_db_block]

# Clock tree from the port
proc is_sink {master pin} {
  if {[$master isBlock]} {
    return 1
  }
  return [regexp {^(SDF|DFF|DHL|DLL|ASYNC)} [$master getName]]
}

set clock_port [$block findBTerm clk]
if {$clock_port eq "NULL"} {
  puts "ERROR clock_slew: $level has no clk port"
  exit 1
}
set nets [list [$clock_port getNet]]
set seen {}
set pins {}
set sinks 0
set repeaters 0
while {[llength $nets]} {
  set net [lindex $nets 0]
  set nets [lrange $nets 1 end]
  if {[dict exists $seen [$net getName]]} {
    continue
  }
  dict set seen [$net getName] 1
  foreach iterm [$net getITerms] {
    lappend pins $iterm
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    set pin [[$iterm getMTerm] getName]
    if {[is_sink $master $pin]} {
      incr sinks
      continue
    }
    if {[string match ICG* [$master getName]] && $pin ne "CLK"} {
      continue
    }
    if {[regexp {^(BUF|INV|CKINV|HB)} [$master getName]]} {
      incr repeaters
    }
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend nets [$output getNet]
      }
    }
  }
}
if {$repeaters == 0} {
  puts "ERROR clock_slew: no clock tree in $database: clk reaches its $sinks sinks through no buffer"
  exit 1
}

# Timing views of the mode, with the clocks propagated
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
if {$final} {
  read_spef $spef
} else {
  source $platform_dir/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  puts "note: parasitics estimated from placement"
}

set worst 0.0
set worst_pin ""
set over 0
set over_pins {}
set unread {}
set gated(gate) {0.0 "" 0}
set gated(macro) {0.0 "" 0}
foreach iterm $pins {
  set name [$iterm getName]
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    lappend unread $name
    continue
  }
  set slew [get_property $pin slew_max]
  if {![string is double -strict $slew]} {
    lappend unread $name
    continue
  }

  # Gated SRAM clocks: each gate's output and each pin behind a gate
  set kind ""
  if {[$iterm isOutputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
    foreach load [[$iterm getNet] getITerms] {
      if {[string match sram_clock_drive_* [[$load getInst] getName]]} {
        set kind gate
      }
    }
  } elseif {[[[$iterm getInst] getMaster] isBlock]} {
    set driver [[$iterm getNet] getFirstOutput]
    if {$driver ne "NULL" && [string match sram_clock_drive_* [[$driver getInst] getName]]} {
      set kind macro
    }
  }
  if {$kind ne ""} {
    lassign $gated($kind) kind_worst kind_pin kind_count
    if {$slew > $kind_worst} {
      set kind_worst $slew
      set kind_pin [string map {\\ {}} $name]
    }
    set gated($kind) [list $kind_worst $kind_pin [incr kind_count]]
  }
  if {$slew > $max_slew} {
    incr over
    lappend over_pins [list $name $slew]
  }
  if {$slew > $worst} {
    set worst $slew
    set worst_pin [string map {\\ {}} $name]
  }
}
if {[llength $unread]} {
  puts "ERROR clock_slew: no slew at [llength $unread] pins, such as [lrange $unread 0 4]"
  exit 1
}

foreach entry [lrange [lsort -real -decreasing -index 1 $over_pins] 0 9] {
  puts [format "  %-60s %7.1f ps" [string map {\\ {}} [lindex $entry 0]] [lindex $entry 1]]
}
foreach {kind label} {gate "gate outputs" macro "gated SRAM clock pins"} {
  lassign $gated($kind) kind_worst kind_pin kind_count
  if {$kind_count} {
    puts [format "%s: worst %.1f ps at %s, %d pins" $label $kind_worst $kind_pin $kind_count]
  }
}
if {$over == 0} {
  set verdict PASS
} else {
  set verdict FAIL
}
puts [format "%s clock_slew %s %s %s: worst %.1f ps at %s, %d of %d pins over %.0f ps (%d sinks, %d buffers and inverters)" \
  $verdict $level $corner $mode $worst $worst_pin $over [llength $pins] $max_slew $sinks $repeaters]
exit [expr {$over > 0}]
