# Flat timing of the whole hierarchy at one corner and mode
# Each level's netlist and parasitics are its sign-off run's (under
# build/signoff/LEVEL: layout/final.v and parasitics/CORNER.spef), so that
# every level is timed on the same extraction as in sign-off. NETLIST_DIR
# instead reads LEVEL/final.v and LEVEL/final.spef of the flow below it.
# NO_PARASITICS=1 times the netlists without wires; such a run is a trial
# of the script and never a sign-off figure.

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
    set netlist($level) build/signoff/$level/layout/final.v
    set spef($level) build/signoff/$level/parasitics/$corner.spef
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
set sdc constraints/naos_vd.$mode.sdc
if {![file exists $sdc]} {
  lappend missing $sdc
}
if {[llength $missing]} {
  foreach file $missing {
    puts "ERROR flat_timing: $file is missing"
  }
  exit 1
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

# Unannotated nets show parasitics that did not reach a level
if {$parasitics} {
  report_parasitic_annotation
}

set setup_wns [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold_wns [sta::time_sta_ui [sta::worst_slack_cmd min]]
set setup_tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
set hold_tns [sta::time_sta_ui [sta::total_negative_slack_cmd min]]

report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -digits 1
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded -digits 1

set failures 0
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
