# Flat timing of the whole hierarchy at one corner and mode
# Each level's netlist and parasitics are its sign-off run's (under
# build/signoff/LEVEL: layout/final.v and parasitics/CORNER.spef), so that
# every level is timed on the same extraction as in sign-off. NETLIST_DIR
# instead reads LEVEL/final.v and LEVEL/final.spef of the flow below it.
# NO_PARASITICS=1 times the netlists without wires. Such a run is a trial
# of the script, so it always fails.

set corner $::env(CORNER)
set mode func
if {[info exists ::env(MODE)]} {
  set mode $::env(MODE)
}
set netlist_dir ""
if {[info exists ::env(NETLIST_DIR)]} {
  set netlist_dir $::env(NETLIST_DIR)
}
set parasitics [expr {![info exists ::env(NO_PARASITICS)] || $::env(NO_PARASITICS) ne "1"}]
# STEPPING b0 times the B0 hierarchy: the levels' B0 sign-off runs
# (build/signoff/LEVEL_b0) against the top's B0 constraints.
set stepping a0
if {[info exists ::env(STEPPING)]} {
  set stepping $::env(STEPPING)
}
if {$stepping ni {a0 b0}} {
  puts "ERROR flat_timing: stepping '$stepping' is not a0 or b0"
  exit 1
}
set run_suffix [expr {$stepping eq "b0" ? "_b0" : ""}]
set sdc_step [expr {$stepping eq "b0" ? ".b0" : ""}]
source flow/common.tcl

if {$corner ni {SS FF}} {
  puts "ERROR flat_timing: corner '$corner' is not SS or FF"
  exit 1
}
if {$mode ni {func shift}} {
  puts "ERROR flat_timing: mode '$mode' is not func or shift"
  exit 1
}

# Inputs, all checked before anything is read
set levels [concat $block_names naos_vd]
set missing {}
foreach level $levels {
  if {$netlist_dir eq ""} {
    set netlist($level) build/signoff/$level$run_suffix/layout/final.v
    set spef($level) build/signoff/$level$run_suffix/parasitics/$corner.spef
  } else {
    set netlist($level) $netlist_dir/$level/final.v
    set spef($level) $netlist_dir/$level/final.spef
  }
  set files [list $netlist($level)]
  if {$parasitics} {
    lappend files $spef($level)
  }
  foreach file $files {
    if {![file exists $file]} {
      lappend missing $file
    }
  }
}
set sdc constraints/naos_vd$sdc_step.$mode.sdc
if {![file exists $sdc]} {
  lappend missing $sdc
}
if {[llength $missing]} {
  foreach file $missing {
    puts "ERROR flat_timing: $file is missing"
  }
  exit 1
}

# Each sign-off export must be of the level's current database: a run once
# timed release 1.0's top, left in build/signoff/naos_vd_b0, with the 1.1
# partitions. The run's report gives the database's checksum.
if {$netlist_dir eq ""} {
  package require json
  set stale 0
  foreach level $levels {
    set report build/signoff/$level$run_suffix/report.json
    set database [expr {$stepping eq "b0" ? "build/$level/b0/final.odb" : "build/$level/final.odb"}]
    if {![file exists $report] || ![file exists $database]} {
      puts "ERROR flat_timing: $report or $database is missing"
      set stale 1
      continue
    }
    set file [open $report]
    set inputs [dict get [json::json2dict [read $file]] inputs]
    close $file
    if {![dict exists $inputs $database]} {
      puts "ERROR flat_timing: $report was not made from $database"
      set stale 1
    } elseif {[dict get $inputs $database] ne [lindex [exec sha256sum $database] 0]} {
      puts "ERROR flat_timing: $report was made from another $database than the current one"
      set stale 1
    }
  }
  if {$stale} {
    exit 1
  }
}

# Cells and macros only: the partitions' own Liberty views are not read,
# so that they link as modules from their netlists
foreach lib [concat [corner_libs $corner] $macro_libs] {
  read_liberty $lib
}
foreach level $levels {
  read_verilog $netlist($level)
}
link_design naos_vd

# Partition instances
set instances {}
foreach partition $block_names {
  set cells [get_cells -filter "ref_name == $partition" *]
  if {[llength $cells] == 0} {
    puts "ERROR flat_timing: no instance of $partition in naos_vd"
    exit 1
  }
  foreach cell $cells {
    lappend instances [list [get_full_name $cell] $partition]
  }
}
if {[llength $instances] != 5} {
  puts "ERROR flat_timing: [llength $instances] partition instances, not 5"
  exit 1
}

# Parasitics
if {$parasitics} {
  read_spef $spef(naos_vd)
  foreach instance $instances {
    lassign $instance path partition
    read_spef -path $path $spef($partition)
  }
} else {
  puts "note: no parasitics read, so wires are ideal and the slack is no sign-off figure"
}

# Constraints of the top, with the clocks propagated through every tree
set ::clock_tree_built 1
read_sdc $sdc

