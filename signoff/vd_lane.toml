# Lane partition, hardened once and placed four times at the top
include = "signoff/vd_lane.limits.toml"
design = "designs/vd_lane.json"
patience = 3

[files]
synth = "build/vd_lane/1_synth.v"
odb = "build/vd_lane/final.odb"
gds = "build/vd_lane/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/vd_lane.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/vd_lane.shift.sdc"]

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
