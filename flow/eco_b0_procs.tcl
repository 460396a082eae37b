# Procedures of the B0 timing ECO (flow/eco_b0.tcl and its further
# routed rounds)

# Drive variants: masters of the same function, Vt flavour and pins as the
# given one and stronger, weakest first. A size reads as a number (xp33
# 0.33, x1p5 1.5, x12f 12).
proc drive_size {text} {
  regsub {^p} $text {0.} text
  regsub {p} $text {.} text
  regsub {[a-z]+$} $text {} text
  return [expr {double($text)}]
}
proc drive_variants {master_name} {
  global drive_family
  set pattern {^(.+)x(p?[0-9]+(?:p[0-9]+)?[a-z]*)_ASAP7_75t_([A-Z]+)$}
  if {![regexp $pattern $master_name -> base size flavour]} {
    return {}
  }
  if {![info exists drive_family]} {
    set drive_family {}
    foreach lib [[ord::get_db] getLibs] {
      foreach master [$lib getMasters] {
        if {![regexp $pattern [$master getName] -> b s f]} continue
        set pins [lsort [lmap mterm [$master getMTerms] {$mterm getName}]]
        dict lappend drive_family "$b $f $pins" [list [drive_size $s] [$master getName]]
      }
    }
  }
  set master [[ord::get_db] findMaster $master_name]
  set pins [lsort [lmap mterm [$master getMTerms] {$mterm getName}]]
  set own [drive_size $size]
  set stronger {}
  foreach variant [lsort -real -index 0 [dict get $drive_family "$base $flavour $pins"]] {
    if {[lindex $variant 0] > $own} {
      lappend stronger [lindex $variant 1]
    }
  }
  return $stronger
}

# Drivers of pins over TARGET ps on the parasitics read are sized up, one
# drive strength at a time, until their nets read TARGET or less: any cell
# with a stronger variant of its own function and flavour, registers
# included (a size is a change that the logic comparison allows). A driver
# without one gets a buffer that takes its loads, unless BUFFERS is 0 or
# the net has a port. With IN_PLACE (outlines_by_row), a cell takes only
# variants that fit where it stands. The clock tree is marked
# don't touch by the caller. Returns the resized and added instances.
# Objects are passed by handle, since escaped names of bus bits do not find
# their instances again.
# Whether an instance's outline overlaps no other instance and stays in the
# core, by the outlines in ROWS (lists of xmin xmax inst by yMin)
proc fits_in_place {inst rows} {
  set box [$inst getBBox]
  set core [[ord::get_db_block] getCoreArea]
  if {[$box xMin] < [$core xMin] || [$box xMax] > [$core xMax]} {
    return 0
  }
  if {![dict exists $rows [$box yMin]]} {
    return 1
  }
  foreach other [dict get $rows [$box yMin]] {
    lassign $other x0 x1 other_inst
    if {$other_inst ne $inst && $x0 < [$box xMax] && $x1 > [$box xMin]} {
      return 0
    }
  }
  return 1
}
proc outlines_by_row {} {
  set rows {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] $inst]
  }
  return $rows
}

# Worst slew at the loads of a net: its input pins and its output ports
# (net_slew of flow/corners.tcl reads the pins only; an output port's slew
# is read at its pin of the top instance). In the top's first B0 run five
# output ports kept 111 to 114 ps behind their BUFx3 output buffers, which
# no step had looked at.
proc output_port_pins {net} {
  set pins {}
  foreach bterm [[sta::sta_to_db_net $net] getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      lappend pins [sta::find_pin [$bterm getName]]
    }
  }
  return $pins
}
proc load_slew {net} {
  set worst [net_slew $net]
  foreach pin [output_port_pins $net] {
    set worst [expr {max($worst, [get_property $pin slew_max])}]
  }
  return $worst
}

# The data slew limit of the B0 constraints (set_max_transition)
set b0_slew_limit 100.0

