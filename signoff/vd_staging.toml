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
