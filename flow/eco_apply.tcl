# Post-route repair: the Vt swaps of flow/eco.tcl on the routed database
source flow/corners.tcl
set ::clock_tree_built 1
open_corners $build/5_route.odb
set block [ord::get_db_block]

set file [open $build/5_3_eco_swaps.txt]
set swaps [split [string trim [read $file]] \n]
close $file
set swapped 0
foreach swap $swaps {
  if {$swap eq ""} continue
  lassign $swap name master_name
  set inst [$block findInst $name]
  set master [[ord::get_db] findMaster $master_name]
  if {$inst eq "NULL" || $master eq "NULL"} {
    error "ECO: cannot swap $name to $master_name"
  }
  $inst swapMaster $master
  incr swapped
}
puts "ECO: $swapped cells swapped to another Vt"

# Every wire stays
foreach net [$block getNets] {
  if {[$net getSigType] in {SIGNAL CLOCK} && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1 \
      && [$net getWire] eq "NULL"} {
    error "ECO: net [$net getName] lost its wires"
  }
}

# The database goes out before extraction, which drops the router's patches
# (min-area and corner fixes: thousands of markers at the top once lost).
save_stage $build/5_3_eco.odb
define_process_corner -ext_model_index 0 $platform_dir/rcx_patterns.rules
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build/5_3_eco.spef
read_spef $build/5_3_eco.spef
read_constraints_after_tree
report_stage 5_3_eco
