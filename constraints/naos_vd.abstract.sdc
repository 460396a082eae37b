# naos_vd, timing views for the chip

# The clock alone. No driving cell is set, because write_timing_model would
# count the clock port's driver into every arc of the view, and no derate,
# because the chip derates the view as a cell.
create_clock -name clk -period 1111 [get_ports clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Transitions
set_max_transition 160 [current_design]
set_max_transition -clock_path 80 [all_clocks]
