# Probe of the B0 ECO's marker check (standing_markers in
# flow/eco_b0_procs.tcl) on a routed lane database:
#   LEVEL=vd_lane PROBE_DB=build/vd_lane/b0/final.odb \
#     openroad -no_init -no_splash -exit scripts/route_check_probe.tcl
# First the router's marker of the second 1.1 run, at the reorder register
# file's pin 15, is checked on the database as it is: the check should find
# nothing there. Then a bad input: an M4 wire on a net of its own, 18 nm
# east of that pin (the layer's spacing is 24 nm), drawn into the database
# in this session only; the check should find the marker standing. Exits 1
# where either answer is other than expected. Writes to build/route_probe.
source flow/corners.tcl
set out build/route_probe
file mkdir $out
source flow/eco_b0_procs.tcl

read_db $::env(PROBE_DB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# The router's marker, as its report wrote it
set text "violation type: Lef58EolKeepOut
\tsrcs: net:u_reorder.read_data\\\[13\\\] net:u_reorder.read_data\\\[15\\\]
\tbbox = (65.7610, 3.7200) - (65.7610, 3.7440) on Layer M4
"
set failed 0
set clean [standing_markers $text]
file copy -force $out/route_check.rpt $out/route_check_clean.rpt
puts "PROBE database as routed: $clean marker(s) standing (expected 0)"
if {$clean != 0} {
  set failed 1
}

# The bad input
set pin [[$block findInst u_reorder.u_ram] findITerm {rdata_out[15]}]
set box [$pin getBBox]
set y [expr {([$box yMin] + [$box yMax]) / 2}]
set x0 [expr {[$box xMax] + [ord::microns_to_dbu 0.018] + [ord::microns_to_dbu 0.012]}]
set net [odb::dbNet_create $block route_probe_bad]
set wire [odb::dbWire_create $net]
set encoder [odb::dbWireEncoder]
$encoder begin $wire
$encoder newPath [$tech findLayer M4] ROUTED
$encoder addPoint $x0 $y
$encoder addPoint [expr {$x0 + [ord::microns_to_dbu 0.120]}] $y
$encoder end
set bad [standing_markers $text]
file copy -force $out/route_check.rpt $out/route_check_bad.rpt
puts "PROBE with an M4 wire 18 nm from the pin: $bad marker(s) standing (expected 1)"
if {$bad != 1} {
  set failed 1
}
puts [expr {$failed ? "PROBE FAIL" : "PROBE PASS"}]
exit $failed
