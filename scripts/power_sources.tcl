# Feed points of the top's supply for the sign-off IR check
# The chip's M8 straps cross the slice every 21.6 um, VDD and VSS 10.8 um
# apart, and each crossing with one of our M7 straps of the same net is a
# feed point. Writes the sources of the [power] table of signoff/naos_vd.toml
# between its marker lines, which follow the table's header, from DATABASE
# (default build/naos_vd/2_floorplan.odb).
source flow/pnr_common.tcl
set database $build/2_floorplan.odb
if {[info exists ::env(DATABASE)]} {
  set database $::env(DATABASE)
}
read_db $database
set block [ord::get_db_block]

# Chip straps
set chip_pitch 21.6
set chip_offset(VDD) 5.4
set chip_offset(VSS) 16.2
set height [ord::dbu_to_microns [[$block getDieArea] yMax]]

set lines {}
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set columns {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M7"} continue
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      dict set columns $x [list [$box yMin] [$box yMax]]
    }
  }
  if {![dict size $columns]} {
    puts "ERROR power_sources: no M7 strap on $net_name in $database"
    exit 1
  }
  set points {}
  foreach x [lsort -integer [dict keys $columns]] {
    lassign [dict get $columns $x] y0 y1
    for {set y $chip_offset($net_name)} {$y < $height} {set y [expr {$y + $chip_pitch}]} {
      set y_dbu [ord::microns_to_dbu $y]
      if {$y_dbu < $y0 || $y_dbu > $y1} continue
      lappend points [format {["M7", %.3f, %.3f]} [ord::dbu_to_microns $x] $y]
    }
  }
  lappend lines "sources.$net_name = \[\n  [join $points ",\n  "]\n\]"
  puts "$net_name: [llength $points] feed points on [dict size $columns] M7 straps"
}

# Rewrite the table between the markers
set config signoff/naos_vd.toml
set file [open $config]
set text [read $file]
close $file
set begin "# Feed points, written by scripts/power_sources.tcl"
set end "# End of feed points"
set first [string first $begin $text]
set last [string first $end $text]
if {$first < 0 || $last < $first} {
  puts "ERROR power_sources: no marker lines in $config"
  exit 1
}
set table "$begin\n[join $lines \n]\n"
set text "[string range $text 0 [expr {$first - 1}]]$table[string range $text $last end]"
set file [open $config w]
puts -nonewline $file $text
close $file
puts "written $config"
