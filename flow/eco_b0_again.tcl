# B0 timing ECO, a further routed round on the routed B0 database, where
# the last round's Vt swaps left pins over the slew limit
# Rerouting the nets beside changed cells moves wires in the bundles of
# crossings at the top, and their coupling with them. In the B0 run of
# 25b0f24, net8668's wire capacitance went from 16.5 to 28.3 fF and its
# far load from 50.0 to 105 ps at the same length, and net8670 ended at
# 101.6 ps behind a BUFx16f in SL, the strongest that fits in place. Only a
# new session from the saved database can route again, since the
# extraction of the last round dropped the router's patches.
source flow/corners.tcl

set root build
if {[info exists ::env(B0_ROOT)]} {
  set root $::env(B0_ROOT)
}
set out $root/$level/b0
set added_limit 4.0
if {[info exists ::env(B0_ADDED_PCT)]} {
  set added_limit $::env(B0_ADDED_PCT)
}
set moved_limit 1.0
if {[info exists ::env(B0_MOVED_PCT)]} {
  set moved_limit $::env(B0_MOVED_PCT)
}

source flow/eco_b0_procs.tcl
set round $::env(B0_ROUND)
set buffer_prefix b0_$round
set slew_buffers 0

read_b0_views
read_db $out/rerouted.odb
set block [ord::get_db_block]
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
puts "B0 round $round: Vt swaps of the last round applied: [apply_swaps $out/swaps.txt]"

# A0 cells and the crossings lifted so far, from the last round
set physical_only {CORE_WELLTAP CORE_SPACER ENDCAP}
set start {}
set file [open $out/a0_cells.txt]
foreach line [split [string trim [read $file]] \n] {
  lassign $line name master location orient
  dict set start $name [list $master $location $orient]
}
close $file
set start_cells [dict size $start]
set crossing_columns {}
set file [open $out/crossings.txt]
foreach line [split [string trim [read $file]] \n] {
  if {$line eq ""} continue
  dict set crossing_columns [lindex $line 0] [lrange $line 1 end]
}
close $file
set clock_tree [clock_tree_objects]

# The last round's wires, with its swaps
set steps [open $out/eco_steps.rpt a]
define_process_corner -ext_model_index 0 $platform_dir/rcx_patterns.rules
read_spef -corner SS $out/rerouted.spef
read_spef -corner FF $out/rerouted.spef
set ::clock_tree_built 1
read_constraints constraints/$level.b0.sdc
report_step start_$round
if {[sta::max_slew_violation_count] == 0} {
  puts "B0 round $round: no pin over the slew limit, nothing to do"
  exit 0
}

# The global router, set up as in the first round
set ::env(MIN_ROUTING_LAYER) M2
set ::env(MAX_ROUTING_LAYER) $top_layer($level)
set ::env(MIN_CLK_ROUTING_LAYER) M4
source $platform_dir/fastroute.tcl
if {$level eq "naos_vd"} {
  source flow/global_route_top.tcl
}
set_routing_layers -signal M2-$top_layer($level) -clock M4-$top_layer($level)

source flow/eco_b0_round.tcl
