# Fill, final database, parasitics, clock slew at TT and the GDS stream
source flow/pnr_common.tcl
read_timing_views TT
read_db $build/5_4_repair.odb

# Fill
# Filler cells only, since decaps placed after routing can break spacing
# to the wires over them. Each Vt flavour fills next to its own cells.
set fillers {}
foreach flavour $vt_list {
  lappend fillers FILLERxp5_ASAP7_75t_[vt_suffix $flavour] FILLER_ASAP7_75t_[vt_suffix $flavour]
}
filler_placement $fillers
global_connect
check_placement -verbose

# The database and DEF go out before extraction, which drops the router's
# patches.
save_stage $build/final.odb
write_def $build/final.def
write_verilog $build/final.v

# Parasitics for the views and the slew report
define_process_corner -ext_model_index 0 $platform_dir/rcx_patterns.rules
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build/final.spef

# Clock slew at TT: 60 ps at the register clock pins, 80 ps at every pin
# of the tree
set ::clock_tree_built 1
read_constraints $flow_sdc
read_spef $build/final.spef
set register_worst 0.0
set tree_worst 0.0
foreach pin [sta::all_registers -clock_pins] {
  set slew [get_property $pin slew_max]
  set register_worst [expr {max($register_worst, $slew)}]
}
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  foreach iterm [$net getITerms] {
    set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    set slew [get_property $pin slew_max]
    set tree_worst [expr {max($tree_worst, $slew)}]
  }
}
set report [open $build/final_clock_slew.rpt w]
puts $report [format "register clock pins, TT  %6.1f ps (limit 60)" $register_worst]
puts $report [format "every tree pin, TT       %6.1f ps (limit 80)" $tree_worst]
close $report
puts [exec cat $build/final_clock_slew.rpt]

# GDS through the platform's KLayout technology and layer map
set lefs [concat $tech_lef $cell_lefs $macro_lefs]
set gds_files [lmap flavour $vt_list {
  file normalize $platform_dir/gds/asap7sc7p5t_28_[vt_suffix $flavour]_220121a.gds
}]

# The top merges its partitions' routed layouts
if {$level eq "naos_vd"} {
  lappend lefs {*}[lindex [block_views build SS] 0]
  foreach name $block_names {
    lappend gds_files [file normalize build/$name/final.gds]
  }
}
exec klayout -zz -r flow/stream_gds.py \
  -rd tech_file=$platform_dir/KLayout/asap7.lyt \
  -rd lef_files=[join [lmap lef $lefs {file normalize $lef}] ,] \
  -rd gds_files=[join $gds_files ,] \
  -rd def_file=[file normalize $build/final.def] \
  -rd design=$level \
  -rd allow_empty=fake.* \
  -rd out_file=[file normalize $build/final.gds] >@ stdout 2>@ stderr
