# Top: the input column, lanes 0 and 1 (mirrored), staging, lanes 2 and 3
# and the merge column from west to east, between the 10.8 um corridors

proc place_level_macros {} {
  global corridor input_column outer_channel inner_gap outline

  set block [ord::get_db_block]
  set lanes {}
  foreach inst [instances_of vd_lane] {
    if {![regexp {u_lane(\d)$} [$inst getName] -> index]} {
      error "naos_vd: no lane index in [$inst getName]"
    }
    dict set lanes $index $inst
  }
  set staging [instances_of vd_staging]
  if {[dict size $lanes] != 4 || [llength $staging] != 1} {
    error "naos_vd: expected four lanes and one staging partition"
  }

  # Strip order, with the space in front of each partition
  set strip [list \
    [dict get $lanes 0] MY $input_column \
    [dict get $lanes 1] MY $outer_channel \
    $staging R0 $inner_gap(west) \
    [dict get $lanes 2] R0 $inner_gap(east) \
    [dict get $lanes 3] R0 $outer_channel]

  # Each partition's north and south pins are on M5 tracks (0.048 um from
  # 0.012), so a partition in R0 starts on a multiple of 0.048 um and a
  # mirrored one ends 0.024 um past one.
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set track [expr {round(0.048 * $dbu)}]
  set x 0.0
  foreach {inst orient space} $strip {
    set width [lindex [macro_size $inst] 0]
    set start [expr {round(($x + $space) * $dbu)}]
    if {$orient eq "MY"} {
      set end [expr {$start + round($width * $dbu)}]
      set shift [expr {($track / 2 - $end) % $track}]
    } else {
      set shift [expr {(- $start) % $track}]
    }
    set x0 [expr {($start + $shift) / double($dbu)}]
    place_fixed $inst $x0 $corridor $orient
    set x [expr {$x0 + $width}]
  }

  set merge_column [expr {[lindex $outline(naos_vd) 0] - $x}]
  if {$merge_column < 1.0} {
    error [format "naos_vd: the strip leaves %.3f um for the merge column" $merge_column]
  }
  puts [format "naos_vd: merge column %.3f um" $merge_column]
}

proc place_level_pins {} {
  global outline corridor
  lassign $outline(naos_vd) width height

  # Clock in the middle of the west edge, on an M4 track
  set clock_y [expr {0.012 + 0.048 * round(($height / 2 - 0.012) / 0.048)}]
  place_pin -pin_name clk -layer M4 -location [list 0 $clock_y] -pin_size {0.240 0.024} \
    -force_to_die_boundary

  # Inputs and scan-in west, outputs and scan-out east, at the corridors'
  # heights, where their port registers have rows
  set west {}
  set east {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    if {$name eq "clk" || [$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$bterm getIoType] eq "OUTPUT"} {
      lappend east $name
    } else {
      lappend west $name
    }
  }
  set band [format "%.3f-%.3f" $corridor [expr {$height - $corridor}]]
  set_io_pin_constraint -region left:* -pin_names $west
  set_io_pin_constraint -region right:* -pin_names $east
  place_pins -hor_layers M4 -ver_layers M5 -exclude left:$band -exclude right:$band
}
