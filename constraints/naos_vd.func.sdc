# naos_vd, mode func: sign-off of the functional clock

# Budgets of the specification (ps, fF)
set period 1111
set input_max 445
set output_max 555
set port_min 0
set setup_uncertainty 35
set hold_uncertainty 5
set data_transition 160
set clock_transition 80
set port_load 5

# Clock
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup $setup_uncertainty [get_clocks clk]
set_clock_uncertainty -hold $hold_uncertainty [get_clocks clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Shift enable held low
# Only the shift mode moves scan_en. It stays free in the flow constraints so
# that shift paths and the clock gates' test enables get repaired there.
set_case_analysis 0 [get_ports scan_en]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load $port_load [all_outputs]

# Derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Transitions
set_max_transition $data_transition [current_design]
set_max_transition -clock_path $clock_transition [all_clocks]

# Port budgets, from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Reset, west edge
set_input_delay {*}$outside -max $input_max [get_ports rst_n]
set_input_delay {*}$outside -min $port_min [get_ports rst_n]

# Input stream, west edge
set input_stream [get_ports {in_valid in_cfg in_data[*]}]
set_input_delay {*}$outside -max $input_max $input_stream
set_input_delay {*}$outside -min $port_min $input_stream

# Output stream, east edge
set output_stream [get_ports {out_valid out_data[*]}]
set_output_delay {*}$outside -max $output_max $output_stream
set_output_delay {*}$outside -min $port_min $output_stream

# Scan, in on the west edge and out on the east edge
set scan_inputs [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$outside -max $input_max $scan_inputs
set_input_delay {*}$outside -min $port_min $scan_inputs
set_output_delay {*}$outside -max $output_max [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min $port_min [get_ports {scan_out[*]}]

# Scan ports in func
# With scan_en held low, every scan flop loads D, and scan_in reaches
# nothing but the SI pins at the heads of the chains (the top's own, and
# through the partitions' scan_in pins theirs), so no capture in func depends
# on its arrival. scan_out is sampled only in shift. Both cross the whole
# strip for the chains of the far lanes, and mode shift times them at 10 ns,
# so func drops their setup and keeps their hold.
set_false_path -setup -from [get_ports {scan_in[*]}]
set_false_path -setup -to [get_ports {scan_out[*]}]
