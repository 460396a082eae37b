# Post-tree power of one level at TT from the workload's gate-level activity
# Run by scripts/stage_power.sh: STEP netlist writes the level's netlist,
# STEP power reads the window's waveform and reports.

set level $::env(LEVEL)
set database $::env(DATABASE)
set step $::env(STEP)
source flow/common.tcl

proc fail {reason} {
  puts "ERROR stage_power: $reason"
  exit 1
}

if {![file exists $database]} {
  fail "$database is missing"
}

# Netlist of the level
if {$step eq "netlist"} {
  read_db $database
  write_signal_netlist $::env(NETLIST)
  puts "stage_power: wrote $::env(NETLIST)"
  exit 0
}

# Views at the typical corner
# The top reads its partitions' views from the build folder of its database.
set build_root [file dirname [file dirname $database]]
foreach lib [concat [corner_libs TT] $macro_libs] {
  read_liberty $lib
}
if {$level eq "naos_vd"} {
  foreach lib [lindex [block_views $build_root TT] 1] {
    if {![file exists $lib]} {
      fail "$lib is missing"
    }
    read_liberty $lib
  }
}
read_db $database

set out $::env(OUT)
set vcd $::env(VCD)
set scope $::env(SCOPE)
set start_ns $::env(START_NS)
set end_ns $::env(END_NS)
set power_root $::env(POWER_ROOT)
set stage [file rootname [file tail $database]]
set window_s [expr {($end_ns - $start_ns) * 1e-9}]

# Parasitics
# A routed database is read with the SPEF beside it, any other with
# placement estimates. The clock wires run on M5, as in the flow's tree sessions.
source $platform_dir/setRC.tcl
set ::clock_tree_built 1
read_sdc constraints/$level.func.sdc
set_wire_rc -clock -layer M5
set spef [file rootname $database].spef
if {[file exists $spef]} {
  read_spef $spef
  set parasitics "SPEF [file tail $spef]"
} else {
  estimate_parasitics -placement
  set parasitics "placement estimates"
}

# Activity of the window
read_vcd -scope $scope $vcd
sta::redirect_string_begin
report_activity_annotation
set annotation [sta::redirect_string_end]
set pins 0
set annotated 0
foreach line [split $annotation \n] {
  if {[string trim $line] eq ""} {
    continue
  }
  if {![regexp {^\s*(\S+)\s+(\d+)\s*$} $line -> origin count]} {
    fail "unread line of the annotation report: '$line'"
  }
  incr pins $count
  if {$origin eq "vcd"} {
    incr annotated $count
  }
}
if {$pins == 0} {
  fail "the annotation report lists no pin"
}
set annotated_pct [expr {100.0 * $annotated / $pins}]
puts [format "stage_power: %d of %d pins annotated from the simulation (%.1f%%)" $annotated $pins $annotated_pct]

# Power by group
# design_power lists internal, switching, leakage and total of the design
# and then of each group, in watts.
report_power
set groups {total sequential combinational clock macro pad}
set figures [sta::design_power [sta::cmd_scene]]
if {[llength $figures] != 4 * [llength $groups]} {
  fail "design_power gives [llength $figures] figures, not [expr {4 * [llength $groups]}]"
}
proc milliwatts {figures what} {
  set values {}
  foreach value $figures {
    if {![string is double -strict $value] || $value < 0.0 || $value > 10.0} {
      fail "$what: unread figure '$value'"
    }
    lappend values [expr {$value * 1e3}]
  }
  return $values
}
array set power {}
foreach group $groups {
  set index [expr {4 * [lsearch $groups $group]}]
  set power($group) [milliwatts [lrange $figures $index [expr {$index + 3}]] $group]
}
set sum 0.0
foreach group [lrange $groups 1 end] {
  set sum [expr {$sum + [lindex $power($group) 3]}]
}
if {abs($sum - [lindex $power(total) 3]) > 1e-3 * [lindex $power(total) 3] + 1e-6} {
  fail [format "the groups add up to %.4f mW, the total reads %.4f mW" $sum [lindex $power(total) 3]]
}

# Figures file
file mkdir $out
file delete $out/$stage.txt
set file [open $out/$stage.txt.part w]
puts $file "# Power figures of scripts/stage_power.sh (TT, gate-level workload activity), not sign-off's"
puts $file "level $level"
puts $file "stage $stage"
puts $file "database [file normalize $database]"
puts $file "parasitics $parasitics"
puts $file "window_ns $start_ns $end_ns"
puts $file [format "pins_annotated %d %d %.2f" $annotated $pins $annotated_pct]
puts $file "# group internal switching leakage total (mW)"
foreach group $groups {
  puts $file [format "power_mw %-14s %9.4f %9.4f %9.4f %9.4f" $group {*}$power($group)]
}

proc power_table {title rows} {
  puts $title
  puts [format "  %-14s %10s %10s %10s %10s" group internal switching leakage total]
  foreach {group values} $rows {
    puts [format "  %-14s %10.4f %10.4f %10.4f %10.4f" $group {*}$values]
  }
}
set rows {}
foreach group [lrange $groups 1 end] {
  lappend rows $group $power($group)
}
lappend rows total $power(total)
power_table "stage_power: $level $stage at TT (mW)" $rows

