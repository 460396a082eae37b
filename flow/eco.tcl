# Post-route repair of the last setup misses, on the extracted routing:
# the swap list
# Only swaps between Vt flavours of the same footprint are allowed. They
# keep every pin and wire, so the routing stands and only the GDS changes.
# A repair that also sized and buffered had to route 89 nets again, and the
# router then started from 260,000 markers on the routed block. The
# resizer's swaps in this session also drop the wires of the swapped cells'
# nets (through the router's incremental mode), so this session only writes
# the list, and flow/eco_apply.tcl swaps the cells on the routed database.
source flow/corners.tcl

# Setup at SS only, in a session of its own as sign-off times it
read_timing_views SS
read_db $build/5_route.odb
source $platform_dir/setRC.tcl
bar_hold_cells

# The flow's repair never sizes scan flops, but a Vt swap keeps their
# footprint and pins. Staging's record registers took 114 to 121 ps from
# clock to QN at SS on the output paths, which no other swap could cover.
unset_dont_use [get_lib_cells */SDFH*]

define_process_corner -ext_model_index 0 $platform_dir/rcx_patterns.rules
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules

# The timer does not take the extraction from the session: every wire read
# 0 ps, and staging's worst output path +66.6 ps against -28.2 ps from the
# same extraction written out and read back.
write_spef $build/5_3_before_eco.spef
read_spef $build/5_3_before_eco.spef
read_constraints_after_tree
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
  > $build/5_3_before_eco_timing.rpt
puts [format "setup WNS before the ECO %.1f ps" [sta::time_sta_ui [sta::worst_slack_cmd max]]]

# The margin stands for what the fill and the router's patches, which
# extraction drops, may change between this session and sign-off. With the
# SDC read after the parasitics, both read the same slack on the same
# routing (-17.2 ps on staging's worst output path).
set block [ord::get_db_block]
set footprints {}
foreach inst [$block getInsts] {
  dict set footprints [$inst getName] [[$inst getMaster] getName]
}
# Hold cells stay as they are: the resizer takes a faster flavour of an
# HB4 for a BUFx4, which would undo the hold repair.
foreach inst [hold_buffers] {
  set_dont_touch [get_cells [$inst getName]]
}

# The router must be set up for the resizer's cell swaps, which otherwise
# crash in its callback. Nothing is routed again. Buffer removal crashes
# on extracted parasitics, so every move but the swap is skipped.
global_route -start_incremental
repair_timing -setup -setup_margin 5 -repair_tns 100 -sequence vt_swap -match_cell_footprint \
  -skip_buffering -skip_buffer_removal -skip_gate_cloning -skip_pin_swap -skip_size_down

# Every change must be a Vt swap in place. The resizer can still size a
# buffer up within the Liberty footprint (BUFx2 to BUFx3 in staging), which
# changes the cell's outline, so such a change is taken back.
set swaps {}
set undone 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $footprints $name]} {
    error "ECO: new instance $name, which would need routing"
  }
  set before [dict get $footprints $name]
  set after [[$inst getMaster] getName]
  if {$before ne $after} {
    regsub {_ASAP7_75t_[A-Z]+$} $before {} base_before
    regsub {_ASAP7_75t_[A-Z]+$} $after {} base_after
    if {$base_before ne $base_after} {
      puts "ECO: $name went from $before to $after, another size; taken back"
      $inst swapMaster [[ord::get_db] findMaster $before]
      incr undone
      continue
    }
    lappend swaps [list $name $after]
  }
}
set file [open $build/5_3_eco_swaps.txt w]
foreach swap $swaps {
  puts $file $swap
}
close $file
puts "ECO: [llength $swaps] cells to swap to another Vt, $undone size changes taken back"
