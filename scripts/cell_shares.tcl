# SLVT share of cells and hold buffer share of cell area of one level
# Cells are the standard cells with signal pins, so taps, end caps, fill and
# the macros or partitions are left out. A hold buffer is an HB1 to HB4 delay
# cell, or any cell that hold repair inserted under its own name (hold*).

set level $::env(LEVEL)
set database $::env(DATABASE)
source flow/common.tcl

set max_slvt_pct 35.0
set max_hold_pct 8.0

read_level_database $level $database cell_shares
set block [ord::get_db_block]

set cells 0
set slvt 0
set area 0.0
set hold_area 0.0
set hold_cells 0
set unknown {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  set signals 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      incr signals
    }
  }
  if {$signals == 0} {
    continue
  }
  set name [$master getName]
  if {![regexp {_ASAP7_75t_(R|L|SL)$} $name -> flavour]} {
    lappend unknown $name
    continue
  }
  set cell_area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  incr cells
  set area [expr {$area + $cell_area}]
  if {$flavour eq "SL"} {
    incr slvt
  }
  if {[regexp {^HB[1-4]} $name] || [regexp {^hold} [$inst getName]]} {
    incr hold_cells
    set hold_area [expr {$hold_area + $cell_area}]
  }
}

if {[llength $unknown]} {
  puts "ERROR cell_shares: cells of no known flavour: [lsort -unique $unknown]"
  exit 1
}
if {$cells == 0} {
  puts "ERROR cell_shares: no standard cells in $database"
  exit 1
}

set slvt_pct [expr {100.0 * $slvt / $cells}]
set hold_pct [expr {100.0 * $hold_area / $area}]
set failures 0
puts [format "cell_shares %s: %d cells, %.1f um2 from %s" $level $cells $area $database]
if {$slvt_pct <= $max_slvt_pct} {
  set verdict PASS
} else {
  set verdict FAIL
  incr failures
}
puts [format "%s slvt_share: %d SLVT cells, %.1f%% of cells (at most %.0f%%)" $verdict $slvt $slvt_pct $max_slvt_pct]
if {$hold_pct <= $max_hold_pct} {
  set verdict PASS
} else {
  set verdict FAIL
  incr failures
}
puts [format "%s hold_buffer_area: %d hold buffers, %.1f um2, %.2f%% of cell area (at most %.0f%%)" \
  $verdict $hold_cells $hold_area $hold_pct $max_hold_pct]
exit [expr {$failures > 0}]
