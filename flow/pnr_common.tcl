# Set-up shared by the floorplan, grid, placement and abstract stages

set level $::env(LEVEL)
set build build/$level
set flow_sdc constraints/$level.sdc
source flow/common.tcl
source flow/checks.tcl
source flow/scan.tcl
source flow/pnr_settings.tcl
set_thread_count $threads
source $platform_dir/liberty_suppressions.tcl

# Views
# The top reads its partitions as blocks, from their abstracts.
proc read_physical_views {} {
  global tech_lef cell_lefs macro_lefs level
  read_lef $tech_lef
  foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
  }
  if {$level eq "naos_vd"} {
    foreach lef [lindex [block_views build SS] 0] {
      read_lef $lef
    }
  }
}

proc read_timing_views {corner} {
  global macro_libs level
  foreach lib [concat [corner_libs $corner] $macro_libs] {
    read_liberty $lib
  }
  if {$level eq "naos_vd"} {
    foreach lib [lindex [block_views build $corner] 1] {
      read_liberty $lib
    }
  }
}

# Open the previous stage at one corner
proc open_stage {odb corner} {
  global flow_sdc platform_dir
  read_timing_views $corner
  read_db $odb
  read_constraints $flow_sdc
  source $platform_dir/setRC.tcl
}

proc save_stage {odb} {
  write_db $odb
  puts "saved $odb"
}

# Placement helpers
proc snap_down {value grid} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set step [expr {round($grid * $dbu)}]
  return [expr {(round($value * $dbu) / $step) * $step / double($dbu)}]
}

proc snap_up {value grid} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set step [expr {round($grid * $dbu)}]
  return [expr {((round($value * $dbu) + $step - 1) / $step) * $step / double($dbu)}]
}

# Core bounds in um: x0 y0 x1 y1
proc core_bounds {} {
  set core [[ord::get_db_block] getCoreArea]
  return [lmap value [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]] {
    ord::dbu_to_microns $value
  }]
}

proc place_fixed {inst x y orient} {
  $inst setOrient $orient
  $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $inst setPlacementStatus FIRM
}

proc macro_size {inst} {
  set master [$inst getMaster]
  return [list [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]]]
}

proc instances_of {master} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend found $inst
    }
  }
  return [lsort -command compare_names $found]
}

proc compare_names {a b} {
  return [string compare [$a getName] [$b getName]]
}

# Hold buffer headroom
# Every SRAM input will get hold buffers in B0, next to its pin, so a strip
# in front of each pin edge, beyond the keep-out, is held to a partial
# density.
proc add_pin_edge_headroom {macros} {
  global level keep_out pin_edge_depth pin_edge_density
  set halo $keep_out($level)
  foreach macro $macros {
    set box [$macro getBBox]
    set x0 [ord::dbu_to_microns [$box xMin]]
    set x1 [ord::dbu_to_microns [$box xMax]]
    set y0 [ord::dbu_to_microns [$box yMin]]
    set y1 [ord::dbu_to_microns [$box yMax]]
    if {[$macro getOrient] eq "R0"} {
      set strip [list [expr {$x0 - $halo - $pin_edge_depth}] $y0 [expr {$x0 - $halo}] $y1]
    } else {
      set strip [list [expr {$x1 + $halo}] $y0 [expr {$x1 + $halo + $pin_edge_depth}] $y1]
    }
    create_blockage -region $strip -max_density $pin_edge_density
  }
}

# Record ports in pin order: controls, then data from bit 0
proc record_ports {prefix} {
  set block [ord::get_db_block]
  set names {}
  foreach bit {valid slot first last warm align} {
    if {[$block findBTerm ${prefix}_$bit] ne "NULL"} {
      lappend names ${prefix}_$bit
    }
  }
  for {set i 0} {[$block findBTerm ${prefix}_data\[$i\]] ne "NULL"} {incr i} {
    lappend names ${prefix}_data\[$i\]
  }
  return $names
}
