# Floorplan, grid and placement settings of every level (um)

set place_site asap7sc7p5t
set row_height 0.27
set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 25
set row_min_width 14

# Keep-outs: row-free halos around the SRAMs, and around the partitions at
# the top
set keep_out(vd_lane) 2.0
set keep_out(vd_staging) 2.0
set keep_out(naos_vd) 1.0

# Placement grid
# Macros and partitions sit on multiples of 2.16 um in y, where the 0.27 um
# rows and the 0.048 um M4 tracks meet, so their M4 pins land on tracks.
set grid_x 0.054
set grid_y 2.16

# Heights
# The die is 112.32 um high (416 rows). The partitions take 90.72 um
# (336 rows, 334 of them in the core) between the top's 10.8 um corridors.
set corridor 10.8
set partition_height 90.72
set die_height [expr {$partition_height + 2 * $corridor}]

# Partition widths
# Sized from the first placement of the BM_W = 6 netlists (scan flops in,
# placement repair done) at 52% in the lane and 50% in staging, counting
# standard cells, taps and macros over the core (90.18 um high), and fixed
# from then on. Taps grow with the width.
#
#                         lane        staging
#   synthesis, cells      2749 um2    2559 um2
#   placed, cells         2959 um2    2907 um2   (+8% and +14%: scan flops,
#                                                 ties, port and repair buffers)
#   taps and end caps       47 um2      61 um2
#   macros (LEF)          1990 um2    2247 um2
#   core at the target    9608 um2   10431 um2
#   width                106.54 um   115.67 um  (whole sites of 0.054 um)
#
# Those placements ran at 98.60 and 112.32 um and gave 56.1% and 51.5%.
set lane_width 106.542
set staging_width 115.668

set outline(vd_lane) [list $lane_width $partition_height]
set outline(vd_staging) [list $staging_width $partition_height]

# Top strip
# Its columns, channels and gaps stand in their own file, which only the
# top's stages read, so that a change of the strip leaves the partitions'
# databases current.
if {[info exists level] && $level eq "naos_vd"} {
  source flow/strip_settings.tcl
}

# Utilization targets (standard cells, taps and macros over the core)
set utilization(vd_lane) 0.52
set utilization(vd_staging) 0.50

# Routing and grid layers
set top_layer(vd_lane) M6
set top_layer(vd_staging) M6
set top_layer(naos_vd) M7

# Repair
# The top's corridor nets run up to 500 um. The resizer missed the slew at
# the far end of long wires: without a length limit it left 190 um unbuffered
# into a lane's scan input (310 ps on the pin), and at 100 um a 95 um rise of
# scan_en through the east column (190 ps).
set repair_args(vd_lane) {}
set repair_args(vd_staging) {}
set repair_args(naos_vd) {-max_wire_length 80}

# Record pins
# Lane and staging put record bit i at the same height, so that records
# cross the 2 um gaps straight. Eight M4 tracks apart, the 230 pins of
# BM_W = 6 span 87.9 um.
set record_pin_pitch 0.384
set record_pin_base 2.46

# Lane columns
# The traceback sits between the table column and the survivor memories.
# Table, decision, clock, reset and scan pins use this span of the north
# and south edges from the inner end.
set lane_traceback_width 20.0
set lane_end_pin_span 28.0

# Hold buffer headroom
# Strips in front of each SRAM pin edge keep the density below this share
# (percent), so that B0 can put its hold buffers beside the pins.
set pin_edge_depth 4.0
set pin_edge_density 30

# Placement
# Target density of the global placer. Cells keep some room around them,
# which routing growth and the B0 hold buffers take later.
set place_density(vd_lane) 0.58
set place_density(vd_staging) 0.58
set place_density(naos_vd) 0.50

# Staging columns
# Each end keeps this width for the two pre-slicers and the record
# registers in front of the outer buffers. The pins of lanes 0 and 3 and
# the input pins use the north and south edges of that column only, where
# rows reach the edge, so that their port registers sit at the pins.
set staging_slicer_width 24.0
set staging_end_pin_span [expr {$staging_slicer_width - $keep_out(vd_staging) - 2.0}]
