# vd_lane, mode shift: sign-off of scan shift at the scan clock

# Budgets (ps, fF)
# Port delays are shares of the scan period: 40% in, 50% out.
set period 10000
set input_max [expr {0.40 * $period}]
set output_max [expr {0.50 * $period}]
set port_min 0
set setup_uncertainty 35
set hold_uncertainty 5
set data_transition 160
set clock_transition 80
set port_load 5

# Clock
create_clock -name scan_clk -period $period [get_ports clk]
set_clock_uncertainty -setup $setup_uncertainty [get_clocks scan_clk]
set_clock_uncertainty -hold $hold_uncertainty [get_clocks scan_clk]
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

# SRAMs have a typical view only, so their delays take 10% either way.
set sram_cells [get_lib_cells {*/fakeram_256x64 */fakeram7_256x32 */fakeregfile_64x64}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells

# Transitions
set_max_transition $data_transition [current_design]
set_max_transition -clock_path $clock_transition [all_clocks]

# Port budgets, from the mean clock arrival at the registers
# scan_en is free here and timed as an input, so its fan-out to every scan
# flop and clock gate is timed in this mode.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival scan_clk]

# Reset
set_input_delay {*}$outside -max $input_max [get_ports rst_n]
set_input_delay {*}$outside -min $port_min [get_ports rst_n]

# Records from staging
set records [get_ports {rec_valid rec_slot rec_first rec_last rec_warm rec_align rec_data[*]}]
set_input_delay {*}$outside -max $input_max $records
set_input_delay {*}$outside -min $port_min $records

# Table writes from the top
set table_writes [get_ports {tbl_we tbl_addr[*] tbl_data[*]}]
set_input_delay {*}$outside -max $input_max $table_writes
set_input_delay {*}$outside -min $port_min $table_writes

# Decisions to the merge
set_input_delay {*}$outside -max $input_max [get_ports dec_pull]
set_input_delay {*}$outside -min $port_min [get_ports dec_pull]
set decisions [get_ports {dec_ready dec_beats[*] dec_valid dec_data[*]}]
set_output_delay {*}$outside -max $output_max $decisions
set_output_delay {*}$outside -min $port_min $decisions

# Scan
set scan_inputs [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$outside -max $input_max $scan_inputs
set_input_delay {*}$outside -min $port_min $scan_inputs
set_output_delay {*}$outside -max $output_max [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min $port_min [get_ports {scan_out[*]}]
