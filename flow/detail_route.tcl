# Detailed route and antenna repair
source flow/pnr_common.tcl
read_db $build/5_1_grt.odb

set_routing_layers -signal M2-$top_layer($level) -clock M4-$top_layer($level)
set route_args [list -output_drc $build/5_route_drc.rpt \
  -drc_report_iter_step 10 -verbose 1]
detailed_route {*}$route_args

# ASAP7's technology LEF has no antenna rules, so this finds nothing there,
# and it is kept for a library that has them.
if {[check_antennas -report_file $build/5_route_antenna.rpt]} {
  repair_antennas
  detailed_route {*}$route_args
  check_antennas -report_file $build/5_route_antenna.rpt
}

save_stage $build/5_route.odb
