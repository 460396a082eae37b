# Floorplan: outline, tracks, macros and keep-outs, rows and taps, scan flops
source flow/pnr_common.tcl

read_physical_views
read_timing_views SS
read_verilog $build/1_synth.v
link_design $level
read_constraints $flow_sdc

# Outline
# The core is the die less one row at the north and south edges, where
# rails on the die edge would lose their vias.
lassign $outline($level) width height
initialize_floorplan -site $place_site \
  -die_area [list 0 0 $width $height] \
  -core_area [list 0 $row_height $width [expr {$height - $row_height}]]
source $platform_dir/openRoad/make_tracks.tcl
set_routing_layers -signal M2-$top_layer($level) -clock M2-$top_layer($level)

# Macros, keep-outs and headroom
source flow/floorplan_$level.tcl
place_level_macros
check_macros

# Rows and taps
# Row pieces shorter than 14 um beside a macro get no tap, so they are
# removed, and every macro keeps a row-free halo.
tapcell -distance $tap_distance \
  -tapcell_master $tap_cell \
  -endcap_master $tap_cell \
  -halo_width_x $keep_out($level) \
  -halo_width_y $keep_out($level) \
  -row_min_width $row_min_width

scan_swap_flops
check_constraints

report_design_area
save_stage $build/2_1_floorplan.odb
