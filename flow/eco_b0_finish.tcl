# B0 timing ECO, last session: the Vt swaps of the last routed round applied
# to the routed B0 database, which keeps the router's patches, then fill,
# the final database, its extraction and GDS as the A0 finish
source flow/corners.tcl
source flow/eco_b0_procs.tcl

set root build
if {[info exists ::env(B0_ROOT)]} {
  set root $::env(B0_ROOT)
}
set out $root/$level/b0

read_db $out/rerouted.odb
set block [ord::get_db_block]

# Vt swaps in place: the flavours of a footprint share its pins and
# outline, so every wire stands
puts "B0 Vt swaps applied: [apply_swaps $out/swaps.txt]"

# Fill, as the A0 finish
set fillers {}
foreach flavour $vt_list {
  lappend fillers FILLERxp5_ASAP7_75t_[vt_suffix $flavour] FILLER_ASAP7_75t_[vt_suffix $flavour]
}
filler_placement $fillers
global_connect
check_placement -verbose

# The database goes out before extraction, which drops the router's
# patches.
save_stage $out/final.odb
write_def $out/final.def
write_verilog $out/final.v

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out/final.spef

# GDS, as the A0 finish streams it
set lefs [concat $tech_lef $cell_lefs $macro_lefs]
set gds_files [lmap flavour $vt_list {
  file normalize $platform_dir/gds/asap7sc7p5t_28_[vt_suffix $flavour]_220121a.gds
}]
if {$level eq "naos_vd"} {
  foreach name $block_names {
    lappend lefs $root/$name/b0/$name.lef
    lappend gds_files [file normalize $root/$name/b0/final.gds]
  }
}
exec klayout -zz -r flow/stream_gds.py \
  -rd tech_file=$platform_dir/KLayout/asap7.lyt \
  -rd lef_files=[join [lmap lef $lefs {file normalize $lef}] ,] \
  -rd gds_files=[join $gds_files ,] \
  -rd def_file=[file normalize $out/final.def] \
  -rd design=$level \
  -rd allow_empty=fake.* \
  -rd out_file=[file normalize $out/final.gds] >@ stdout 2>@ stderr
