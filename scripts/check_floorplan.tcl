# Floorplan and scan check of a placed level against the floorplan targets
# openroad -no_init -exit scripts/check_floorplan.tcl, with LEVEL set and
# CHECK_DB naming the database (default build/LEVEL/3_place.odb).
# Exits with 1 on any miss.

set level $::env(LEVEL)
source flow/pnr_settings.tcl
if {[info exists ::env(CHECK_DB)]} {
  set database $::env(CHECK_DB)
} else {
  set database build/$level/3_place.odb
}
if {![file exists $database]} {
  puts "FAIL database: $database is missing"
  exit 1
}
read_db $database
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# Targets of the specification
array set target_utilization {vd_lane 52.0 vd_staging 50.0}
set utilization_tolerance 3.0
array set target_top_layer {vd_lane M6 vd_staging M6 naos_vd M7}
array set own_chains {vd_lane 4 vd_staging 4 naos_vd 2}
array set partition_chains {vd_lane 4 vd_staging 4}
set partition_count 5
set max_channel 12.0
set top_height 112.32
set top_ratio 5.0

set failures 0
proc report {ok check detail} {
  global failures
  if {$ok} {
    puts "PASS $check: $detail"
  } else {
    puts "FAIL $check: $detail"
    incr failures
  }
}

proc um {value} {
  return [ord::dbu_to_microns $value]
}

proc box_um {box} {
  return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

proc overlaps {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 - 1e-4 && $bx0 < $ax1 - 1e-4 && $ay0 < $by1 - 1e-4 && $by0 < $ay1 - 1e-4}]
}

lassign [box_um [$block getDieArea]] die_x0 die_y0 die_x1 die_y1
set core [$block getCoreArea]
lassign [box_um $core] core_x0 core_y0 core_x1 core_y1
set core_area [expr {($core_x1 - $core_x0) * ($core_y1 - $core_y0)}]

set macros {}
set cells {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  } else {
    lappend cells $inst
  }
}

# Placement
set unplaced 0
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} {
    incr unplaced
  }
}
report [expr {$unplaced == 0}] placed "$unplaced instances unplaced"

# Utilization: standard cells, taps and macros over the core
set used 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set used [expr {$used + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set measured [expr {100.0 * $used / $core_area}]
if {[info exists target_utilization($level)]} {
  set miss [expr {abs($measured - $target_utilization($level))}]
  report [expr {$miss <= $utilization_tolerance}] utilization \
    [format "%.1f%% against %.0f%% +- %.0f" $measured $target_utilization($level) $utilization_tolerance]
} else {
  report 1 utilization [format "%.1f%% (no target at this level)" $measured]
}

# Routing layers, as set in the database and in the flow settings
set max_level [$block getMaxRoutingLayer]
set max_layer NULL
foreach layer [$tech getLayers] {
  if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] == $max_level} {
    set max_layer [$layer getName]
  }
}
report [expr {$max_layer eq $target_top_layer($level) && $top_layer($level) eq $target_top_layer($level)}] \
  routing_layers "database $max_layer, settings $top_layer($level), target $target_top_layer($level)"

# Keep-outs: no row and no standard cell within the halo of a macro
set halo $keep_out($level)
foreach macro $macros {
  lassign [box_um [$macro getBBox]] x0 y0 x1 y1
  set zone [list [expr {$x0 - $halo + 1e-3}] [expr {$y0 - $halo + 1e-3}] \
    [expr {$x1 + $halo - 1e-3}] [expr {$y1 + $halo - 1e-3}]]
  set intruders 0
  foreach row [$block getRows] {
    if {[overlaps [box_um [$row getBBox]] $zone]} {
      incr intruders
    }
  }
  foreach cell $cells {
    if {[overlaps [box_um [$cell getBBox]] $zone]} {
      incr intruders
    }
  }
  report [expr {$intruders == 0}] keep_out/[$macro getName] "$intruders rows or cells within $halo um"
}