proc size_up_slew_drivers {target {buffers 1} {in_place 0}} {
  set drivers {}
  foreach net [get_nets *] {
    foreach pin [concat [get_pins -quiet -of_objects $net -filter "direction==input"] [output_port_pins $net]] {
      if {[get_property $pin slew_max] > $target} {
        set driver [get_pins -quiet -of_objects $net -filter "direction==output"]
        if {[llength $driver] == 1} {
          set inst [sta::sta_to_db_inst [get_cells -of_objects $driver]]
          # A partition drives many nets, each one a driver of its own here:
          # keyed by the instance alone, each round kept only the last of
          # staging's outputs over the target (the top's B0 in the 1.2
          # release run left rec_data[786] at 101.0 ps)
          if {[[$inst getMaster] isBlock]} {
            dict set drivers "[$inst getName] [get_full_name $net]" [list $inst $net]
          } else {
            dict set drivers [$inst getName] [list $inst $net]
          }
        } else {
          puts [format "Slew: %s at %.1f ps has no single driver, left" [get_full_name $net] [load_slew $net]]
        }
        break
      }
    }
  }
  set resized {}
  dict for {key driven} $drivers {
    lassign $driven inst net
    set inst_name [$inst getName]
    set master_name [[$inst getMaster] getName]
    set variants [drive_variants $master_name]
    if {[[$inst getMaster] isBlock] && $buffers && $::round > 1 && ![$inst isDoNotTouch]
        && ![llength [[sta::sta_to_db_net $net] getBTerms]]} {
      # A partition's output, from the second routed round on: a buffer at
      # its pin takes the loads (partition_pin_buffer). The first session
      # leaves it: in the third 1.1 run that session had run before this
      # repair was written, and the second round mended the pin.
      # Only a pin over the B0 limit itself: on routed wires the ECO reads
      # a partition pin as sign-off does (rec_data[786]: 101.0 ps here, 101.02
      # at sign-off, 1.2 release run), so the 97 ps margin of the other
      # drivers buys nothing here. Each buffer's routing reroutes its
      # neighbours at the partition's edge (75 nets for four buffers in
      # that run's second round), and the top's change budget is tight.
      set before [load_slew $net]
      if {$before <= $::b0_slew_limit} {
        puts [format "Slew: %s %.1f ps from %s (%s), within the %.0f ps limit, left" \
          [get_full_name $net] $before $inst_name $master_name $::b0_slew_limit]
        continue
      }
      set buffer [partition_pin_buffer $inst [sta::sta_to_db_net $net] slew_${::buffer_prefix}_[incr ::slew_buffers]]
      puts [format "Slew: %s %.1f ps from %s (%s), %s at the pin takes its loads: %.1f ps before routing" \
        [get_full_name $net] $before $inst_name $master_name [[$buffer getMaster] getName] \
        [net_slew [get_nets -of_objects [get_pins [$buffer getName]/Y]]]]
      lappend resized $buffer
      continue
    }
    if {[$inst isDoNotTouch] || [[$inst getMaster] isBlock]} {
      puts [format "Slew: %s (%s) drives %s at %.1f ps, don't touch or a partition, left" \
        $inst_name $master_name [get_full_name $net] [load_slew $net]]
      continue
    }
    if {![llength $variants] && (!$buffers || [llength [[sta::sta_to_db_net $net] getBTerms]])} {
      puts [format "Slew: %s (%s) drives %s at %.1f ps, no stronger variant, left" \
        $inst_name $master_name [get_full_name $net] [load_slew $net]]
      continue
    }
    if {![llength $variants] && [string match BUF* $master_name]
        && [llength [get_pins -of_objects $net -filter "direction==input"]] > 1} {
      # A buffer of the strongest size with loads to share: a copy of it
      # takes the half of its loads away from it (split_loads). One with a
      # single load gets a buffer in front, below.
      set before [load_slew $net]
      set copy [split_loads $inst [sta::sta_to_db_net $net] slew_${::buffer_prefix}_[incr ::slew_buffers]]
      puts [format "Slew: %s %.1f ps, %s split with %s, which takes %d loads: %.1f and %.1f ps before routing" \
        [get_full_name $net] $before $master_name [$copy getName] \
        [llength [get_pins -of_objects [get_nets -of_objects [get_pins [$copy getName]/Y]] -filter "direction==input"]] \
        [load_slew $net] [net_slew [get_nets -of_objects [get_pins [$copy getName]/Y]]]]
      lappend resized $copy
      continue
    }
    if {![llength $variants]} {
      # No stronger variant (AOI21x1, say): a buffer beside the driver
      # takes its loads.
      set before [load_slew $net]
      set buffer [buffer_loads $inst [sta::sta_to_db_net $net] slew_${::buffer_prefix}_[incr ::slew_buffers]]
      puts [format "Slew: %s %.1f ps, %s buffered by %s, %.1f ps at the buffer's loads" [get_full_name $net] \
        $before $master_name [[$buffer getMaster] getName] \
        [net_slew [get_nets -of_objects [get_pins [$buffer getName]/Y]]]]
      lappend resized $buffer
      continue
    }
    set before [load_slew $net]
    if {[llength $in_place] > 1} {
      # The strongest variant that fits where the cell stands, or the first
      # that meets the target
      set own [$inst getMaster]
      set kept $own
      foreach variant $variants {
        $inst swapMaster [[ord::get_db] findMaster $variant]
        if {![fits_in_place $inst $in_place]} break
        set kept [$inst getMaster]
        if {[load_slew $net] <= $target} break
      }
      $inst swapMaster $kept
      if {$kept eq $own} {
        puts [format "Slew: %s (%s) drives %s at %.1f ps, no stronger variant fits in place, left" \
          $inst_name $master_name [get_full_name $net] $before]
        continue
      }
    } else {
      foreach variant $variants {
        $inst swapMaster [[ord::get_db] findMaster $variant]
        if {[load_slew $net] <= $target} break
      }
    }
    puts [format "Slew: %s %.1f ps, %s -> %s, %.1f ps" [get_full_name $net] $before $master_name \
      [[$inst getMaster] getName] [load_slew $net]]
    lappend resized $inst
  }
  return $resized
}

# A copy of the buffer DRIVER, fed from the same net, takes the loads of
# NET (a net without ports) that lie on the far side of their median from
# the driver, along the longer side of the loads' spread, and stands at
# their centre until legalized. In the lane's B0 of the third 1.1 run,
# net5926's BUFx24 read 110.6 ps at its loads after the second routing;
# buffer_loads put a BUFx4 in front of all of them, which read 111.8 ps
# before routing and would only have been sized up again. The driver's net
# loses its wires, so that both nets are routed again. Returns the copy.
proc split_loads {driver net name} {
  set block [ord::get_db_block]
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads [list $iterm {*}[[$iterm getInst] getLocation]]
    }
  }
  set xs [lmap load $loads {lindex $load 1}]
  set ys [lmap load $loads {lindex $load 2}]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
    >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
  set sorted [lsort -integer -index $axis $loads]
  set half [expr {[llength $sorted] / 2}]
  set low [lrange $sorted 0 [expr {$half - 1}]]
  set high [lrange $sorted $half end]
  set driver_at [lindex [$driver getLocation] [expr {$axis - 1}]]
  set low_mean [expr {[tcl::mathop::+ {*}[lmap load $low {lindex $load $axis}]] / double([llength $low])}]
  set high_mean [expr {[tcl::mathop::+ {*}[lmap load $high {lindex $load $axis}]] / double([llength $high])}]
  set far [expr {abs($high_mean - $driver_at) >= abs($low_mean - $driver_at) ? $high : $low}]
  set copy [odb::dbInst_create $block [$driver getMaster] $name]
  set new_net [odb::dbNet_create $block ${name}_net]
  [$copy findITerm A] connect [[$driver findITerm A] getNet]
  [$copy findITerm Y] connect $new_net
  foreach load $far {
    set iterm [lindex $load 0]
    $iterm disconnect
    $iterm connect $new_net
  }
  set x [expr {round([tcl::mathop::+ {*}[lmap load $far {lindex $load 1}]] / double([llength $far]))}]
  set y [expr {round([tcl::mathop::+ {*}[lmap load $far {lindex $load 2}]] / double([llength $far]))}]
  $copy setLocation $x $y
  $copy setPlacementStatus PLACED
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  return $copy
}

