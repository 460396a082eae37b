# Staging: lanes 0 and 1 are served from the west half, lanes 2 and 3 from
# the east half, each by its two sample buffers and its pre-slicer, with the
# write logic in the centre.

proc place_level_macros {} {
  global grid_x grid_y staging_slicer_width
  lassign [core_bounds] core_x0 core_y0 core_x1 core_y1

  # Sample buffers
  # Buffer 2 * lane + b holds word parity b of a lane's windows. A lane's
  # two buffers stand back to back in a pair: the outer one faces the
  # pre-slicer at the edge, the inner one the write logic in the centre.
  # Lanes 0 and 3 take the north pairs, lanes 1 and 2 the south pairs.
  set buffers [instances_of fakeregfile_128x64]
  if {[llength $buffers] != 8} {
    error "vd_staging: expected 8 sample buffers, found [llength $buffers]"
  }
  lassign [macro_size [lindex $buffers 0]] buffer_width buffer_height
  set north_y [snap_down [expr {$core_y1 - $buffer_height}] $grid_y]
  set south_y [snap_up $core_y0 $grid_y]
  set west_outer [snap_down [expr {$core_x0 + $staging_slicer_width}] $grid_x]
  set west_inner [snap_up [expr {$west_outer + $buffer_width}] $grid_x]
  set east_outer [snap_down [expr {$core_x1 - $staging_slicer_width - $buffer_width}] $grid_x]
  set east_inner [snap_down [expr {$east_outer - $buffer_width}] $grid_x]

  foreach buffer $buffers {
    if {![regexp {g_ram\\?\[(\d+)\\?\]} [$buffer getName] -> index]} {
      error "vd_staging: no buffer index in [$buffer getName]"
    }
    set lane [expr {$index / 2}]
    set outer [expr {$index % 2 == 0}]
    set y [expr {$lane in {0 3} ? $north_y : $south_y}]
    if {$lane < 2} {
      set x [expr {$outer ? $west_outer : $west_inner}]
      set orient [expr {$outer ? "R0" : "MY"}]
    } else {
      set x [expr {$outer ? $east_outer : $east_inner}]
      set orient [expr {$outer ? "MY" : "R0"}]
    }
    place_fixed $buffer $x $y $orient
  }

  add_pin_edge_headroom $buffers
}

proc place_level_pins {} {
  global outline record_pin_pitch record_pin_base strap_exclusions staging_end_pin_span
  lassign $outline(vd_staging) width height

  # Records of lanes 1 and 2 straight across the gaps, at the lane's heights
  foreach {prefix x} [list rec1 0 rec2 $width] {
    set y $record_pin_base
    foreach name [record_ports $prefix] {
      place_pin -pin_name $name -layer M4 -location [list $x $y] -pin_size {0.240 0.024} \
      -force_to_die_boundary
      set y [expr {$y + $record_pin_pitch}]
    }
  }

  # Records of lanes 0 and 3 leave north and south near their ends into the
  # top's corridors, the low half of the bits south, where they enter the
  # outer lane, the high half north.
  set west_end [list 2 [expr {2 + $staging_end_pin_span}]]
  set east_end [list [expr {$width - 2 - $staging_end_pin_span}] [expr {$width - 2}]]
  foreach {prefix span} [list rec0 $west_end rec3 $east_end] {
    set names [record_ports $prefix]
    set half [expr {[llength $names] / 2}]
    set region [join $span -]
    set_io_pin_constraint -region bottom:$region -pin_names [lrange $names 0 [expr {$half - 1}]]
    set_io_pin_constraint -region top:$region -pin_names [lrange $names $half end]
  }

  # Samples, clock and reset north, window parameters and scan south, near
  # the west end where the input column is
  set north {}
  set south {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    if {[string match rec* $name] || [$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    if {[string match smp_* $name] || $name in {clk rst_n}} {
      lappend north $name
    } else {
      lappend south $name
    }
  }
  set region [join $west_end -]
  set_io_pin_constraint -region top:$region -pin_names $north
  set_io_pin_constraint -region bottom:$region -pin_names $south
  # About 200 pins share 20 um of each edge, one M5 track apart.
  place_pins -hor_layers M4 -ver_layers M5 -min_distance 1 -min_distance_in_tracks \
    {*}$strap_exclusions
}