# Outline at the top: the neighbours' height, at most five times as wide
if {$level eq "naos_vd"} {
  set width [expr {$die_x1 - $die_x0}]
  set height [expr {$die_y1 - $die_y0}]
  set max_width [expr {$top_ratio * $top_height}]
  report [expr {abs($height - $top_height) < 1e-3 && $width <= $max_width + 1e-3}] outline \
    [format "%.3f x %.3f um, %.2f:1, at most %.3f x %.3f um" $width $height \
      [expr {$width / $height}] $max_width $top_height]
}

# Channels at the top: gaps between neighbouring partitions
if {$level eq "naos_vd"} {
  set partitions [lsort -real -index 0 [lmap macro $macros {
    concat [box_um [$macro getBBox]] [list [$macro getName]]
  }]]
  report [expr {[llength $partitions] == $partition_count}] partitions \
    "[llength $partitions] placed, $partition_count expected"
  for {set i 1} {$i < [llength $partitions]} {incr i} {
    set west [lindex $partitions [expr {$i - 1}]]
    set east [lindex $partitions $i]
    set channel [expr {[lindex $east 0] - [lindex $west 2]}]
    report [expr {$channel > 0 && $channel <= $max_channel}] \
      channel/[lindex $west 4]/[lindex $east 4] [format "%.3f um, at most %.0f" $channel $max_channel]
  }
}

# Pin sides
proc pin_side {bterm} {
  global die_x0 die_y0 die_x1 die_y1
  set sides {}
  foreach bpin [$bterm getBPins] {
    lassign [box_um [$bpin getBBox]] x0 y0 x1 y1
    if {abs($x0 - $die_x0) < 1e-3} {
      lappend sides west
    } elseif {abs($x1 - $die_x1) < 1e-3} {
      lappend sides east
    } elseif {abs($y1 - $die_y1) < 1e-3} {
      lappend sides north
    } elseif {abs($y0 - $die_y0) < 1e-3} {
      lappend sides south
    } else {
      lappend sides inside
    }
  }
  return [lsort -unique $sides]
}

proc pin_x {bterm} {
  lassign [box_um [[lindex [$bterm getBPins] 0] getBBox]] x0 y0 x1 y1
  return [expr {($x0 + $x1) / 2}]
}

# Allowed sides of a pin, and on the north and south edges the span of x
proc allowed_sides {name direction} {
  global level die_x1 lane_end_pin_span staging_end_pin_span
  set west_end [list 0 [expr {2 + $lane_end_pin_span}]]
  switch $level {
    naos_vd {
      if {$direction eq "OUTPUT"} {
        return {east {}}
      }
      return {west {}}
    }
    vd_lane {
      if {[string match rec_* $name]} {
        return {west {}}
      }
      return [list {north south} $west_end]
    }
    vd_staging {
      set west_end [list 0 [expr {2 + $staging_end_pin_span}]]
      set east_end [list [expr {$die_x1 - 2 - $staging_end_pin_span}] $die_x1]
      if {[string match rec1_* $name]} {
        return {west {}}
      }
      if {[string match rec2_* $name]} {
        return {east {}}
      }
      if {[string match rec3_* $name]} {
        return [list {north south} $east_end]
      }
      return [list {north south} $west_end]
    }
  }
}

set misplaced {}
set long_edge 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set sides [pin_side $bterm]
  if {$level eq "naos_vd" && ("north" in $sides || "south" in $sides)} {
    incr long_edge
  }
  lassign [allowed_sides $name [$bterm getIoType]] allowed span
  set ok [expr {[llength $sides] == 1 && [lindex $sides 0] in $allowed}]
  if {$ok && $span ne ""} {
    set x [pin_x $bterm]
    set ok [expr {$x >= [lindex $span 0] && $x <= [lindex $span 1]}]
  }
  if {!$ok} {
    lappend misplaced "$name ($sides)"
  }
}
if {$level eq "naos_vd"} {
  report [expr {$long_edge == 0}] long_edges "$long_edge signal pins on the north or south edge"
}
report [expr {[llength $misplaced] == 0}] pin_sides \
  "[llength $misplaced] pins off their side [lrange $misplaced 0 9]"