# A BUFx16f at the output pin of the partition PARTITION takes every load
# of NET (a net without ports), so that the partition drives only the
# buffer; it stands at the pin until legalized. In the top's B0 of the
# third 1.1 run, lane_data[58] from lane 2 read 102.1 ps at its loads
# after routing, which the ECO left ("a partition"). The net loses its
# wires, so that both nets are routed again. Returns the buffer.
proc partition_pin_buffer {partition net name} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx16f_ASAP7_75t_R] $name]
  set new_net [odb::dbNet_create $block ${name}_net]
  set pin_box ""
  foreach iterm [$net getITerms] {
    if {[$iterm getInst] eq $partition} {
      set pin_box [$iterm getBBox]
    } elseif {[$iterm isInputSignal]} {
      $iterm disconnect
      $iterm connect $new_net
    }
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $new_net
  $buffer setLocation [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}] [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  $buffer setPlacementStatus PLACED
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  return $buffer
}

# Vt swaps in place
# The flavours of a footprint share its pins and outline, so a swap keeps
# every wire and the extraction read stays valid: the timer's figures after
# a swap are exact, and the routing stands.
# vt_neighbour gives the next flavour (STEP 1 faster, -1 slower) or NULL.
proc vt_neighbour {master_name step} {
  set order {R L SL}
  if {![regexp {^(.+)_ASAP7_75t_([A-Z]+)$} $master_name -> base flavour]
      || [lsearch -exact $order $flavour] < 0} {
    return NULL
  }
  set index [expr {[lsearch -exact $order $flavour] + $step}]
  if {$index < 0 || $index >= [llength $order]} {
    return NULL
  }
  return [[ord::get_db] findMaster ${base}_ASAP7_75t_[lindex $order $index]]
}

# The instances (objects of the timer) on a path, from its endpoint back to
# its start, without ports and cells marked don't touch
proc path_cells {path_end} {
  set cells {}
  set seen {}
  foreach point [lreverse [get_property $path_end points]] {
    set pin [get_property $point pin]
    if {[$pin is_top_level_port]} continue
    set inst [$pin instance]
    set name [get_full_name $inst]
    if {[dict exists $seen $name] || [[sta::sta_to_db_inst $inst] isDoNotTouch]} continue
    dict set seen $name 1
    lappend cells $inst
  }
  return $cells
}

