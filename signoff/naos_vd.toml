# Naos-VD slice: top level with its hardened staging and lane partitions
include = "signoff/naos_vd.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/naos_vd/1_synth.v"
odb = "build/naos_vd/final.odb"
gds = "build/naos_vd/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/naos_vd.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/naos_vd.shift.sdc"]

[[macro]]
name = "vd_staging"
lef = "build/vd_staging/vd_staging.lef"
gds = "build/vd_staging/final.gds"
lib = { slow = "build/vd_staging/vd_staging_SS.lib", typical = "build/vd_staging/vd_staging_TT.lib", fast = "build/vd_staging/vd_staging_FF.lib" }

[[macro]]
name = "vd_lane"
lef = "build/vd_lane/vd_lane.lef"
gds = "build/vd_lane/final.gds"
lib = { slow = "build/vd_lane/vd_lane_SS.lib", typical = "build/vd_lane/vd_lane_TT.lib", fast = "build/vd_lane/vd_lane_FF.lib" }

[[macro]]
name = "fakeram_256x64"
model = ["rtl/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["rtl/models/fakeram7_256x32.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/models/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/models/fakeregfile_64x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by location after placement"
