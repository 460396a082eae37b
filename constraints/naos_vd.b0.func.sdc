# naos_vd, mode func, B0 stepping: the A0 constraints with the B0 limits
source constraints/naos_vd.func.sdc

# B0 limits
# Hold uncertainty goes from 5 to 10 ps and the data slew limit from 160 to
# 100 ps. Setup uncertainty, clock slew and the port budgets stay as in A0.
set hold_uncertainty 10
set data_transition 100
set_clock_uncertainty -hold $hold_uncertainty [get_clocks clk]
set_max_transition $data_transition [current_design]