# Worst slack of KIND (slack_max or slack_min) at any pin of an instance,
# which covers every path through it
proc cell_slack {inst kind} {
  set worst 1e9
  foreach pin [get_pins -of_objects $inst] {
    set slack [get_property $pin $kind]
    if {$slack ne "" && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# Worst slew at the loads of an instance's outputs
proc cell_output_slew {inst} {
  set worst 0.0
  foreach pin [get_pins -of_objects $inst -filter "direction==output"] {
    set net [get_nets -quiet -of_objects $pin]
    if {$net ne ""} {
      set worst [expr {max($worst, [net_slew $net])}]
    }
  }
  return $worst
}

# Drivers of pins over TARGET ps get faster flavours, a step at a time, as
# long as the net gains and every path through the driver keeps FLOOR ps
# of hold at FF (or what it had, if less). Returns the swapped instances.
proc vt_swap_slew_drivers {target floor} {
  set swapped {}
  foreach net [get_nets *] {
    if {[load_slew $net] <= $target} continue
    set driver [get_pins -quiet -of_objects $net -filter "direction==output"]
    if {[llength $driver] != 1} continue
    set inst [get_cells -of_objects $driver]
    set db_inst [sta::sta_to_db_inst $inst]
    if {[$db_inst isDoNotTouch]} continue
    set before [load_slew $net]
    foreach step {1 2} {
      set master [$db_inst getMaster]
      set next [vt_neighbour [$master getName] 1]
      if {$next eq "NULL" || [load_slew $net] <= $target} break
      set slew_before [load_slew $net]
      set hold_before [cell_slack $inst slack_min]
      $db_inst swapMaster $next
      set hold_after [cell_slack $inst slack_min]
      if {[load_slew $net] >= $slew_before || ($hold_after < $floor && $hold_after < $hold_before)} {
        $db_inst swapMaster $master
        break
      }
      lappend swapped $db_inst
    }
    puts [format "B0 slew swaps: %s %.1f ps -> %.1f ps, %s" [get_full_name $net] $before [load_slew $net] \
      [[$db_inst getMaster] getName]]
  }
  return [lsort -unique $swapped]
}

# Endpoints under MARGIN ps of setup at SS (KIND max) or of hold at FF (KIND
# min) get Vt swaps on their worst paths, from the endpoint back: faster
# flavours for setup, slower ones for hold. A swap stays if the endpoint
# gains, every path through the cell keeps the other kind's FLOOR (or what
# it had, if less) and, for a slower cell, its loads keep SLEW ps.
# Two passes allow two steps of flavour. Returns the swapped instances.
proc vt_swap_endpoints {kind margin floor slew} {
  if {$kind eq "max"} {
    set corner SS
    set other slack_min
    set step 1
  } else {
    set corner FF
    set other slack_max
    set step -1
  }
  set swapped {}
  foreach pass {1 2} {
    set ends [find_timing_paths -path_delay $kind -corner $corner -group_path_count 1000 \
      -endpoint_path_count 1 -slack_max $margin -sort_by_slack]
    # Path ends go stale once a cell changes, so the endpoints are listed first.
    set endpoints [lmap end $ends {get_property $end endpoint}]
    foreach pin $endpoints {
      set end [find_timing_paths -path_delay $kind -corner $corner -to $pin]
      if {[get_property $end slack] >= $margin} continue
      foreach inst [path_cells $end] {
        set db_inst [sta::sta_to_db_inst $inst]
        set master [$db_inst getMaster]
        set next [vt_neighbour [$master getName] $step]
        if {$next eq "NULL"} continue
        set before [get_property $pin slack_$kind]
        set other_before [cell_slack $inst $other]
        $db_inst swapMaster $next
        set other_after [cell_slack $inst $other]
        if {[get_property $pin slack_$kind] <= $before
            || ($other_after < $floor && $other_after < $other_before)
            || ($step < 0 && [cell_output_slew $inst] > $slew)} {
          $db_inst swapMaster $master
          continue
        }
        lappend swapped $db_inst
        if {[get_property $pin slack_$kind] >= $margin} break
      }
      puts [format "B0 %s swaps: %s at %.1f ps" [expr {$kind eq "max" ? "setup" : "hold"}] \
        [get_full_name $pin] [get_property $pin slack_$kind]]
    }
  }
  return [lsort -unique $swapped]
}

# Crossings lifted to M7 (the top)
# Between the corridors the top's vertical runs have M5 in the openings
# beside the partitions (M2 and M3 are blocked there) or M7 over them. The
# A0 nets that cross from one corridor to the other on M5 carry about
# 2.5 kOhm and 26 fF over 94 um, most of it coupling to their neighbours in
# the bundle, and reached 115 to 149 ps of slew at SS that no driver mends
# (a BUFx24 in place of a BUFx16f gained 3 ps); there is no routable row
# between the corridors for a repeater. Their guides are moved to M7 (12.5
# against 19.3 ohm a micron): the run between the corridors becomes an M7
# guide three gcells wider on each side, since the M7 supply straps take
# 1.28 um of every 2.7 um and a gcell can lie under a pair, and the gcell at
# each end gets M5, M6 as wide as the M7 guide, and the vias up to M7. Only
# guides change; the router draws the wires. On a copy of the clean run's
# top, the 63 crossings routed clean this way in 25 minutes (6 threads),
# and their worst slew went from 149.3 to 141.5 ps, with 9 over 100 ps
# instead of 25: on M7 they bundle again (23 fF of coupling), and the
# weakest drivers (BUFx3) now limit them, which the routed round's sizing
# takes up. A rule of four times M7's spacing on the same nets left 10,513
# router markers after the first pass, against 2,818, and was dropped.
# A crossing is a signal net with an M5 guide from below the partitions'
# band to above it; over a partition M5 is blocked, so it lies in an
# opening.
# The partitions' outlines at the top, as {xMin xMax yMin yMax} by xMin,
# each with the x where the opening beside it ends on the left and on the
# right (the next partition's edge or the die's)
proc partition_spans {} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set spans {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend spans [list [$box xMin] [$box xMax] [$box yMin] [$box yMax]]
    }
  }
  set spans [lsort -integer -index 0 $spans]
  set result {}
  for {set i 0} {$i < [llength $spans]} {incr i} {
    set left [expr {$i > 0 ? [lindex $spans [expr {$i - 1}] 1] : [$die xMin]}]
    set right [expr {$i < [llength $spans] - 1 ? [lindex $spans [expr {$i + 1}] 0] : [$die xMax]}]
    lappend result [concat [lindex $spans $i] $left $right]
  }
  return $result
}

proc crossing_guides {} {
  set block [ord::get_db_block]
  set spans [partition_spans]
  set crossings {}
  if {![llength $spans]} {
    return $crossings
  }
  set band_bottom [tcl::mathfunc::min {*}[lmap span $spans {lindex $span 2}]]
  set band_top [tcl::mathfunc::max {*}[lmap span $spans {lindex $span 3}]]
  foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL"} continue
    foreach guide [$net getGuides] {
      if {[[$guide getLayer] getName] ne "M5" || [[$guide getViaLayer] getName] ne "M5"} continue
      set box [$guide getBox]
      if {[$box yMin] <= $band_bottom && [$box yMax] >= $band_top} {
        lappend crossings [list $net $guide]
      }
    }
  }
  return $crossings
}

# The nets whose crossing guides were moved, by name
proc lift_crossings {} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set die [$block getDieArea]
  set m5 [$tech findLayer M5]
  set m6 [$tech findLayer M6]
  set m7 [$tech findLayer M7]
  set lifted {}
  foreach crossing [crossing_guides] {
    lassign $crossing net guide
    set box [$guide getBox]
    set x0 [$box xMin]
    set x1 [$box xMax]
    set y0 [$box yMin]
    set y1 [$box yMax]
    set gcell [expr {$x1 - $x0}]
    set wide0 [expr {max([$die xMin], $x0 - 3 * $gcell)}]
    set wide1 [expr {min([$die xMax], $x1 + 3 * $gcell)}]
    odb::dbGuide_destroy $guide
    odb::dbGuide_create $net $m7 $m7 [odb::new_Rect $wide0 $y0 $wide1 $y1] 0
    foreach {end0 end1} [list $y0 [expr {$y0 + $gcell}] [expr {$y1 - $gcell}] $y1] {
      odb::dbGuide_create $net $m5 $m5 [odb::new_Rect $x0 $end0 $x1 $end1] 0
      odb::dbGuide_create $net $m5 $m6 [odb::new_Rect $x0 $end0 $x1 $end1] 0
      odb::dbGuide_create $net $m6 $m6 [odb::new_Rect $wide0 $end0 $wide1 $end1] 0
      odb::dbGuide_create $net $m6 $m7 [odb::new_Rect $wide0 $end0 $wide1 $end1] 0
    }
    dict set lifted [$net getName] $net
    dict set ::crossing_columns [$net getName] [list $x0 $x1 $y0 $y1]
  }
  return $lifted
}

