# Layout picture of a level, for the run records
source flow/pnr_common.tcl
read_db $build/$::env(IMAGE_STAGE).odb

gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
# IMAGE_NETS=1 shows the signal and clock wiring, for a routed top
set show_nets [expr {[info exists ::env(IMAGE_NETS)] && $::env(IMAGE_NETS) eq "1"}]
gui::set_display_controls "Nets/Signal" visible $show_nets
gui::set_display_controls "Nets/Clock" visible $show_nets
gui::set_display_controls "Tracks/*" visible false
gui::set_display_controls "Misc/Instances/Names" visible true

set die [[ord::get_db_block] getDieArea]
set area {}
foreach value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {
  lappend area [ord::dbu_to_microns $value]
}
gui::fit
save_image -area $area -width $::env(IMAGE_WIDTH) $::env(IMAGE_FILE)