# Drivers without parasitics
# report_parasitic_annotation also lists drivers whose net has no load, such
# as the tree's dummy loads (clkload*) and unused SRAM read bits. Those time
# nothing and are only counted. Every other driver it lists fails the run,
# and so does a name in its report that does not resolve.
set owners naos_vd
foreach instance $instances {
  lappend owners [lindex $instance 0]
}
set annotation_failures 0
if {$parasitics} {
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set annotation [sta::redirect_string_end]

  set section ""
  set listed 0
  set stated 0
  set unloaded {}
  set unannotated {}
  set partial {}
  set unresolved {}
  foreach line [split $annotation \n] {
    set name [string trim $line]
    if {$name eq ""} {
      continue
    }
    if {[regexp {^Found (\d+) (unannotated|partially unannotated) drivers\.$} $line -> count section]} {
      incr stated $count
      continue
    }
    if {$section eq "" || ![regexp {^( +)\S} $line -> indent] || [string length $indent] > 2} {
      lappend unresolved $name
      continue
    }

    # A partially annotated driver is followed by its loads, one level deeper
    if {[string length $indent] == 2} {
      if {$section ne "partially unannotated" || [llength $partial] == 0} {
        lappend unresolved $name
      } elseif {![string match "* (load *)" [lindex $partial end]]} {
        lset partial end "[lindex $partial end] (load $name)"
      }
      continue
    }
    incr listed
    if {$section eq "partially unannotated"} {
      lappend partial $name
      continue
    }

    # A port's net is taken by the port's name, as the netlists write it
    set pin [get_pins -quiet $name]
    if {$pin ne ""} {
      set net [get_nets -quiet -of_objects $pin]
    } elseif {[get_ports -quiet $name] ne "" && [get_nets -quiet $name] ne ""} {
      set net [get_nets -quiet $name]
    } else {
      lappend unresolved $name
      continue
    }
    set loads 0
    if {$net ne "" && $net ne "NULL"} {
      set iterator [$net connected_pin_iterator]
      while {[$iterator has_next]} {
        if {[[$iterator next] is_load]} {
          incr loads
        }
      }
      $iterator finish
    }
    if {$loads == 0} {
      lappend unloaded $name
    } else {
      lappend unannotated $name
    }
  }
  set miscounted [expr {$listed != $stated}]
  if {$miscounted} {
    puts "ERROR flat_timing: the annotation report lists $listed drivers and counts $stated"
  }

  foreach {kind names} [list "without parasitics" $unannotated \
      "with parasitics that miss a load" $partial \
      "in the annotation report not resolved" $unresolved] {
    if {[llength $names] == 0} {
      continue
    }
    array unset share
    foreach name $names {
      set first [lindex [split $name /] 0]
      if {[string first / $name] < 0 || $first ni $owners} {
        set first naos_vd
      }
      incr share($first)
    }
    set shares {}
    foreach owner [lsort [array names share]] {
      lappend shares "$share($owner) in $owner"
    }
    puts "ERROR flat_timing: [llength $names] drivers $kind ([join $shares {, }]), such as:"
    foreach name [lrange $names 0 19] {
      puts "  driver $name"
    }
  }
  if {[llength $unloaded]} {
    puts "note: [llength $unloaded] drivers with no load have no parasitics and time nothing, such as [lindex $unloaded 0]"
  }
  set annotation_failures [expr {[llength $unannotated] + [llength $partial] + [llength $unresolved] + $miscounted}]
  if {$annotation_failures} {
    puts "FAIL flat_timing $mode $corner parasitics: $annotation_failures drivers of loaded nets are not fully annotated"
  } else {
    puts "PASS flat_timing $mode $corner parasitics: every driver of a loaded net is annotated"
  }
} else {
  puts "FAIL flat_timing $mode $corner parasitics: none read"
  set annotation_failures 1
}

set setup_wns [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold_wns [sta::time_sta_ui [sta::worst_slack_cmd min]]
set setup_tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
set hold_tns [sta::time_sta_ui [sta::total_negative_slack_cmd min]]

report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -digits 1
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded -digits 1

# Worst slack by level
# An endpoint belongs to the partition instance its name starts with, so the
# hold of each partition can be set against its own sign-off.
foreach owner $owners {
  set worst(setup,$owner) INF
  set worst(hold,$owner) INF
}
foreach pin [sta::endpoints] {
  set name [get_full_name $pin]
  set owner naos_vd
  set first [lindex [split $name /] 0]
  if {$first in $owners && [string first / $name] > 0} {
    set owner $first
  }
  foreach {check property} {setup slack_max hold slack_min} {
    set slack [get_property $pin $property]
    if {$slack eq "INF"} {
      continue
    }
    if {$worst($check,$owner) eq "INF" || $slack < $worst($check,$owner)} {
      set worst($check,$owner) $slack
    }
  }
}
foreach check {setup hold} {
  foreach owner $owners {
    set slack $worst($check,$owner)
    if {$slack ne "INF"} {
      set slack [format "%.1f ps" $slack]
    }
    puts "level flat_timing $mode $corner $check $owner: $slack"
  }
}

set failures $annotation_failures
foreach {check wns tns} [list setup $setup_wns $setup_tns hold $hold_wns $hold_tns] {
  if {$wns >= 0} {
    set verdict PASS
  } else {
    set verdict FAIL
    incr failures
  }
  puts [format "%s flat_timing %s %s %s: WNS %.1f ps, TNS %.1f ps" $verdict $mode $corner $check $wns $tns]
}
exit [expr {$failures > 0}]
