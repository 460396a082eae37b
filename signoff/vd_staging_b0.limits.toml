# Naos-VD partition vd_staging, B0 stepping: the specification's targets
kind = "block"
kit = "asap7"
cells = 38000                  # twice the planned 19,000

[timing]
max_slew_ns = 0.100            # data nets, B0

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.111              # 900 MHz
uncertainty_ns = [0.010, 0.035]   # hold 10 ps in B0

[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 10.0               # 100 MHz, shift only
uncertainty_ns = [0.010, 0.035]   # hold 10 ps in B0

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[limits]
ir_drop_pct = 2.0              # the partition's share of 3%

[power]
macro_mw = { fakeregfile_128x64 = 2.5 }   # staging's eight sample buffers

[[goal]]
figure = "die_area_um2"         # outline at 50% utilization, frozen at RTL freeze: 115.67 x 90.72 um
max = 10500
