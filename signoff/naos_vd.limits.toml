# Naos-VD top level: the specification's targets
kind = "block"
kit = "asap7"
cells = 20000                  # twice the planned 10,000 of the top's own logic

[timing]
max_slew_ns = 0.160            # data nets, A0

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.111              # 900 MHz
uncertainty_ns = [0.005, 0.035]

[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 10.0               # 100 MHz, shift only
uncertainty_ns = [0.005, 0.035]

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.445]        # from carrier recovery, west edge
output_ns = [0.0, 0.555]       # to the FEC, east edge
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0, 40]
output_pct = [0, 50]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[routing]
top_layer = "M7"
top_supply_layer = "M7"

[limits]
ir_drop_pct = 1.0              # the top's share of 3%

[[goal]]
figure = "bench_decisions_per_kcycle"
min = 3000

[[goal]]
figure = "bench_latency_cycles"
max = 520

[[goal]]
figure = "die_area_um2"         # 5:1 strip at the neighbours' height, 561.6 x 112.32 um
max = 63079