# Repeaters at the foot of a crossing (the top)
# A crossing whose driver stands along the corridor, away from the column,
# carries the corridor run and the crossing on one net. In the B0 run of
# 7ef76d8, net7492's BUFx24 stood 30 um from its column, and its load at
# the far end read 113.3 ps at SS with 30 fF of wire; crossings driven from
# their foot read under 97 ps with a BUFx3 to BUFx16f. A lifted crossing
# still over TARGET after sizing gets a BUFx16f at its foot on the driver's
# side, which takes the loads beyond the band. The new nets have no
# extraction until the level is routed again, so the buffer is not sized
# here; the Vt swaps on the final wires see it. Returns the buffers.
proc foot_repeaters {target} {
  set block [ord::get_db_block]
  set reach [ord::microns_to_dbu 5.0]
  set buffers {}
  dict for {name column} $::crossing_columns {
    lassign $column x0 x1 y0 y1
    set net [$block findNet $name]
    if {$net eq "NULL"} continue
    set before [load_slew [sta::find_net $name]]
    if {$before <= $target} continue
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "" || [[[$driver getInst] getMaster] isBlock]} {
      puts [format "Foot: %s at %.1f ps, driven by a partition or no cell, left" $name $before]
      continue
    }
    set column_x [expr {($x0 + $x1) / 2}]
    set driver_box [$driver getBBox]
    set driver_y [expr {([$driver_box yMin] + [$driver_box yMax]) / 2}]
    set from_bottom [expr {$driver_y < ($y0 + $y1) / 2}]
    set foot_y [expr {$from_bottom ? $y0 : $y1}]
    set distance [expr {abs(([$driver_box xMin] + [$driver_box xMax]) / 2 - $column_x) + abs($driver_y - $foot_y)}]
    if {$distance <= $reach} {
      puts [format "Foot: %s at %.1f ps, its driver stands at the foot, left" $name $before]
      continue
    }
    set middle [expr {($y0 + $y1) / 2}]
    set far_iterms {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set box [$iterm getBBox]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      if {$from_bottom ? $y > $middle : $y < $middle} {
        lappend far_iterms $iterm
      }
    }
    set far_bterms {}
    foreach bterm [$net getBTerms] {
      set box [$bterm getBBox]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      if {$from_bottom ? $y > $middle : $y < $middle} {
        lappend far_bterms $bterm
      }
    }
    if {![llength $far_iterms] && ![llength $far_bterms]} {
      puts [format "Foot: %s at %.1f ps, no load beyond the band, left" $name $before]
      continue
    }
    set buffer_name foot_${::buffer_prefix}_[llength $buffers]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx16f_ASAP7_75t_L] $buffer_name]
    set new_net [odb::dbNet_create $block ${buffer_name}_net]
    foreach iterm $far_iterms {
      $iterm disconnect
      $iterm connect $new_net
    }
    foreach bterm $far_bterms {
      $bterm disconnect
      $bterm connect $new_net
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $new_net
    set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
    $buffer setLocation [expr {$column_x - [[$buffer getMaster] getWidth] / 2}] \
      [expr {$from_bottom ? $foot_y - $row_height : $foot_y}]
    $buffer setPlacementStatus PLACED
    puts [format "Foot: %s at %.1f ps, driver %s %.1f um from the foot, %s takes %d loads" $name $before \
      [[$driver getInst] getName] [ord::dbu_to_microns $distance] $buffer_name \
      [expr {[llength $far_iterms] + [llength $far_bterms]}]]
    lappend buffers $buffer
  }
  return $buffers
}

# Guides at the partitions' side pins (the top)
# The lanes beside the gaps have M4 pins on the edge that faces the gap.
# A net that the global router routes again to one of them can stack its
# vias up to M6 and M7 in the gcell that straddles the edge, where the
# lane's M6 supply straps reach the edge: in the first run of this script
# the router's reports from the 10th to the 50th pass held six shorts
# with them there, on three rec_data nets that the repair had split. Every
# guide on M4 to M7 whose gcell straddles a partition's edge is widened by
# two gcells into the opening, so that the router can step off the edge on
# M4 before it goes up. Guides only grow; the router draws the wires.
# Returns the number of guides widened.
proc widen_edge_guides {} {
  set block [ord::get_db_block]
  set spans [partition_spans]
  set widened 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL"} continue
    foreach guide [$net getGuides] {
      set layer [$guide getLayer]
      if {[$layer getName] ni {M4 M5 M6 M7}} continue
      set box [$guide getBox]
      set x0 [$box xMin]
      set x1 [$box xMax]
      set y0 [$box yMin]
      set y1 [$box yMax]
      set gcell [expr {min($x1 - $x0, $y1 - $y0)}]
      set new0 $x0
      set new1 $x1
      foreach span $spans {
        lassign $span px0 px1 py0 py1 left right
        if {$y1 <= $py0 || $y0 >= $py1} continue
        # across the partition's right edge: to the right, short of the next
        # partition; across its left edge: to the left
        if {$x0 < $px1 && $x1 > $px1} {
          set new1 [expr {max($new1, min($x1 + 2 * $gcell, $right))}]
        }
        if {$x0 < $px0 && $x1 > $px0} {
          set new0 [expr {min($new0, max($x0 - 2 * $gcell, $left))}]
        }
      }
      if {$new0 == $x0 && $new1 == $x1} continue
      set via_layer [$guide getViaLayer]
      odb::dbGuide_destroy $guide
      odb::dbGuide_create $net $layer $via_layer [odb::new_Rect $new0 $y0 $new1 $y1] 0
      incr widened
    }
  }
  return $widened
}

# Step figures, on the console and in b0/eco_steps.rpt
proc report_step {name} {
  global steps block
  set line [format "%-14s %10.1f %10.1f %10d %8d" $name [sta::worst_slack -max -corner SS] \
    [sta::worst_slack -min -corner FF] [sta::max_slew_violation_count] [llength [$block getInsts]]]
  puts $steps $line
  flush $steps
  puts "B0 $line"
}

