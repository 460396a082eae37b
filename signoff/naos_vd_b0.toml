# Naos-VD slice, B0 stepping: the timing ECO on the routed A0 top, with the
# partitions' B0 layouts
include = "signoff/naos_vd_b0.limits.toml"
design = "design.json"
patience = 4

# The build folder; a trial on a copy sets another with -D build=FOLDER
[vars]
build = "build"

[files]
synth = "$build/naos_vd/1_synth.v"
odb = "$build/naos_vd/b0/final.odb"
gds = "$build/naos_vd/b0/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/naos_vd.b0.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/naos_vd.b0.shift.sdc"]

[[macro]]
name = "vd_staging"
lef = "$build/vd_staging/b0/vd_staging.lef"
gds = "$build/vd_staging/b0/final.gds"
lib = { slow = "$build/vd_staging/b0/vd_staging_SS.lib", typical = "$build/vd_staging/b0/vd_staging_TT.lib", fast = "$build/vd_staging/b0/vd_staging_FF.lib" }
report = "$build/signoff/vd_staging_b0/report.json"

[[macro]]
name = "vd_lane"
lef = "$build/vd_lane/b0/vd_lane.lef"
gds = "$build/vd_lane/b0/final.gds"
lib = { slow = "$build/vd_lane/b0/vd_lane_SS.lib", typical = "$build/vd_lane/b0/vd_lane_TT.lib", fast = "$build/vd_lane/b0/vd_lane_FF.lib" }
report = "$build/signoff/vd_lane_b0/report.json"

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

# scan_in in func
# func drops the setup of scan_in (the plan's Clocking section gives why),
# so sign-off takes it for an asynchronous input into the partitions' chains.
[[crossing]]
scheme = "other"
from = ["scan_in"]
to = ["u_lane*.scan_in", "u_staging.scan_in"]
modes = ["func"]
reason = "scan_in is read only by the SI pins of chain heads, which func never selects with scan_en held at 0; shift times it at the scan clock"

