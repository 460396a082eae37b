# vd_lane, flow sessions: functional and shift paths at the functional clock

# Budgets (ps, fF)
# Every crossing between levels is registered at both ends and takes one
# period, split between the sender (250 ps for its port register's clock to
# output and the way to its pin), the top's wire (611 ps, for up to 300 um of
# repeated corridor route) and the receiver (250 ps from its pin to the port
# register's setup). An input thus arrives 861 ps after the clock edge, and
# an output must reach its pin 250 ps after it (an output delay of 861 ps).
set period 1111
set sender_share 250
set receiver_share 250
set input_max [expr {$period - $receiver_share}]
set output_max [expr {$period - $sender_share}]

# No early credit is taken for the sender or the wire, because lanes 1 and 2
# face staging across a 2 um gap.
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
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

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

# Shift paths
# scan_en moves only in shift, at the 10 ns scan clock, and is held low in
# func (case analysis there), so setup from it gets nine functional periods.
# scan_in keeps the one-period budget of every other input: func times its
# paths to the first flop of each chain at that budget, and the flow repairs
# them to it.
set_multicycle_path -setup 9 -from [get_ports scan_en]

# Hold from scan_en stays at the launch edge, so that placement and tree
# repair fix shift hold.
set_multicycle_path -hold 8 -from [get_ports scan_en]
