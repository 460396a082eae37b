# Lane: drawn in R0 with its inner edge (records, add-compare-select) on the
# west and its survivor memories on the outer, east edge. Lanes 0 and 1 are
# placed mirrored.

proc place_level_macros {} {
  global grid_x grid_y keep_out lane_traceback_width
  lassign [core_bounds] core_x0 core_y0 core_x1 core_y1

  # Survivor memories
  # Stacked flush against the outer edge, R0 puts their pins on the west
  # side, facing the traceback and the add-compare-select.
  set survivors [instances_of fakeram_256x64]
  if {[llength $survivors] != 2} {
    error "vd_lane: expected 2 survivor memories, found [llength $survivors]"
  }
  lassign [macro_size [lindex $survivors 0]] survivor_width survivor_height
  set survivor_x [snap_down [expr {$core_x1 - $survivor_width}] $grid_x]
  set y [snap_up $core_y0 $grid_y]
  foreach survivor $survivors {
    place_fixed $survivor $survivor_x $y R0
    set y [snap_up [expr {$y + $survivor_height}] $grid_y]
  }

  # Subset table and reorder buffer
  # One column between the add-compare-select and the traceback, table
  # flush north and reorder buffer flush south, mirrored so that their
  # pins face the traceback.
  set table [instances_of fakeram7_256x32]
  set reorder [instances_of fakeregfile_64x64]
  if {[llength $table] != 1 || [llength $reorder] != 1} {
    error "vd_lane: expected one subset table and one reorder buffer"
  }
  lassign [macro_size $table] table_width table_height
  lassign [macro_size $reorder] reorder_width reorder_height
  set column_width [expr {max($table_width, $reorder_width)}]
  set column_x [snap_down [expr {$survivor_x - 2 * $keep_out(vd_lane) - $lane_traceback_width \
    - $column_width}] $grid_x]
  place_fixed $table $column_x [snap_down [expr {$core_y1 - $table_height}] $grid_y] MY
  place_fixed $reorder $column_x [snap_up $core_y0 $grid_y] MY

  add_pin_edge_headroom [concat $survivors $table $reorder]
}

proc place_level_pins {} {
  global outline record_pin_pitch record_pin_base strap_exclusions lane_end_pin_span

  # Records on the inner edge, at the heights staging uses
  set y $record_pin_base
  foreach name [record_ports rec] {
    place_pin -pin_name $name -layer M4 -location [list 0 $y] -pin_size {0.240 0.024} \
      -force_to_die_boundary
    set y [expr {$y + $record_pin_pitch}]
  }

  # Table writes, clock and reset north, decisions and scan south, all
  # near the inner end
  set north {}
  set south {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    if {[string match rec_* $name] || [$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    if {[string match tbl_* $name] || $name in {clk rst_n}} {
      lappend north $name
    } else {
      lappend south $name
    }
  }
  set region 2-[expr {2 + $lane_end_pin_span}]
  set_io_pin_constraint -region top:$region -pin_names $north
  set_io_pin_constraint -region bottom:$region -pin_names $south
  place_pins -hor_layers M4 -ver_layers M5 {*}$strap_exclusions
}