# Feed points, copied from signoff/naos_vd.toml, where scripts/power_sources.tcl
# writes them from the frozen floorplan
[power]
sources.VDD = [
  ["M7", 3.436, 5.400],
  ["M7", 3.436, 27.000],
  ["M7", 3.436, 48.600],
  ["M7", 3.436, 70.200],
  ["M7", 3.436, 91.800],
  ["M7", 14.236, 5.400],
  ["M7", 14.236, 27.000],
  ["M7", 14.236, 48.600],
  ["M7", 14.236, 70.200],
  ["M7", 14.236, 91.800],
  ["M7", 25.036, 5.400],
  ["M7", 25.036, 27.000],
  ["M7", 25.036, 48.600],
  ["M7", 25.036, 70.200],
  ["M7", 25.036, 91.800],
  ["M7", 35.836, 5.400],
  ["M7", 35.836, 27.000],
  ["M7", 35.836, 48.600],
  ["M7", 35.836, 70.200],
  ["M7", 35.836, 91.800],
  ["M7", 46.636, 5.400],
  ["M7", 46.636, 27.000],
  ["M7", 46.636, 48.600],
  ["M7", 46.636, 70.200],
  ["M7", 46.636, 91.800],
  ["M7", 57.436, 5.400],
  ["M7", 57.436, 27.000],
  ["M7", 57.436, 48.600],
  ["M7", 57.436, 70.200],
  ["M7", 57.436, 91.800],
  ["M7", 68.236, 5.400],
  ["M7", 68.236, 27.000],
  ["M7", 68.236, 48.600],
  ["M7", 68.236, 70.200],
  ["M7", 68.236, 91.800],
  ["M7", 79.036, 5.400],
  ["M7", 79.036, 27.000],
  ["M7", 79.036, 48.600],
  ["M7", 79.036, 70.200],
  ["M7", 79.036, 91.800],
  ["M7", 89.836, 5.400],
  ["M7", 89.836, 27.000],
  ["M7", 89.836, 48.600],
  ["M7", 89.836, 70.200],
  ["M7", 89.836, 91.800],
  ["M7", 100.636, 5.400],
  ["M7", 100.636, 27.000],
  ["M7", 100.636, 48.600],
  ["M7", 100.636, 70.200],
  ["M7", 100.636, 91.800],
  ["M7", 111.436, 5.400],
  ["M7", 111.436, 27.000],
  ["M7", 111.436, 48.600],
  ["M7", 111.436, 70.200],
  ["M7", 111.436, 91.800],
  ["M7", 122.236, 5.400],
  ["M7", 122.236, 27.000],
  ["M7", 122.236, 48.600],
  ["M7", 122.236, 70.200],
  ["M7", 122.236, 91.800],
  ["M7", 133.036, 5.400],
  ["M7", 133.036, 27.000],
  ["M7", 133.036, 48.600],
  ["M7", 133.036, 70.200],
  ["M7", 133.036, 91.800],
  ["M7", 143.836, 5.400],
  ["M7", 143.836, 27.000],
  ["M7", 143.836, 48.600],
  ["M7", 143.836, 70.200],
  ["M7", 143.836, 91.800],
  ["M7", 154.636, 5.400],
  ["M7", 154.636, 27.000],
  ["M7", 154.636, 48.600],
  ["M7", 154.636, 70.200],
  ["M7", 154.636, 91.800],
  ["M7", 165.436, 5.400],
  ["M7", 165.436, 27.000],
  ["M7", 165.436, 48.600],
  ["M7", 165.436, 70.200],
  ["M7", 165.436, 91.800],
  ["M7", 176.236, 5.400],
  ["M7", 176.236, 27.000],
  ["M7", 176.236, 48.600],
  ["M7", 176.236, 70.200],
  ["M7", 176.236, 91.800],
  ["M7", 187.036, 5.400],
  ["M7", 187.036, 27.000],
  ["M7", 187.036, 48.600],
  ["M7", 187.036, 70.200],
  ["M7", 187.036, 91.800],
  ["M7", 197.836, 5.400],
  ["M7", 197.836, 27.000],
  ["M7", 197.836, 48.600],
  ["M7", 197.836, 70.200],
  ["M7", 197.836, 91.800],
  ["M7", 208.636, 5.400],
  ["M7", 208.636, 27.000],
  ["M7", 208.636, 48.600],
  ["M7", 208.636, 70.200],
  ["M7", 208.636, 91.800],
  ["M7", 219.436, 5.400],
  ["M7", 219.436, 27.000],
  ["M7", 219.436, 48.600],
  ["M7", 219.436, 70.200],
  ["M7", 219.436, 91.800],
  ["M7", 230.236, 5.400],
  ["M7", 230.236, 27.000],
  ["M7", 230.236, 48.600],
  ["M7", 230.236, 70.200],
  ["M7", 230.236, 91.800],
  ["M7", 241.036, 5.400],
  ["M7", 241.036, 27.000],
  ["M7", 241.036, 48.600],
  ["M7", 241.036, 70.200],
  ["M7", 241.036, 91.800],
  ["M7", 251.836, 5.400],
  ["M7", 251.836, 27.000],
  ["M7", 251.836, 48.600],
  ["M7", 251.836, 70.200],
  ["M7", 251.836, 91.800],
  ["M7", 262.636, 5.400],
  ["M7", 262.636, 27.000],
  ["M7", 262.636, 48.600],
  ["M7", 262.636, 70.200],
  ["M7", 262.636, 91.800],
  ["M7", 273.436, 5.400],
  ["M7", 273.436, 27.000],
  ["M7", 273.436, 48.600],
  ["M7", 273.436, 70.200],
  ["M7", 273.436, 91.800],
  ["M7", 284.236, 5.400],
  ["M7", 284.236, 27.000],
  ["M7", 284.236, 48.600],
  ["M7", 284.236, 70.200],
  ["M7", 284.236, 91.800],
  ["M7", 295.036, 5.400],
  ["M7", 295.036, 27.000],
  ["M7", 295.036, 48.600],
  ["M7", 295.036, 70.200],
  ["M7", 295.036, 91.800],
  ["M7", 305.836, 5.400],
  ["M7", 305.836, 27.000],
  ["M7", 305.836, 48.600],
  ["M7", 305.836, 70.200],
  ["M7", 305.836, 91.800],
  ["M7", 316.636, 5.400],
  ["M7", 316.636, 27.000],
  ["M7", 316.636, 48.600],
  ["M7", 316.636, 70.200],
  ["M7", 316.636, 91.800],
  ["M7", 327.436, 5.400],
  ["M7", 327.436, 27.000],
  ["M7", 327.436, 48.600],
  ["M7", 327.436, 70.200],
  ["M7", 327.436, 91.800],
  ["M7", 338.236, 5.400],
  ["M7", 338.236, 27.000],
  ["M7", 338.236, 48.600],
  ["M7", 338.236, 70.200],
  ["M7", 338.236, 91.800],
  ["M7", 349.036, 5.400],
  ["M7", 349.036, 27.000],
  ["M7", 349.036, 48.600],
  ["M7", 349.036, 70.200],
  ["M7", 349.036, 91.800],
  ["M7", 359.836, 5.400],
  ["M7", 359.836, 27.000],
  ["M7", 359.836, 48.600],
  ["M7", 359.836, 70.200],
  ["M7", 359.836, 91.800],
  ["M7", 370.636, 5.400],
  ["M7", 370.636, 27.000],
  ["M7", 370.636, 48.600],
  ["M7", 370.636, 70.200],
  ["M7", 370.636, 91.800],
  ["M7", 381.436, 5.400],
  ["M7", 381.436, 27.000],
  ["M7", 381.436, 48.600],
  ["M7", 381.436, 70.200],
  ["M7", 381.436, 91.800],
  ["M7", 392.236, 5.400],
  ["M7", 392.236, 27.000],
  ["M7", 392.236, 48.600],
  ["M7", 392.236, 70.200],
  ["M7", 392.236, 91.800],
  ["M7", 403.036, 5.400],
  ["M7", 403.036, 27.000],
  ["M7", 403.036, 48.600],
  ["M7", 403.036, 70.200],
  ["M7", 403.036, 91.800],
  ["M7", 413.836, 5.400],
  ["M7", 413.836, 27.000],
  ["M7", 413.836, 48.600],
  ["M7", 413.836, 70.200],
  ["M7", 413.836, 91.800],
  ["M7", 424.636, 5.400],
  ["M7", 424.636, 27.000],
  ["M7", 424.636, 48.600],
  ["M7", 424.636, 70.200],
  ["M7", 424.636, 91.800],
  ["M7", 435.436, 5.400],
  ["M7", 435.436, 27.000],
  ["M7", 435.436, 48.600],
  ["M7", 435.436, 70.200],
  ["M7", 435.436, 91.800],
  ["M7", 446.236, 5.400],
  ["M7", 446.236, 27.000],
  ["M7", 446.236, 48.600],
  ["M7", 446.236, 70.200],
  ["M7", 446.236, 91.800],
  ["M7", 457.036, 5.400],
  ["M7", 457.036, 27.000],
  ["M7", 457.036, 48.600],
  ["M7", 457.036, 70.200],
  ["M7", 457.036, 91.800],
  ["M7", 467.836, 5.400],
  ["M7", 467.836, 27.000],
  ["M7", 467.836, 48.600],
  ["M7", 467.836, 70.200],
  ["M7", 467.836, 91.800],
  ["M7", 478.636, 5.400],
  ["M7", 478.636, 27.000],
  ["M7", 478.636, 48.600],
  ["M7", 478.636, 70.200],
  ["M7", 478.636, 91.800],
  ["M7", 489.436, 5.400],
  ["M7", 489.436, 27.000],
  ["M7", 489.436, 48.600],
  ["M7", 489.436, 70.200],
  ["M7", 489.436, 91.800],
  ["M7", 500.236, 5.400],
  ["M7", 500.236, 27.000],
  ["M7", 500.236, 48.600],
  ["M7", 500.236, 70.200],
  ["M7", 500.236, 91.800],
  ["M7", 511.036, 5.400],
  ["M7", 511.036, 27.000],
  ["M7", 511.036, 48.600],
  ["M7", 511.036, 70.200],
  ["M7", 511.036, 91.800],
  ["M7", 521.836, 5.400],
  ["M7", 521.836, 27.000],
  ["M7", 521.836, 48.600],
  ["M7", 521.836, 70.200],
  ["M7", 521.836, 91.800],
  ["M7", 532.636, 5.400],
  ["M7", 532.636, 27.000],
  ["M7", 532.636, 48.600],
  ["M7", 532.636, 70.200],
  ["M7", 532.636, 91.800],
  ["M7", 543.436, 5.400],
  ["M7", 543.436, 27.000],
  ["M7", 543.436, 48.600],
  ["M7", 543.436, 70.200],
  ["M7", 543.436, 91.800],
  ["M7", 554.236, 5.400],
  ["M7", 554.236, 27.000],
  ["M7", 554.236, 48.600],
  ["M7", 554.236, 70.200],
  ["M7", 554.236, 91.800],
  ["M7", 565.036, 5.400],
  ["M7", 565.036, 27.000],
  ["M7", 565.036, 48.600],
  ["M7", 565.036, 70.200],
  ["M7", 565.036, 91.800],
  ["M7", 575.836, 5.400],
  ["M7", 575.836, 27.000],
  ["M7", 575.836, 48.600],
  ["M7", 575.836, 70.200],
  ["M7", 575.836, 91.800],
  ["M7", 586.636, 5.400],
  ["M7", 586.636, 27.000],
  ["M7", 586.636, 48.600],
  ["M7", 586.636, 70.200],
  ["M7", 586.636, 91.800]
]
sources.VSS = [
  ["M7", 2.700, 16.200],
  ["M7", 2.700, 37.800],
  ["M7", 2.700, 59.400],
  ["M7", 2.700, 81.000],
  ["M7", 2.700, 102.600],
  ["M7", 13.500, 16.200],
  ["M7", 13.500, 37.800],
  ["M7", 13.500, 59.400],
  ["M7", 13.500, 81.000],
  ["M7", 13.500, 102.600],
  ["M7", 24.300, 16.200],
  ["M7", 24.300, 37.800],
  ["M7", 24.300, 59.400],
  ["M7", 24.300, 81.000],
  ["M7", 24.300, 102.600],
  ["M7", 35.100, 16.200],
  ["M7", 35.100, 37.800],
  ["M7", 35.100, 59.400],
  ["M7", 35.100, 81.000],
  ["M7", 35.100, 102.600],
  ["M7", 45.900, 16.200],
  ["M7", 45.900, 37.800],
  ["M7", 45.900, 59.400],
  ["M7", 45.900, 81.000],
  ["M7", 45.900, 102.600],
  ["M7", 56.700, 16.200],
  ["M7", 56.700, 37.800],
  ["M7", 56.700, 59.400],
  ["M7", 56.700, 81.000],
  ["M7", 56.700, 102.600],
  ["M7", 67.500, 16.200],
  ["M7", 67.500, 37.800],
  ["M7", 67.500, 59.400],
  ["M7", 67.500, 81.000],
  ["M7", 67.500, 102.600],
  ["M7", 78.300, 16.200],
  ["M7", 78.300, 37.800],
  ["M7", 78.300, 59.400],
  ["M7", 78.300, 81.000],
  ["M7", 78.300, 102.600],
  ["M7", 89.100, 16.200],
  ["M7", 89.100, 37.800],
  ["M7", 89.100, 59.400],
  ["M7", 89.100, 81.000],
  ["M7", 89.100, 102.600],
  ["M7", 99.900, 16.200],
  ["M7", 99.900, 37.800],
  ["M7", 99.900, 59.400],
  ["M7", 99.900, 81.000],
  ["M7", 99.900, 102.600],
  ["M7", 110.700, 16.200],
  ["M7", 110.700, 37.800],
  ["M7", 110.700, 59.400],
  ["M7", 110.700, 81.000],
  ["M7", 110.700, 102.600],
  ["M7", 121.500, 16.200],
  ["M7", 121.500, 37.800],
  ["M7", 121.500, 59.400],
  ["M7", 121.500, 81.000],
  ["M7", 121.500, 102.600],
  ["M7", 132.300, 16.200],
  ["M7", 132.300, 37.800],
  ["M7", 132.300, 59.400],
  ["M7", 132.300, 81.000],
  ["M7", 132.300, 102.600],
  ["M7", 143.100, 16.200],
  ["M7", 143.100, 37.800],
  ["M7", 143.100, 59.400],
  ["M7", 143.100, 81.000],
  ["M7", 143.100, 102.600],
  ["M7", 153.900, 16.200],
  ["M7", 153.900, 37.800],
  ["M7", 153.900, 59.400],
  ["M7", 153.900, 81.000],
  ["M7", 153.900, 102.600],
  ["M7", 164.700, 16.200],
  ["M7", 164.700, 37.800],
  ["M7", 164.700, 59.400],
  ["M7", 164.700, 81.000],
  ["M7", 164.700, 102.600],
  ["M7", 175.500, 16.200],
  ["M7", 175.500, 37.800],
  ["M7", 175.500, 59.400],
  ["M7", 175.500, 81.000],
  ["M7", 175.500, 102.600],
  ["M7", 186.300, 16.200],
  ["M7", 186.300, 37.800],
  ["M7", 186.300, 59.400],
  ["M7", 186.300, 81.000],
  ["M7", 186.300, 102.600],
  ["M7", 197.100, 16.200],
  ["M7", 197.100, 37.800],
  ["M7", 197.100, 59.400],
  ["M7", 197.100, 81.000],
  ["M7", 197.100, 102.600],
  ["M7", 207.900, 16.200],
  ["M7", 207.900, 37.800],
  ["M7", 207.900, 59.400],
  ["M7", 207.900, 81.000],
  ["M7", 207.900, 102.600],
  ["M7", 218.700, 16.200],
  ["M7", 218.700, 37.800],
  ["M7", 218.700, 59.400],
  ["M7", 218.700, 81.000],
  ["M7", 218.700, 102.600],
  ["M7", 229.500, 16.200],
  ["M7", 229.500, 37.800],
  ["M7", 229.500, 59.400],
  ["M7", 229.500, 81.000],
  ["M7", 229.500, 102.600],
  ["M7", 237.136, 16.200],
  ["M7", 237.136, 37.800],
  ["M7", 237.136, 59.400],
  ["M7", 237.136, 81.000],
  ["M7", 237.136, 102.600],
  ["M7", 240.300, 16.200],
  ["M7", 240.300, 37.800],
  ["M7", 240.300, 59.400],
  ["M7", 240.300, 81.000],
  ["M7", 240.300, 102.600],
  ["M7", 251.100, 16.200],
  ["M7", 251.100, 37.800],
  ["M7", 251.100, 59.400],
  ["M7", 251.100, 81.000],
  ["M7", 251.100, 102.600],
  ["M7", 261.900, 16.200],
  ["M7", 261.900, 37.800],
  ["M7", 261.900, 59.400],
  ["M7", 261.900, 81.000],
  ["M7", 261.900, 102.600],
  ["M7", 272.700, 16.200],
  ["M7", 272.700, 37.800],
  ["M7", 272.700, 59.400],
  ["M7", 272.700, 81.000],
  ["M7", 272.700, 102.600],
  ["M7", 283.500, 16.200],
  ["M7", 283.500, 37.800],
  ["M7", 283.500, 59.400],
  ["M7", 283.500, 81.000],
  ["M7", 283.500, 102.600],
  ["M7", 294.300, 16.200],
  ["M7", 294.300, 37.800],
  ["M7", 294.300, 59.400],
  ["M7", 294.300, 81.000],
  ["M7", 294.300, 102.600],
  ["M7", 305.100, 16.200],
  ["M7", 305.100, 37.800],
  ["M7", 305.100, 59.400],
  ["M7", 305.100, 81.000],
  ["M7", 305.100, 102.600],
  ["M7", 315.900, 16.200],
  ["M7", 315.900, 37.800],
  ["M7", 315.900, 59.400],
  ["M7", 315.900, 81.000],
  ["M7", 315.900, 102.600],
  ["M7", 326.700, 16.200],
  ["M7", 326.700, 37.800],
  ["M7", 326.700, 59.400],
  ["M7", 326.700, 81.000],
  ["M7", 326.700, 102.600],
  ["M7", 337.500, 16.200],
  ["M7", 337.500, 37.800],
  ["M7", 337.500, 59.400],
  ["M7", 337.500, 81.000],
  ["M7", 337.500, 102.600],
  ["M7", 348.300, 16.200],
  ["M7", 348.300, 37.800],
  ["M7", 348.300, 59.400],
  ["M7", 348.300, 81.000],
  ["M7", 348.300, 102.600],
  ["M7", 359.100, 16.200],
  ["M7", 359.100, 37.800],
  ["M7", 359.100, 59.400],
  ["M7", 359.100, 81.000],
  ["M7", 359.100, 102.600],
  ["M7", 369.900, 16.200],
  ["M7", 369.900, 37.800],
  ["M7", 369.900, 59.400],
  ["M7", 369.900, 81.000],
  ["M7", 369.900, 102.600],
  ["M7", 380.700, 16.200],
  ["M7", 380.700, 37.800],
  ["M7", 380.700, 59.400],
  ["M7", 380.700, 81.000],
  ["M7", 380.700, 102.600],
  ["M7", 391.500, 16.200],
  ["M7", 391.500, 37.800],
  ["M7", 391.500, 59.400],
  ["M7", 391.500, 81.000],
  ["M7", 391.500, 102.600],
  ["M7", 402.300, 16.200],
  ["M7", 402.300, 37.800],
  ["M7", 402.300, 59.400],
  ["M7", 402.300, 81.000],
  ["M7", 402.300, 102.600],
  ["M7", 413.100, 16.200],
  ["M7", 413.100, 37.800],
  ["M7", 413.100, 59.400],
  ["M7", 413.100, 81.000],
  ["M7", 413.100, 102.600],
  ["M7", 423.900, 16.200],
  ["M7", 423.900, 37.800],
  ["M7", 423.900, 59.400],
  ["M7", 423.900, 81.000],
  ["M7", 423.900, 102.600],
  ["M7", 434.700, 16.200],
  ["M7", 434.700, 37.800],
  ["M7", 434.700, 59.400],
  ["M7", 434.700, 81.000],
  ["M7", 434.700, 102.600],
  ["M7", 445.500, 16.200],
  ["M7", 445.500, 37.800],
  ["M7", 445.500, 59.400],
  ["M7", 445.500, 81.000],
  ["M7", 445.500, 102.600],
  ["M7", 456.300, 16.200],
  ["M7", 456.300, 37.800],
  ["M7", 456.300, 59.400],
  ["M7", 456.300, 81.000],
  ["M7", 456.300, 102.600],
  ["M7", 467.100, 16.200],
  ["M7", 467.100, 37.800],
  ["M7", 467.100, 59.400],
  ["M7", 467.100, 81.000],
  ["M7", 467.100, 102.600],
  ["M7", 477.900, 16.200],
  ["M7", 477.900, 37.800],
  ["M7", 477.900, 59.400],
  ["M7", 477.900, 81.000],
  ["M7", 477.900, 102.600],
  ["M7", 488.700, 16.200],
  ["M7", 488.700, 37.800],
  ["M7", 488.700, 59.400],
  ["M7", 488.700, 81.000],
  ["M7", 488.700, 102.600],
  ["M7", 499.500, 16.200],
  ["M7", 499.500, 37.800],
  ["M7", 499.500, 59.400],
  ["M7", 499.500, 81.000],
  ["M7", 499.500, 102.600],
  ["M7", 510.300, 16.200],
  ["M7", 510.300, 37.800],
  ["M7", 510.300, 59.400],
  ["M7", 510.300, 81.000],
  ["M7", 510.300, 102.600],
  ["M7", 521.100, 16.200],
  ["M7", 521.100, 37.800],
  ["M7", 521.100, 59.400],
  ["M7", 521.100, 81.000],
  ["M7", 521.100, 102.600],
  ["M7", 531.900, 16.200],
  ["M7", 531.900, 37.800],
  ["M7", 531.900, 59.400],
  ["M7", 531.900, 81.000],
  ["M7", 531.900, 102.600],
  ["M7", 542.700, 16.200],
  ["M7", 542.700, 37.800],
  ["M7", 542.700, 59.400],
  ["M7", 542.700, 81.000],
  ["M7", 542.700, 102.600],
  ["M7", 553.500, 16.200],
  ["M7", 553.500, 37.800],
  ["M7", 553.500, 59.400],
  ["M7", 553.500, 81.000],
  ["M7", 553.500, 102.600],
  ["M7", 564.300, 16.200],
  ["M7", 564.300, 37.800],
  ["M7", 564.300, 59.400],
  ["M7", 564.300, 81.000],
  ["M7", 564.300, 102.600],
  ["M7", 575.100, 16.200],
  ["M7", 575.100, 37.800],
  ["M7", 575.100, 59.400],
  ["M7", 575.100, 81.000],
  ["M7", 575.100, 102.600],
  ["M7", 585.900, 16.200],
  ["M7", 585.900, 37.800],
  ["M7", 585.900, 59.400],
  ["M7", 585.900, 81.000],
  ["M7", 585.900, 102.600]
]

# The ECO against the A0 layout
[frozen]
start = "$build/naos_vd/final.odb"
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
