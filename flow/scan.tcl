# Scan flops and chains, by odb

# Swap every DFFHQNx1 for SDFHx1 of its flavour, with SE on scan_en
# The two masters differ in their pins, so each flop is rebuilt under its
# own name. Both give QN as the inverse of the captured bit, so function is
# unchanged while scan_en is low. SI shares the D net until the stitch, so
# that no input floats and every scan flop stays constrained.
proc scan_swap_flops {} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set enable [scan_port_net scan_en]
  set swapped 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![regexp {^DFFHQNx1_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] -> flavour]} continue
    set master [$db findMaster SDFHx1_ASAP7_75t_$flavour]
    set nets {}
    foreach pin {CLK D QN} {
      dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    set location [$inst getLocation]
    set orient [$inst getOrient]
    set status [$inst getPlacementStatus]

    odb::dbInst_destroy $inst
    set flop [odb::dbInst_create $block $master $name]
    $flop setOrient $orient
    $flop setLocation {*}$location
    $flop setPlacementStatus $status
    dict for {pin net} $nets {
      [$flop findITerm $pin] connect $net
    }
    [$flop findITerm SE] connect $enable
    [$flop findITerm SI] connect [dict get $nets D]
    incr swapped
  }
  if {$swapped == 0} {
    error "scan: no DFFHQNx1 to swap"
  }
  puts "Scan: $swapped flops swapped for SDFHx1"
}

proc scan_port_net {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL"} {
    error "scan: no port $name"
  }
  return [$bterm getNet]
}

proc scan_center {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Free chains: a scan_in that drives nothing and a scan_out that the RTL
# ties low. At the top, the partitions' chains are already wired pin to pin.
proc scan_free_chains {} {
  set block [ord::get_db_block]
  set chains {}
  for {set k 0} {[$block findBTerm "scan_in\[$k\]"] ne "NULL"} {incr k} {
    set input [scan_port_net "scan_in\[$k\]"]
    if {[llength [$input getITerms]] == 0 && [llength [scan_tie_of "scan_out\[$k\]"]]} {
      lappend chains $k
    }
  }
  return $chains
}

# The tie cell behind a port, through any buffers on the way, and the pin
# or port that its net feeds on that way
proc scan_tie_of {port} {
  set load [[ord::get_db_block] findBTerm $port]
  set net [$load getNet]
  while {1} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return {}
    }
    set master [[$driver getMaster] getName]
    if {[string match TIE* $master]} {
      return [list $driver $load]
    }
    if {![string match BUF* $master]} {
      return {}
    }
    set load [$driver findITerm A]
    set net [$load getNet]
  }
}

# Stitch by location after global placement
# Each chain ends on the flop nearest its scan_out pin, because that flop's
# path to the pin is timed in func, and is then built backwards, each flop
# taking the nearest flop left in its strip as its predecessor. Strips
# split the level along x into equal shares. The order goes to
# scan_chains.txt, from scan_in to scan_out.
proc scan_stitch {order_file} {
  set block [ord::get_db_block]
  set chains [scan_free_chains]
  if {![llength $chains]} {
    error "scan: no free chain ports"
  }

  # Scan flops and clock gates
  set enable [scan_port_net scan_en]
  set flops {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match DFF* $master]} {
      error "scan: [$inst getName] ($master) was not swapped"
    }
    if {[string match ICG* $master] && [[$inst findITerm SE] getNet] ne $enable} {
      error "scan: clock gate [$inst getName] has its test enable off scan_en"
    }
    if {[string match SDFH* $master]} {
      if {![$inst isPlaced]} {
        error "scan: [$inst getName] is not placed"
      }
      if {[[$inst findITerm SE] getNet] ne $enable} {
        error "scan: [$inst getName] has SE off scan_en"
      }
      lappend flops [list $inst {*}[scan_center [$inst getBBox]]]
    }
  }

  # Chain ends
  set count [llength $chains]
  set share [expr {int(ceil([llength $flops] / double($count)))}]
  foreach k $chains {
    set bterm [$block findBTerm "scan_out\[$k\]"]
    if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
      error "scan: scan_out\[$k\] is not placed"
    }
    lassign [scan_center [$bterm getBBox]] x y
    set best -1
    set best_distance 0
    set index 0
    foreach flop $flops {
      set distance [expr {abs([lindex $flop 1] - $x) + abs([lindex $flop 2] - $y)}]
      if {$best < 0 || $distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    set last($k) [lindex $flops $best]
    set flops [lreplace $flops $best $best]
  }

  # Strips, matched to the chains in the order of their scan_out pins
  set pins {}
  foreach k $chains {
    lappend pins [list $k [lindex [scan_center [[$block findBTerm "scan_out\[$k\]"] getBBox]] 0]]
  }
  set flops [lsort -integer -index 1 $flops]
  set start 0
  foreach pin [lsort -integer -index 1 $pins] {
    set k [lindex $pin 0]
    set end [expr {$start + $share - 1}]
    set strip($k) [lrange $flops $start $end]
    set start [expr {$end + 1}]
  }

  # Orders, backwards from the last flop
  set handle [open $order_file w]
  puts $handle "# chain K scan_in scan_out LENGTH, then K POSITION INSTANCE from scan_in to scan_out"
  puts $handle "# SDFHx1 has QN only and every flop inverts: QN at position P carries the scan_in bit inverted P times,"
  puts $handle "# so the register holds the bit at odd positions and its inverse at even ones, and scan_out inverts on odd lengths"
  foreach k $chains {
    set order [list $last($k)]
    set left $strip($k)
    lassign [lrange $last($k) 1 2] x y
    while {[llength $left]} {
      set best 0
      set best_distance -1
      set index 0
      foreach flop $left {
        set distance [expr {abs([lindex $flop 1] - $x) + abs([lindex $flop 2] - $y)}]
        if {$best_distance < 0 || $distance < $best_distance} {
          set best $index
          set best_distance $distance
        }
        incr index
      }
      set flop [lindex $left $best]
      set left [lreplace $left $best $best]
      lappend order $flop
      lassign [lrange $flop 1 2] x y
    }
    set order [lreverse $order]

    # Connections: scan_in to the first SI, each QN to the next SI, and the
    # last QN to scan_out in place of the tie
    set previous [scan_port_net "scan_in\[$k\]"]
    foreach flop $order {
      set inst [lindex $flop 0]
      [$inst findITerm SI] disconnect
      [$inst findITerm SI] connect $previous
      set previous [[$inst findITerm QN] getNet]
    }
    scan_untie "scan_out\[$k\]" $previous

    puts $handle "chain $k scan_in\[$k\] scan_out\[$k\] [llength $order]"
    set position 1
    foreach flop $order {
      puts $handle "$k $position [string map {\\ {}} [[lindex $flop 0] getName]]"
      incr position
    }
    puts "Scan: chain $k, [llength $order] flops"
  }
  close $handle
}

# Move the tie's load on the way to a scan_out port onto the chain's last
# QN, and remove the tie once it drives nothing
proc scan_untie {port net} {
  lassign [scan_tie_of $port] tie load
  set tie_net [$load getNet]
  $load disconnect
  $load connect $net
  set loads [llength [$tie_net getBTerms]]
  foreach iterm [$tie_net getITerms] {
    if {[$iterm getInst] ne $tie} {
      incr loads
    }
  }
  if {$loads == 0} {
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $tie_net
  }
}
