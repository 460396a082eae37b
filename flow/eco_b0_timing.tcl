# B0 timing figures of a level at one corner and mode, on its extracted
# layout, one session each as sign-off times them
source flow/pnr_common.tcl
set corner $::env(CORNER)
set mode $::env(MODE)

# B0_INPUT=a0 times the A0 layout against the B0 limits.
set root build
if {[info exists ::env(B0_ROOT)]} {
  set root $::env(B0_ROOT)
}
set input b0
if {[info exists ::env(B0_INPUT)]} {
  set input $::env(B0_INPUT)
}
set out $root/$level/b0
set layout [expr {$input eq "a0" ? "$root/$level" : $out}]

# Views; the top takes its partitions' B0 views
foreach lib [concat [corner_libs $corner] $macro_libs] {
  read_liberty $lib
}
if {$level eq "naos_vd"} {
  foreach block $block_names {
    read_liberty $root/$block/b0/${block}_$corner.lib
  }
}
read_db $layout/final.odb

# Parasitics before the SDC, whose port budgets pick their reference
# register when it is read
read_spef $layout/final.spef
set ::clock_tree_built 1
read_constraints constraints/$level.b0.$mode.sdc

# Worst data slew
set worst_slew 0.0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] ne "SIGNAL"} continue
  foreach iterm [$net getITerms] {
    set pin [get_pins -quiet [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    if {$pin eq ""} continue
    set worst_slew [expr {max($worst_slew, [get_property $pin slew_max])}]
  }
}

set report $out/timing_${input}_${mode}_$corner.rpt
set lines {}
lappend lines [format "%s %s %s %s" $level $input $mode $corner]
lappend lines [format "setup WNS        %8.1f ps" [sta::worst_slack -max]]
lappend lines [format "setup TNS        %8.1f ps" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
lappend lines [format "hold WNS         %8.1f ps" [sta::worst_slack -min]]
lappend lines [format "hold TNS         %8.1f ps" [sta::time_sta_ui [sta::total_negative_slack_cmd min]]]
lappend lines [format "slew violations  %8d pins" [sta::max_slew_violation_count]]
lappend lines [format "worst data slew  %8.1f ps" $worst_slew]
set file [open $report w]
puts $file [join $lines \n]
close $file
puts [join $lines \n]
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} >> $report
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} >> $report
