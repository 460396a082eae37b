# Lane partition, B0 stepping: the timing ECO on the routed A0 database
include = "signoff/vd_lane_b0.limits.toml"
design = "designs/vd_lane.json"
patience = 3

# The build folder; a trial on a copy sets another with -D build=FOLDER
[vars]
build = "build"

[files]
synth = "$build/vd_lane/1_synth.v"
odb = "$build/vd_lane/b0/final.odb"
gds = "$build/vd_lane/b0/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/vd_lane.b0.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/vd_lane.b0.shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["rtl/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["rtl/models/fakeram7_256x32.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/models/fakeregfile_64x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by location after placement"

# Crossing budget: 1111 ps split as 250 ps for the sender's register and
# output, 611 ps for the top's wire, 250 ps for the receiver's input register
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.861]
output_ns = [0.0, 0.861]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0, 40]
output_pct = [0, 50]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# The ECO against the A0 layout
[frozen]
start = "$build/vd_lane/final.odb"
keep = ["ports", "logic", "clock_tree", "pins", "pin_order", "outline"]
reason = "B0 is a timing ECO on the routed A0 database: RTL, clock tree, macros, pins and outline stay"

# Change budget, in percent of the A0 cells: at most 4% added or resized
# and 1% moved
[[goal]]
figure = "b0_cells_added_pct"
value = "100.0 * cells_added / (placed_cells - cells_added + cells_removed)"
max = 4.0

[[goal]]
figure = "b0_cells_resized_pct"
value = "100.0 * cells_resized / (placed_cells - cells_added + cells_removed)"
max = 4.0

[[goal]]
figure = "b0_cells_added_or_resized_pct"
value = "100.0 * (cells_added + cells_resized) / (placed_cells - cells_added + cells_removed)"
max = 4.0

[[goal]]
figure = "b0_cells_moved_pct"
value = "100.0 * cells_moved / (placed_cells - cells_added + cells_removed)"
max = 1.0

# Full-rate window of the workload run
[power]
from_ns = 856.026                    # first output beat of the workload run
to_ns = 4855.626                     # last data beat of the workload run

# Power recovery: at least 4.0 mW below release 1.1 in the same window,
# where release 1.1 read 33.66 mW
[[goal]]
figure = "power_mw"
max = 29.66
