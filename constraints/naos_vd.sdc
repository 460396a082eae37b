# naos_vd, flow sessions: functional and shift paths at the functional clock

# Budgets of the specification (ps, fF)
set period 1111
set input_max 445
set output_max 555
set port_min 0
set setup_uncertainty 35
set hold_uncertainty 5
set clock_transition 80
set port_load 5

# Clock
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup $setup_uncertainty [get_clocks clk]
set_clock_uncertainty -hold $hold_uncertainty [get_clocks clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load $port_load [all_outputs]

# Derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Transitions
set data_transition 160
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

# Shift paths
# scan_en, scan_in and scan_out move only in shift, at the 10 ns scan clock.
# func holds scan_en low and drops the setup of scan_in and scan_out, whose
# chains cross the whole strip, so the flow gives all three nine functional
# periods of setup.
set_multicycle_path -setup 9 -from [get_ports {scan_en scan_in[*]}]
set_multicycle_path -setup 9 -to [get_ports {scan_out[*]}]

# Hold stays at the launch edge, so that placement and tree repair fix shift
# hold.
set_multicycle_path -hold 8 -from [get_ports {scan_en scan_in[*]}]
set_multicycle_path -hold 8 -to [get_ports {scan_out[*]}]
