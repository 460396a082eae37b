# Global placement, timing-driven, and scan stitching by location
source flow/pnr_common.tcl
open_stage $build/2_floorplan.odb SS
# The hold cells (HB1 to HB4) are left to hold repair: as buffers they are
# slow.
set_dont_use [concat $dont_use_flow HB*_ASAP7*]

# One tie cell per load, so that no tie net crosses the block
repair_tie_fanout -separation 0 [get_lib_pins */$tie_low_cell/L]
repair_tie_fanout -separation 0 [get_lib_pins */$tie_high_cell/H]

# Synthesis buffers go, so that repair buffers for the placed wires
remove_buffers

# The timing-driven placer buffers nets as it goes. scan_en stays whole
# until the stitch, which looks for every flop on the port's own net.
set_dont_touch [get_nets scan_en]

# East reset register
# It takes rst_n from the west pin and resets lanes 2 and 3 and the merge at
# the east end. Placed freely it sat beside the pin with its inverter, 590 um
# from its loads, so it is fixed in the middle of the north corridor, half a
# cycle of wire from either end, before the placer places its fan-out.
if {$level eq "naos_vd"} {
  set register [[ord::get_db_block] findInst merge_rst_n]
  if {$register eq "NULL"} {
    error "naos_vd: no east reset register merge_rst_n"
  }
  set die [[ord::get_db_block] getDieArea]
  set target_x [expr {[$die xMax] / 2}]
  set target_y [expr {[$die yMax] - [ord::microns_to_dbu 5.4]}]
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    if {$target_y >= [$box yMin] && $target_y < [$box yMax] \
        && $target_x >= [$box xMin] && $target_x < [$box xMax]} {
      set site_width [[$row getSite] getWidth]
      set x [expr {[$box xMin] + (($target_x - [$box xMin]) / $site_width) * $site_width}]
      $register setOrient [$row getOrient]
      $register setLocation $x [$box yMin]
      $register setPlacementStatus FIRM
      break
    }
  }
  if {[$register getPlacementStatus] ne "FIRM"} {
    error "naos_vd: no row for the east reset register"
  }
}

global_placement -timing_driven -routability_driven -density $place_density($level)

# Port registers at their pins
# Each port is registered, and the budgets leave the port register about a
# quarter of the period to its pin. The placer pulls a register towards
# its logic, so a register that alone drives an output, or alone takes an
# input, through at most a chain of inverters and buffers, is moved onto
# the core edge at its pin with that chain. Its logic side has the rest of
# the period. The legalizer spreads them.
set block [ord::get_db_block]
lassign [core_bounds] core_x0 core_y0 core_x1 core_y1
set moved 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$bterm getSigType] ne "SIGNAL" || [$bterm getFirstPinPlacementStatus] eq "NONE"} {
    continue
  }
  # Every net on the way joins exactly one more cell, and no other port.
  # A flop's SI shares its D net until the stitch.
  set chain {}
  set register ""
  set from NULL
  set ports 1
  while {$register eq ""} {
    set iterms [lsearch -all -inline -not [$net getITerms] $from]
    set cells [lsort -unique [lmap iterm $iterms {$iterm getInst}]]
    if {[llength [$net getBTerms]] != $ports || [llength $cells] != 1} {
      break
    }
    set ports 0
    set from [lindex $iterms 0]
    set inst [$from getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDF* $master]} {
      set register $inst
    } elseif {[regexp {^(BUF|INV)} $master]} {
      lappend chain $inst
      set entry $from
      set next NULL
      foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] eq "SIGNAL" && $iterm ne $entry} {
          set from $iterm
          set next [$iterm getNet]
        }
      }
      if {$next eq "NULL"} {
        break
      }
      set net $next
    } else {
      break
    }
  }
  if {$register eq ""} {
    continue
  }
  set pin [[lindex [$bterm getBPins] 0] getBBox]
  set x [ord::dbu_to_microns [expr {([$pin xMin] + [$pin xMax]) / 2}]]
  set y [ord::dbu_to_microns [expr {([$pin yMin] + [$pin yMax]) / 2}]]
  set x [expr {min(max($x, $core_x0), $core_x1 - 2.0)}]
  set y [expr {min(max($y, $core_y0), $core_y1 - $row_height)}]
  foreach inst [concat $register $chain] {
    $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  }
  incr moved
}
puts "Port registers moved to their pins: $moved"

# Scan chains, stitched by location; the order goes to the shift
# simulation
scan_stitch $build/scan_chains.txt
unset_dont_touch [get_nets scan_en]
check_constraints

# Port buffers come after the stitch, which finds the flops on the scan_en
# port's own net.
buffer_ports -buffer_cell $buffer_cell

estimate_parasitics -placement
report_worst_slack -max
report_tns
report_design_area
save_stage $build/3_1_gplace.odb
