# Post-route repair: slew, setup and hold on the extracted routing
# Cells placed before stay where they are. Only new and resized cells are
# legalized, their nets are routed again, and the router then mends what
# the change broke.
source flow/corners.tcl
set ::clock_tree_built 1
open_corners $build/5_route.odb
bar_hold_cells
set block [ord::get_db_block]

proc extract_routed {} {
  global platform_dir
  define_process_corner -ext_model_index 0 $platform_dir/rcx_patterns.rules
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
}

# Before
extract_routed
report_stage 5_3_before_eco

# Placed cells stay
set placed {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend placed $inst
  }
}

# A swap between Vt flavours keeps the footprint and the wires.
proc footprint {inst} {
  regsub {_ASAP7_75t_[A-Z]+$} [[$inst getMaster] getName] {} base
  return [list $base [$inst getLocation]]
}
set cells_before {}
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [footprint $inst]
}
set nets_before {}
foreach net [$block getNets] {
  dict set nets_before [$net getName] [llength [$net getITerms]]
}

global_route -start_incremental
repair_design -slew_margin 10 -cap_margin 10 {*}$repair_args($level)
# The flow's extraction reads setup about 10 ps better than sign-off's, hence
# the margin. Buffer removal crashes on extracted parasitics (stitchTrees),
# so it is left out.
repair_timing -setup -setup_margin 20 -repair_tns 100 -skip_buffer_removal
free_hold_cells
repair_timing -hold -hold_margin 8
bar_hold_cells
detailed_placement
foreach inst $placed {
  if {![catch {$inst getName}]} {
    $inst setPlacementStatus PLACED
  }
}

# Nets of new, resized or moved cells, and nets whose pins changed, lose
# their wires and are routed again
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [footprint $inst]
  if {![dict exists $cells_before $name] || [dict get $cells_before $name] ne $now} {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
        dict set touched [$net getName] $net
      }
    }
  }
}
foreach net [$block getNets] {
  set name [$net getName]
  if {![dict exists $nets_before $name] || [dict get $nets_before $name] != [llength [$net getITerms]]} {
    dict set touched $name $net
  }
}
foreach net [dict values $touched] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "ECO: [dict size $touched] nets to route again"
global_route -end_incremental -allow_congestion
check_placement -verbose

set_routing_layers -signal M1-$top_layer($level) -clock M4-$top_layer($level)
detailed_route -output_drc $build/5_3_eco_drc.rpt -verbose 1

# After
extract_routed
report_stage 5_3_eco
save_stage $build/5_3_eco.odb