# Macro orientation: the signal pins of an SRAM face rows of logic, and
# every lane's record pins face staging
proc pin_edge {inst pattern} {
  lassign [box_um [$inst getBBox]] x0 y0 x1 y1
  set west 0
  set east 0
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] in {POWER GROUND} || ![string match $pattern [$mterm getName]]} {
      continue
    }
    lassign [box_um [$iterm getBBox]] px0 py0 px1 py1
    if {abs($px0 - $x0) < 1e-3} {
      incr west
    } elseif {abs($px1 - $x1) < 1e-3} {
      incr east
    }
  }
  if {$west > 0 && $east == 0} {
    return west
  } elseif {$east > 0 && $west == 0} {
    return east
  }
  return mixed
}

if {$level eq "naos_vd"} {
  set staging_x {}
  foreach macro $macros {
    if {[[$macro getMaster] getName] eq "vd_staging"} {
      lassign [box_um [$macro getBBox]] x0 y0 x1 y1
      set staging_x [expr {($x0 + $x1) / 2}]
    }
  }
  foreach macro $macros {
    if {[[$macro getMaster] getName] ne "vd_lane"} {
      continue
    }
    lassign [box_um [$macro getBBox]] x0 y0 x1 y1
    set toward [expr {$staging_x ne "" && $staging_x > $x1 ? "east" : "west"}]
    set edge [pin_edge $macro rec_*]
    report [expr {$edge eq $toward}] orientation/[$macro getName] \
      "[$macro getOrient], record pins face $edge, staging lies $toward"
  }
} else {
  foreach macro $macros {
    lassign [box_um [$macro getBBox]] x0 y0 x1 y1
    set edge [pin_edge $macro *]
    set depth [expr {$halo + $pin_edge_depth}]
    if {$edge eq "west"} {
      set front [list [expr {$x0 - $depth}] $y0 [expr {$x0 - $halo}] $y1]
    } else {
      set front [list [expr {$x1 + $halo}] $y0 [expr {$x1 + $depth}] $y1]
    }
    set rows 0
    foreach row [$block getRows] {
      if {[overlaps [box_um [$row getBBox]] $front]} {
        incr rows
      }
    }
    set blocked 0
    foreach other $macros {
      if {$other ne $macro && [overlaps [box_um [$other getBBox]] $front]} {
        incr blocked
      }
    }
    set headroom 0
    foreach blockage [$block getBlockages] {
      if {[$blockage getMaxDensity] > 0 && [overlaps [box_um [$blockage getBBox]] $front]} {
        set headroom 1
      }
    }
    set inside [expr {[lindex $front 0] >= $core_x0 - 1e-3 && [lindex $front 2] <= $core_x1 + 1e-3}]
    report [expr {$edge ne "mixed" && $inside && $blocked == 0 && $rows > 0}] \
      orientation/[$macro getName] "[$macro getOrient], pins face $edge onto $rows rows"
    report $headroom headroom/[$macro getName] "partial blockage in front of the pins"
  }
}

# Scan chains
# Each chain is traced from its scan_in port through buffers, inverters,
# scan flops (SI to Q or QN) and, at the top, partition chains, to a
# scan_out port.
proc is_scan_flop {master} {
  return [string match SDF* [$master getName]]
}