# Legalize the new and resized cells only
# Every other cell is locked, so that the placement of the reference (A0
# here) stands, and placed again afterwards.
proc placement_of_cells {} {
  global block physical_only
  set cells {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in $physical_only} continue
    dict set cells [$inst getName] [list [$master getName] [$inst getLocation] [$inst getOrient]]
  }
  return $cells
}
proc legalize_changes {reference} {
  global block
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $reference $name]} continue
    if {[[$inst getMaster] getName] ne [lindex [dict get $reference $name] 0]} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
}

# Changes against A0, and their limits
proc check_changes {} {
  global block start start_cells physical_only added_limit moved_limit out
  set added {}
  set resized {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in $physical_only} continue
    set name [$inst getName]
    if {![dict exists $start $name]} {
      lappend added $inst
    } elseif {[$master getName] ne [lindex [dict get $start $name] 0]} {
      lappend resized $inst
    }
  }
  set moved {}
  set removed 0
  dict for {name placed} $start {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      incr removed
    } elseif {[$inst getLocation] ne [lindex $placed 1] || [$inst getOrient] ne [lindex $placed 2]} {
      lappend moved $inst
    }
  }

  set summary [open $out/eco_changes.rpt w]
  set limit_failed 0
  foreach {what count limit} [list "added or resized" [expr {[llength $added] + [llength $resized]}] $added_limit \
      moved [llength $moved] $moved_limit] {
    set share [expr {100.0 * $count / $start_cells}]
    set verdict within
    if {$share > $limit} {
      set verdict OVER
      set limit_failed 1
    }
    set line [format "%-17s %6d  %5.2f%% of %d A0 cells, limit %.2f%%: %s" $what $count $share $start_cells $limit $verdict]
    puts $summary $line
    puts "B0 $line"
  }
  puts $summary [format "added %d, resized %d, removed %d" [llength $added] [llength $resized] $removed]
  close $summary
  if {$limit_failed} {
    puts "ERROR B0 ECO: changes over the limit (b0/eco_changes.rpt)"
    exit 1
  }
}

# Hold by resizing the path's buffers
# The endpoint's driver and that cell's driver, where each is a buffer or
# delay cell that drives this one net alone, take every pair of the buffers
# and delay cells below, in all three Vt. The pair kept has the largest
# smaller margin of the two (hold at FF over its margin, setup at SS over
# its own), so that neither reading sits at its edge; with no pair
# meeting both, the cells stay as they were. A resized cell keeps its
# site until the legalization that follows. In the 1.1 lane's A0 database
# u_bm_acs.in_last/D read -3.3 ps of hold and 35.8 ps of setup behind
# input6536 (BUFx2, RVT) and hold6724 (HB4, RVT); HB3 in SLVT for the
# BUFx2 read +8.3 and 15.6 ps. Returns the cells' names, their new
# masters, hold and setup, or an empty list.
set resize_cells {}
foreach cell {BUFx2 HB1xp67 HB2xp67 HB3xp67 HB4xp67} {
  foreach vt {SL L R} {
    lappend resize_cells ${cell}_ASAP7_75t_$vt
  }
}

proc path_buffer {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL" || [llength [$net getBTerms]]} {
    return ""
  }
  set driver ""
  set loads 0
  foreach other [$net getITerms] {
    if {[$other isOutputSignal]} {
      set driver [$other getInst]
    } else {
      incr loads
    }
  }
  if {$driver eq "" || $loads != 1 || [$driver isDoNotTouch]
      || ![regexp {^(BUFx|HB)[0-9]} [[$driver getMaster] getName]]} {
    return ""
  }
  return $driver
}

proc resize_for_hold {iterm pin hold_margin setup_margin} {
  global resize_cells
  set db [ord::get_db]
  set first [path_buffer $iterm]
  if {$first eq ""} {
    return {}
  }
  set chain [list $first]
  set second [path_buffer [$first findITerm A]]
  if {$second ne ""} {
    lappend chain $second
  }
  set masters [lmap inst $chain {$inst getMaster}]
  set choices {{}}
  foreach inst $chain {
    set longer {}
    foreach choice $choices {
      foreach cell $resize_cells {
        lappend longer [concat $choice [list $cell]]
      }
    }
    set choices $longer
  }
  set best {}
  set best_score 0.0
  foreach choice $choices {
    foreach inst $chain cell $choice {
      $inst swapMaster [$db findMaster $cell]
    }
    set hold [get_property $pin slack_min]
    set setup [get_property $pin slack_max]
    set score [expr {min($hold - $hold_margin, $setup - $setup_margin)}]
    if {$score >= 0.0 && ($best eq {} || $score > $best_score)} {
      set best [list $choice $hold $setup]
      set best_score $score
    }
  }
  if {$best eq {}} {
    foreach inst $chain master $masters {
      $inst swapMaster $master
    }
    return {}
  }
  lassign $best choice hold setup
  foreach inst $chain cell $choice {
    $inst swapMaster [$db findMaster $cell]
  }
  return [list [lmap inst $chain {$inst getName}] $choice $hold $setup]
}

