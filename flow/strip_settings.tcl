# Top strip, west to east (um)

# The die is five times its height. The partitions take all but 19.76 um of
# that, so the end columns carry no rows, and the port registers stand in
# the corridors' rows at the west and east ends, beside their pins. The
# merge column takes what is left.
set die_width [expr {round(5 * $die_height / $grid_x) * $grid_x}]

# Lanes 0 and 3 take their records down the outer channels from both
# corridors, about 115 nets each way at the corridor's edge, on M5 and M7.
# Lanes 1 and 2 take theirs straight across the inner gaps on M4.
#
# The global router keeps the band between the corridors to the openings
# between partitions, even on M7. Staging's window parameter and scan pins
# are on its south edge at the west end, and the configuration logic that
# feeds them lands in both corridors, so about 25 of its nets cross the
# band there. The gap west of staging is wider to take them on M5.
set input_column 2.0
set outer_channel 6.4
set inner_gap(west) 2.0
set inner_gap(east) 1.0

set outline(naos_vd) [list $die_width $die_height]
