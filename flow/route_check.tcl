# The router's checker on a written database, in a session of its own, so
# that nothing the routing session holds and did not write is seen: one
# drt::check_drc a box, each with its report.
#   ROUTE_CHECK_DB     the database
#   ROUTE_CHECK_BOXES  boxes in database units, four numbers each
#   ROUTE_CHECK_OUT    report prefix: PREFIX_1.rpt, PREFIX_2.rpt, ...
# Called by standing_markers in flow/eco_b0_procs.tcl.
read_db $::env(ROUTE_CHECK_DB)
set index 0
foreach {x0 y0 x1 y1} $::env(ROUTE_CHECK_BOXES) {
  incr index
  drt::check_drc -box [list $x0 $y0 $x1 $y1] -output_file $::env(ROUTE_CHECK_OUT)_$index.rpt \
    -marker_name route_check_$index
}
puts "ROUTE CHECK: $index boxes"