# Detailed routing that must end without markers
# Where the router leaves markers, the signal nets named in them lose their
# wires and are routed once more on guides widened at the partitions'
# edges, together with every signal net that has a pin or a wire within a
# window around a marker, and the named nets' guides near a marker are
# widened by two gcells each way, so that the router can reach their pins
# from another side. The windows are 2 um, then 6 um for a third routing.
#
# Before a retry, each marker is looked for again on the database by the
# router's own checker (drt::check_drc) in a box 2 um round it; a marker
# that the checker finds nowhere within 0.5 um of it stands for no shape on
# the database, and where no marker stands the routing ends there. In the
# second 1.1 run the lane's routing kept one M4 end-of-line keep-out from
# its 3rd pass to its 64th, between u_reorder.read_data[13] and the pin of
# read_data[15] (a bit nothing reads) at the reorder register file, and
# three kinds of retry kept it too. The database it wrote had no shape of
# read_data[13] within 0.2 um of it; read again in a fresh session,
# drt::check_drc found no marker between x 60 and 70 um and y 1 and 7 um,
# and the sign-off's routing check passed on it. The router's report is
# then kept as route_drc_router.rpt, and the checker's findings go to
# route_check.rpt. Markers that stand after the third routing stop the ECO,
# and the database is written to route_failed.odb for a look at the shapes.
# The first report is kept as route_drc_first.rpt, the second as
# route_drc_second.rpt.
proc marker_boxes {text} {
  set boxes {}
  foreach {all x0 y0 x1 y1} [regexp -all -inline \
      {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $text] {
    lappend boxes [lmap value [list $x0 $y0 $x1 $y1] {ord::microns_to_dbu $value}]
  }
  return $boxes
}

proc boxes_meet {box x0 y0 x1 y1} {
  lassign $box bx0 by0 bx1 by1
  return [expr {$bx0 <= $x1 && $bx1 >= $x0 && $by0 <= $y1 && $by1 >= $y0}]
}

# Whether a net's wire has a segment, via or end within a box
proc wire_meets {net box} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return 0
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set previous ""
  while {1} {
    set op [$decoder next]
    if {$op == $odb::dbWireDecoder_END_DECODE} {
      return 0
    }
    if {$op == $odb::dbWireDecoder_PATH || $op == $odb::dbWireDecoder_JUNCTION
        || $op == $odb::dbWireDecoder_SHORT || $op == $odb::dbWireDecoder_VWIRE} {
      set previous ""
      continue
    }
    if {$op != $odb::dbWireDecoder_POINT && $op != $odb::dbWireDecoder_POINT_EXT} continue
    lassign [$decoder getPoint] x y
    set segment [expr {$previous eq "" ? [list $x $y] : $previous}]
    lassign $segment px py
    if {[boxes_meet $box [expr {min($x, $px)}] [expr {min($y, $py)}] [expr {max($x, $px)}] [expr {max($y, $py)}]]} {
      return 1
    }
    set previous [list $x $y]
  }
}

# Signal nets named in a marker report, and those with a pin or a wire
# within WINDOW um of one of its markers
proc marker_nets {text window} {
  set block [ord::get_db_block]
  set nets {}
  foreach {all name} [regexp -all -inline {net:(\S+)} $text] {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    dict set nets $name $net
  }
  set reach [ord::microns_to_dbu $window]
  set windows {}
  foreach box [marker_boxes $text] {
    lassign $box x0 y0 x1 y1
    lappend windows [list [expr {$x0 - $reach}] [expr {$y0 - $reach}] [expr {$x1 + $reach}] [expr {$y1 + $reach}]]
  }
  foreach inst [$block getInsts] {
    set bbox [$inst getBBox]
    foreach area $windows {
      if {![boxes_meet $area [$bbox xMin] [$bbox yMin] [$bbox xMax] [$bbox yMax]]} continue
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
        set pin [$iterm getBBox]
        if {[boxes_meet $area [$pin xMin] [$pin yMin] [$pin xMax] [$pin yMax]]} {
          dict set nets [$net getName] $net
        }
      }
    }
  }
  foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [dict exists $nets [$net getName]]} continue
    foreach area $windows {
      if {[wire_meets $net $area]} {
        dict set nets [$net getName] $net
        break
      }
    }
  }
  return $nets
}

# Guides of the nets named in a marker report that lie within a gcell of a
# marker grow by two gcells each way, inside the die. Returns the number.
proc widen_marker_guides {text} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set columns [[$block getGCellGrid] getGridX]
  set gcell [expr {[lindex $columns 1] - [lindex $columns 0]}]
  set windows {}
  foreach box [marker_boxes $text] {
    lassign $box x0 y0 x1 y1
    lappend windows [list [expr {$x0 - $gcell}] [expr {$y0 - $gcell}] [expr {$x1 + $gcell}] [expr {$y1 + $gcell}]]
  }
  set widened 0
  set named {}
  foreach {all name} [regexp -all -inline {net:(\S+)} $text] {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [dict exists $named $name]} continue
    dict set named $name 1
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      set near 0
      foreach area $windows {
        if {[boxes_meet $area [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} {
          set near 1
        }
      }
      if {!$near} continue
      set layer [$guide getLayer]
      set via_layer [$guide getViaLayer]
      set grown [odb::new_Rect [expr {max([$die xMin], [$box xMin] - 2 * $gcell)}] \
        [expr {max([$die yMin], [$box yMin] - 2 * $gcell)}] \
        [expr {min([$die xMax], [$box xMax] + 2 * $gcell)}] \
        [expr {min([$die yMax], [$box yMax] + 2 * $gcell)}]]
      odb::dbGuide_destroy $guide
      odb::dbGuide_create $net $layer $via_layer $grown 0
      incr widened
    }
  }
  return $widened
}

