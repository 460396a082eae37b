# Staging partition: sample buffers and pre-slicers
include = "signoff/vd_staging.limits.toml"
design = "designs/vd_staging.json"
patience = 3

[files]
synth = "build/vd_staging/1_synth.v"
odb = "build/vd_staging/final.odb"
gds = "build/vd_staging/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/vd_staging.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/vd_staging.shift.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/models/fakeregfile_128x64.sv"]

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

# Full-rate window of the workload run
[power]
from_ns = 856.026                    # first output beat of the workload run
to_ns = 4855.626                     # last data beat of the workload run

# Power recovery: at least 20.0 mW below release 1.1 in the same window,
# where release 1.1 read 72.86 mW
[[goal]]
figure = "power_mw"
max = 52.86
