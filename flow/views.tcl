# Hand-off timing view of a routed level at one corner
# A session reads one corner only. With several loaded, every arc of the
# model would get the slow clock-to-output, which hides hold at the chip.
source flow/common.tcl
source flow/checks.tcl
set_thread_count $threads
source $platform_dir/liberty_suppressions.tcl
set level $::env(LEVEL)
set corner $::env(CORNER)
set source $::env(SOURCE)
set out $::env(OUT)

foreach lib [concat [corner_libs $corner] $macro_libs] {
  read_liberty $lib
}

# The top takes its partitions as the models of the same revision
if {$level eq "naos_vd"} {
  foreach block $block_names {
    read_liberty [file dirname $out]/$block/${block}_$corner.lib
  }
}
read_db $source/final.odb

# Parasitics before the SDC, since an SDC with port budgets picks its
# reference register when it is read
read_spef $out/$level.spef
set ::clock_tree_built 1
read_constraints constraints/$level.abstract.sdc
set_clock_latency -source 0 [all_clocks]

write_timing_model -library_name ${level}_$corner -cell_name $level $out/${level}_$corner.lib

# Insertion delay
# The mean clock arrival at the level's own registers, in ps from the
# clock pin. SRAMs are left out because they are tapped early, and at the
# top the partitions too, which their own views cover.
set arrivals {}
foreach pin [sta::all_registers -clock_pins] {
  if {[[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} continue
  lappend arrivals [get_property $pin arrival_max_rise]
}
set insertion [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
set file [open $out/${level}_$corner.insertion w]
puts $file [format %.1f $insertion]
close $file
puts [format "%s %s: %d registers, mean clock arrival %.1f ps" $level $corner [llength $arrivals] $insertion]

# Balance of the partitions at the top: arrival at each clock pin plus the
# partition's own insertion delay, for the log
if {$level eq "naos_vd"} {
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {$master ni $block_names} continue
    set file [open [file dirname $out]/$master/${master}_$corner.insertion]
    set inner [string trim [read $file]]
    close $file
    set arrival [get_property [get_pins [$inst getName]/clk] arrival_max_rise]
    puts [format "%s %s: clock pin %.1f ps, registers %.1f ps" [$inst getName] $corner $arrival \
      [expr {$arrival + $inner}]]
  }
}