# Router markers that the checker finds again on the database, within
# 0.5 um, in a box 2 um round each. The database is written to
# route_check.odb and checked in a session of its own (flow/route_check.tcl).
# The findings go to route_check.rpt; a check that does not end or writes
# no report stops the ECO.
proc standing_markers {text} {
  global out threads
  set reach [ord::microns_to_dbu 2.0]
  set near [ord::microns_to_dbu 0.5]
  set boxes [marker_boxes $text]
  set areas {}
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    lappend areas [expr {$x0 - $reach}] [expr {$y0 - $reach}] [expr {$x1 + $reach}] [expr {$y1 + $reach}]
  }
  for {set index 1} {$index <= [llength $boxes]} {incr index} {
    file delete -force $out/route_check_$index.rpt
  }
  write_db $out/route_check.odb
  if {[catch {exec env ROUTE_CHECK_DB=$out/route_check.odb ROUTE_CHECK_BOXES=$areas \
      ROUTE_CHECK_OUT=$out/route_check openroad -no_init -no_splash -threads $threads \
      -exit flow/route_check.tcl > $out/route_check.log 2>@1} message]} {
    puts "ERROR B0 ECO: the marker check did not end ($out/route_check.log): $message"
    exit 1
  }
  set standing 0
  set summary [open $out/route_check.rpt w]
  set index 0
  foreach box $boxes {
    incr index
    set file $out/route_check_$index.rpt
    if {![file exists $file]} {
      puts "ERROR B0 ECO: the checker wrote no report ($file)"
      exit 1
    }
    set channel [open $file]
    set found [read $channel]
    close $channel
    file delete $file
    set found_boxes [marker_boxes $found]
    if {[regexp -all {violation type} $found] != [llength $found_boxes]} {
      puts "ERROR B0 ECO: unread lines in the checker's report for marker $index"
      exit 1
    }
    lassign $box x0 y0 x1 y1
    set here 0
    foreach found_box $found_boxes {
      if {[boxes_meet [list [expr {$x0 - $near}] [expr {$y0 - $near}] [expr {$x1 + $near}] [expr {$y1 + $near}]] {*}$found_box]} {
        incr here
      }
    }
    puts $summary [format "router marker %d at (%.3f, %.3f) - (%.3f, %.3f) um: the checker finds %d in the 2 um box, %d within 0.5 um" \
      $index {*}[lmap value $box {ord::dbu_to_microns $value}] [llength $found_boxes] $here]
    puts -nonewline $summary $found
    if {$here} {
      incr standing
    }
  }
  close $summary
  file delete $out/route_check.odb
  return $standing
}

proc route_clean {} {
  global out level
  file delete -force $out/route_drc.rpt $out/route_drc_router.rpt $out/route_check.rpt
  detailed_route -output_drc $out/route_drc.rpt -drc_report_iter_step 10 -verbose 1
  foreach {window kept} {2.0 route_drc_first.rpt 6.0 route_drc_second.rpt "" ""} {
    if {![file exists $out/route_drc.rpt]} {
      puts "ERROR B0 ECO: the router wrote no marker report ($out/route_drc.rpt)"
      exit 1
    }
    if {[file size $out/route_drc.rpt] == 0} {
      return
    }
    set report [open $out/route_drc.rpt]
    set text [read $report]
    close $report
    set boxes [llength [marker_boxes $text]]
    if {!$boxes || [regexp -all {violation type} $text] != $boxes} {
      puts "ERROR B0 ECO: marker boxes unread in $out/route_drc.rpt"
      exit 1
    }
    set standing [standing_markers $text]
    if {!$standing} {
      file rename -force $out/route_drc.rpt $out/route_drc_router.rpt
      puts "B0 router markers: $boxes, none found again by the checker on the database within 0.5 um\
        (route_drc_router.rpt, route_check.rpt)"
      return
    }
    if {$window eq ""} break
    file rename -force $out/route_drc.rpt $out/$kept
    set again [marker_nets $text $window]
    if {![dict size $again]} {
      puts "ERROR B0 ECO: the router left markers on no signal net ($out/$kept)"
      exit 1
    }
    # Guides are widened once: a second pass would widen them again
    if {$level eq "naos_vd" && $window == 2.0} {
      widen_edge_guides
    }
    set grown [widen_marker_guides $text]
    dict for {name net} $again {
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    puts "B0 router markers: $boxes, $standing found again by the checker; [dict size $again] nets named or with a\
      pin or wire within $window um ([join [lrange [dict keys $again] 0 19]][expr {[dict size $again] > 20 ? " ..." : ""}]),\
      $grown of the named nets' guides widened: routed once more"
    detailed_route -output_drc $out/route_drc.rpt -drc_report_iter_step 10 -verbose 1
  }
  write_db $out/route_failed.odb
  puts "ERROR B0 ECO: the router left markers that the checker finds on the database ($out/route_drc.rpt,\
    $out/route_check.rpt); the database is $out/route_failed.odb"
  exit 1
}

# The timer reads an extraction back from its file at both corners, since it
# does not take the session's own, and the SDC after it. LABEL names the
# step figures.
proc read_extraction {name {label ""}} {
  global out platform_dir level
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $out/$name.spef
  read_spef -corner SS $out/$name.spef
  read_spef -corner FF $out/$name.spef
  read_constraints constraints/$level.b0.sdc
  report_step [expr {$label eq "" ? $name : $label}]
}

# Views
# SS and FF are loaded together, so that hold repair at FF sees setup at
# SS. The top times its partitions by their B0 views.
proc read_b0_views {} {
  global level block_names macro_libs root
  define_corners SS FF
  foreach corner {SS FF} {
    foreach lib [concat [corner_libs $corner] $macro_libs] {
      read_liberty -corner $corner $lib
    }
    if {$level eq "naos_vd"} {
      foreach block $block_names {
        read_liberty -corner $corner $root/$block/b0/${block}_$corner.lib
      }
    }
  }
}

# The clock tree's nets and buffers, which the repairs leave alone. Clock
# gates are not among them, since their enables are data pins, and the
# dont-use list bars resizing them and the registers.
proc clock_tree_objects {} {
  set objects {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    lappend objects $net
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isOutputSignal] && ![[$inst getMaster] isSequential]
          && ![string match ICG* [[$inst getMaster] getName]]} {
        lappend objects $inst
      }
    }
  }
  return $objects
}

# Vt swaps of a round's final wires (FILE: an instance and its new master a
# line), applied to its routed database
proc apply_swaps {file} {
  set block [ord::get_db_block]
  set channel [open $file]
  set swaps [split [string trim [read $channel]] \n]
  close $channel
  set applied 0
  foreach swap $swaps {
    if {$swap eq ""} continue
    lassign $swap name master_name
    set inst [$block findInst $name]
    set master [[ord::get_db] findMaster $master_name]
    if {$inst eq "NULL" || $master eq "NULL"} {
      puts "ERROR B0: no instance $name or master $master_name ($file)"
      exit 1
    }
    $inst swapMaster $master
    incr applied
  }
  return $applied
}
