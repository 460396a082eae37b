# Flow checks: each one stops the stage that calls it

# Constraints, with every STA warning raised as an error while the file is
# read, because a name that matches nothing is only a warning in OpenSTA.
proc read_constraints {file} {
  global sta_continue_on_error
  set continue_before $sta_continue_on_error
  set sta_continue_on_error 0
  rename ::sta::sta_warn ::sta::sta_warn_checked
  proc ::sta::sta_warn {id message} {
    error "STA-$id $message"
  }
  set failed [catch {read_sdc $file} result]
  rename ::sta::sta_warn {}
  rename ::sta::sta_warn_checked ::sta::sta_warn
  set sta_continue_on_error $continue_before
  if {$failed} {
    error "constraints $file: $result"
  }
}

# Unconstrained endpoints, unclocked registers, ports without a delay, loops
proc check_constraints {} {
  if {![check_setup -verbose]} {
    error "check_setup found timing that the constraints leave out"
  }
  puts "Constraints: every endpoint constrained, every register clocked"
}

# Macros: placed, inside the core and clear of each other
proc check_macros {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set macros {}
  set faults {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    if {![$inst isPlaced]} {
      lappend faults "$name is not placed"
      continue
    }
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend faults "$name lies outside the core"
    }
    foreach other $macros {
      set other_box [$other getBBox]
      if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
          [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
        lappend faults "$name overlaps [$other getName]"
      }
    }
    lappend macros $inst
  }
  foreach fault $faults {
    puts "Macro: $fault"
  }
  if {[llength $faults]} {
    error "[llength $faults] illegal macros"
  }
  puts "Macros: [llength $macros] placed inside the core, none overlapping"
}

# Supplies: every supply pin on its net, and a grid that reaches them all
proc check_supplies {} {
  set block [ord::get_db_block]
  set faults 0
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ni {POWER GROUND}} continue
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne $type || ![$net isSpecial]} {
        if {$faults < 20} {
          puts "Supply: [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
        }
        incr faults
      }
    }
  }
  if {$faults} {
    error "$faults supply pins left unconnected"
  }
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      check_power_grid -net [$net getName]
    }
  }
  puts "Supplies: every supply pin connected, grid checked"
}