proc is_repeater {master} {
  return [regexp {^(BUF|INV|HB)} [$master getName]]
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# Next chain element on a net: a flop's SI, a partition's scan_in, or a
# scan_out port, searched through repeaters
proc chain_successors {net} {
  set found {}
  set nets [list $net]
  set seen {}
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {[dict exists $seen $net]} {
      continue
    }
    dict set seen $net 1
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        lappend found [list port $bterm]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      set pin [[$iterm getMTerm] getName]
      if {[is_scan_flop $master] && $pin eq "SI"} {
        lappend found [list flop $inst]
      } elseif {[$master isBlock] && [string match scan_in* $pin]} {
        lappend found [list block $iterm]
      } elseif {[is_repeater $master]} {
        set next [output_net $inst]
        if {$next ne "NULL"} {
          lappend nets $next
        }
      }
    }
  }
  return $found
}

set scan_flops 0
set plain_flops {}
foreach inst $cells {
  set master [$inst getMaster]
  if {[is_scan_flop $master]} {
    incr scan_flops
  } elseif {[regexp {^(DFF|DHL|DLL)} [$master getName]]} {
    lappend plain_flops [$inst getName]
  }
}
report [expr {[llength $plain_flops] == 0}] scan_flops \
  "$scan_flops scan flops, [llength $plain_flops] unscanned [lrange $plain_flops 0 4]"

set chained {}
set own 0
set through 0
set broken {}
set used_block_ports {}
foreach bterm [$block getBTerms] {
  if {![string match scan_in* [$bterm getName]]} {
    continue
  }
  set net [$bterm getNet]
  set length 0
  set partitions 0
  set end ""
  while {$net ne "NULL" && $end eq ""} {
    set next [chain_successors $net]
    if {[llength $next] != 1} {
      set end "branches into [llength $next]"
      break
    }
    lassign [lindex $next 0] kind object
    switch $kind {
      port {
        set end [$object getName]
      }
      flop {
        if {[dict exists $chained $object]} {
          set end "loops at [$object getName]"
          break
        }
        dict set chained $object 1
        incr length
        set net [output_net $object]
      }
      block {
        incr partitions
        set inst [$object getInst]
        set port [[$object getMTerm] getName]
        dict lappend used_block_ports [$inst getName] $port
        set out_name [string map {scan_in scan_out} $port]
        set net NULL
        foreach iterm [$inst getITerms] {
          if {[[$iterm getMTerm] getName] eq $out_name} {
            set net [$iterm getNet]
          }
        }
      }
    }
  }
  if {![string match scan_out* $end]} {
    lappend broken "[$bterm getName] $end"
  } elseif {$partitions == 0} {
    incr own
  } elseif {$partitions == 1} {
    incr through
  } else {
    lappend broken "[$bterm getName] passes $partitions partitions"
  }
  puts [format "  chain %-14s %5d flops, %d partition chains, ends at %s" \
    [$bterm getName] $length $partitions $end]
}
report [expr {[llength $broken] == 0}] scan_chains_traced "[llength $broken] broken [lrange $broken 0 4]"
report [expr {$own == $own_chains($level)}] scan_chains "$own chains of the level's own flops, $own_chains($level) expected"
report [expr {[dict size $chained] == $scan_flops}] scan_flops_chained \
  "[dict size $chained] of $scan_flops scan flops on a chain"
if {$level eq "naos_vd"} {
  set expected 0
  set missing {}
  foreach macro $macros {
    set count $partition_chains([[$macro getMaster] getName])
    incr expected $count
    set ports [expr {[dict exists $used_block_ports [$macro getName]] ? [dict get $used_block_ports [$macro getName]] : {}}]
    if {[llength [lsort -unique $ports]] != $count || [llength $ports] != $count} {
      lappend missing [$macro getName]
    }
  }
  report [expr {$through == $expected && [llength $missing] == 0}] partition_chains \
    "$through chains through one partition chain each, $expected expected, incomplete: $missing"
}

puts [expr {$failures == 0 ? "floorplan check of $level: PASS" : "floorplan check of $level: $failures FAILED"}]
exit [expr {$failures == 0 ? 0 : 1}]
