=====================
The top's clock trunk
=====================

The top is a 592 um strip with its clock pin in the middle of the west edge,
five hardened partitions with 203 to 243 ps of insertion delay behind their
clock pins, and 507 registers of its own spread over both corridors and both
end columns. The trunk and its balancing are scripted (flow/cts_top.tcl),
and each trial below was judged at the clock stage and at global route, on
the placed partitions' views of the first routed run. The figures are from
a work area (the build of each trial was not kept), at SS for setup and FF
for hold, with the flow constraints.

Trials
======

================================  =========  ==========  ==========  ==============================
Trunk and feeds                   Goal (ps)  Tree WNS    Hold        What limited it
================================  =========  ==========  ==========  ==============================
LVT BUFx12f every 50 um,          769 to     -136 ps     -115 ps     a single subtree over each end
partitions on branch taps         800                                column left 100 ps of skew
LVT, partitions from the split    736        -4.3 ps     +10.9 ps    190 um of unbuffered wire into
                                                                     lane 3's scan input (310 ps)
SLVT BUFx16f every 75 um          573        -29 ps      -11 ps      drops to the south corridor
                                             (grt)       (grt)       routed over M2 and M3 in the
                                                                     gaps (215 to 255 ps of slew);
                                                                     reset register at the west pin
SLVT, carrying buffers through    604        -3.1 ps     +7.8 ps     the crossings between corridors
the columns and channels, reset              (grt)       (grt)       reached 100 ps of slew at TT
copies kept                                                          after routing
SLVT, a second trunk along the    610        +9.3 ps     +15.4 ps    none at the clock; after
south corridor                               (grt)       (grt)       routing every tree pin 55.7 ps
                                                                     at TT
================================  =========  ==========  ==========  ==============================

The goal is the mean clock arrival at the registers behind every item at
SS: a partition's pin arrival plus the insertion delay that its views
report, or a register group's own mean. The 5% derate on either side of a
path applies to the whole arrival below the common point, so every 100 ps
of insertion costs about 10 ps of margin on paths between items. SLVT for
the trunk, branches and carrying buffers took 130 ps off the goal.

Fixes that came out of the trials
=================================

- End columns are grouped by 30 um of height, since one subtree over a
  whole column left 100 ps of skew inside it and a hold miss of 98 ps on the
  input registers.
- Long top wires are buffered at 80 um at every repair. The resizer judges
  slew near the driver and left far ends at 190 to 310 ps.
- Partition clock pins are fed from the split, not from branch taps.
- The router ignored the clock layer range and took the drops to the south
  corridor down the 2 um gaps on M3 with M2 legs, so M2 and M3 are closed
  along the gaps. Crossings through the channels, with buffers at both
  ends, still reached 100 ps of slew at TT, because there are no rows
  between the corridors. The south corridor now has a trunk of its own.
- The reset's west and east edge registers had been merged by synthesis,
  because the front end drops ``(* keep *)`` inside instances. The one
  register sat at the west pin, and its paths to lane 3 and the merge missed
  by 44 ps at global route. Synthesis now keeps the copies by name, and the
  east copy is fixed in the middle of the north corridor before placement.

Balance of the fourth trial at the clock stage (flow/cts_top.tcl writes
it to build/naos_vd/4_clock_balance.rpt):

::

  item           kind       stages     SS_ps     FF_ps
  east_column_0  group           2     615.1     358.9
  north_5        group          13     597.9     322.3
  south_5        group           1     607.5     355.0
  u_lane0        vd_lane         0     595.5     336.0
  u_lane1        vd_lane         3     615.8     333.3
  u_staging      vd_staging      6     604.9     324.2
  west_column_3  group           5     605.7     350.9

At SS every item is within 13 ps of the goal, one delay stage being about
30 ps. At FF the spread is 37 ps, because the chains of BUFx2 stages speed
up less than the partitions' trees; hold repair takes that up.

Global route of the fourth trial had no overflow: 12.4% of the resources
used, M2 27%, M4 21% and M7 0.1%.