# SRAMs and their clock pins
# Each clock pin's toggles in the activity that the power is computed from
# must match its toggles in the waveform, which a pin taken as an ideal clock
# would not if its gate ever closed.
set handle [open $::env(SRAM_CLOCKS)]
while {[gets $handle line] >= 0} {
  if {![regexp {^(\S+) (\d+)$} $line -> pin count]} {
    fail "unread line of $::env(SRAM_CLOCKS): '$line'"
  }
  set simulated($pin) $count
}
close $handle
set clock_pins [dict create \
  fakeram_256x64 {clk} fakeram7_256x32 {clk} fakeregfile_128x64 {wclk rclk} fakeregfile_64x64 {wclk rclk}]
set srams 0
puts $file "# SRAM instance, master, internal switching leakage total (mW)"
puts "stage_power: SRAMs (mW) and their clock pins' toggles in the window"
foreach master [dict keys $clock_pins] {
  foreach inst [get_cells -quiet -filter "ref_name == $master"] {
    incr srams
    set name [get_full_name $inst]
    set values [milliwatts [sta::instance_power $inst [sta::cmd_scene]] $name]
    puts $file [format "sram_mw %s %s %9.4f %9.4f %9.4f %9.4f" $name $master {*}$values]
    puts [format "  %-40s %-18s internal %7.4f switching %7.4f leakage %7.4f total %7.4f" $name $master {*}$values]
    foreach port [dict get $clock_pins $master] {
      set pin [get_pins -quiet -of_objects $inst -filter "lib_pin_name == $port"]
      if {[llength $pin] != 1} {
        fail "$name has no pin $port"
      }
      lassign [get_property $pin activity] density duty origin
      if {![string is double -strict $density]} {
        fail "$name/$port: unread activity '[get_property $pin activity]'"
      }
      set toggles [expr {round($density * $window_s)}]
      if {![info exists simulated($name/$port)]} {
        fail "$name/$port is not in the waveform"
      }
      puts $file [format "sram_clock_toggles %s/%s %d %s %d" $name $port $toggles $origin $simulated($name/$port)]
      puts [format "    %-6s %6d toggles (%s), %d in the waveform" $port $toggles $origin $simulated($name/$port)]
      if {abs($toggles - $simulated($name/$port)) > 1} {
        fail "$name/$port: the power takes $toggles toggles, the waveform has $simulated($name/$port)"
      }
    }
  }
}
if {$srams == 0} {
  puts "  none at this level"
}

# Slice at the top
# The partitions are boxes here, so their power comes from their own runs
# of this script over the same window: staging once and the lane four times.
set summary [format "total %.2f mW (sequential %.2f, combinational %.2f, clock %.2f, macro %.2f, pad %.2f)" \
  [lindex $power(total) 3] [lindex $power(sequential) 3] [lindex $power(combinational) 3] \
  [lindex $power(clock) 3] [lindex $power(macro) 3] [lindex $power(pad) 3]]
if {$level eq "naos_vd"} {
  array set copies {vd_staging 1 vd_lane 4}
  array set slice {}
  foreach group $groups {
    set slice($group) $power($group)
  }
  foreach partition {vd_staging vd_lane} {
    set source $power_root/$partition/stage_power/$stage.txt
    if {![file exists $source]} {
      fail "$source is missing: run this script on $partition's $stage first"
    }
    set handle [open $source]
    set found {}
    while {[gets $handle line] >= 0} {
      if {[regexp {^window_ns (\S+) (\S+)$} $line -> first last]} {
        if {$first != $start_ns || $last != $end_ns} {
          fail "$source covers $first-$last ns, not $start_ns-$end_ns ns"
        }
        lappend found window
      } elseif {[regexp {^power_mw (\S+) +(\S+) +(\S+) +(\S+) +(\S+)$} $line -> group internal switching leakage total]} {
        set values [list $internal $switching $leakage $total]
        foreach value $values {
          if {![string is double -strict $value]} {
            fail "$source: unread figure '$value' of $group"
          }
        }
        set partition_power($partition,$group) $values
        set added {}
        foreach mine $slice($group) theirs $values {
          lappend added [expr {$mine + $copies($partition) * $theirs}]
        }
        set slice($group) $added
        lappend found $group
      } elseif {[regexp {^summary } $line]} {
        lappend found summary
      }
    }
    close $handle
    foreach wanted [concat window $groups summary] {
      if {$wanted ni $found} {
        fail "$source has no $wanted line"
      }
    }
  }
  set rows {}
  foreach group [lrange $groups 1 end] {
    lappend rows $group $slice($group)
  }
  lappend rows total $slice(total)
  power_table "stage_power: slice $stage, the top's own with staging and four lanes (mW)" $rows
  foreach group $groups {
    puts $file [format "slice_power_mw %-14s %9.4f %9.4f %9.4f %9.4f" $group {*}$slice($group)]
  }
  set summary [format "own total %.2f mW, slice %.2f mW (staging %.2f, 4 x lane %.2f; slice clock %.2f, macro %.2f)" \
    [lindex $power(total) 3] [lindex $slice(total) 3] [lindex $partition_power(vd_staging,total) 3] \
    [lindex $partition_power(vd_lane,total) 3] [lindex $slice(clock) 3] [lindex $slice(macro) 3]]
}

if {$annotated_pct < 95.0} {
  close $file
  file delete $out/$stage.txt.part
  fail [format "only %.1f%% of the pins are annotated from the simulation, under 95%%" $annotated_pct]
}
set line [format "stage_power %s %s: %s window %s-%s ns, pins annotated %.1f%%" \
  $level $stage $summary $start_ns $end_ns $annotated_pct]
puts $file "summary $line"
close $file
file rename -force $out/$stage.txt.part $out/$stage.txt
puts "stage_power: wrote $out/$stage.txt"
