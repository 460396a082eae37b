# Abstract of a partition for the top: LEF, and Liberty at one corner
# A session reads one corner only. With several loaded, every view would
# get the slow clock-to-output, which hides hold at the top.
source flow/pnr_common.tcl
set corner $::env(CORNER)
set stage $::env(ABSTRACT_STAGE)
set views [expr {[info exists ::env(ABSTRACT_DIR)] ? $::env(ABSTRACT_DIR) : $build}]

read_timing_views $corner
read_db $build/$stage.odb

# Wires and clocks as far as the stage has them, the SDC after the
# parasitics. An early abstract from the floorplan has ideal wires and
# clocks.
source $platform_dir/setRC.tcl
if {[file exists $build/$stage.spef]} {
  read_spef $build/$stage.spef
} elseif {![string match 2_* $stage]} {
  estimate_parasitics -placement
}
set ::clock_tree_built [expr {![string match {[23]_*} $stage]}]
read_constraints constraints/$level.abstract.sdc
set_clock_latency -source 0 [all_clocks]

write_timing_model -library_name ${level}_$corner -cell_name $level $views/${level}_$corner.lib

# Insertion delay for the top's clock balancing
# The mean clock arrival at the registers (SRAMs left out, since they are
# tapped early), in ps from the clock pin.
set arrivals {}
foreach pin [sta::all_registers -clock_pins] {
  if {[[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} continue
  lappend arrivals [get_property $pin arrival_max_rise]
}
set insertion [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
set file [open $views/${level}_$corner.insertion w]
puts $file [format %.1f $insertion]
close $file
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $views/$level.lef
}
