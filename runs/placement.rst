=====================================
First placement of the three levels
=====================================

These runs sized the partitions, fixed the outline and brought every level
through global placement, scan stitching, placement repair and detailed
placement. Timing is at SS (0.63 V, 100 C) with ideal clocks, scan flops,
clock gates, 5% OCV derate (10% on the SRAMs) and 35 ps setup uncertainty,
from the flow constraints of each level. The top reads abstracts of the
placed partitions (``make abstract-vd_lane abstract-vd_staging`` on
``3_place``), not early ones.

Results
=======

=========== ====== ========= ======== ======== ============ =========
Level       Width  Std cells Cells    Util.    WNS (ps)     TNS (ps)
=========== ====== ========= ======== ======== ============ =========
vd_lane     98.60  2590 um2  18,063   52.0%    +38          0
vd_staging  112.32 2754 um2  21,300   50.0%    -18          -51
naos_vd     556.74 514 um2   4,175    74.7%    +33          0
=========== ====== ========= ======== ======== ============ =========

Heights are 90.72 um for the partitions and 112.32 um for the die.
Utilization counts standard cells, taps and macros over the core, so at the
top it is mostly the partitions. ``scripts/check_floorplan.tcl`` passes on
all three databases, and ``signoff run --early`` passes on all three.

The pictures are ``vd_lane_place.png``, ``vd_staging_place.png`` and
``naos_vd_place.png``.

Outline
=======

The first run placed the lane at 101.09 um and staging at 112.32 um, widths
estimated from synthesis with 10% for scan and repair. It measured:

=====================  =========  ==========
                       vd_lane    vd_staging
=====================  =========  ==========
synthesis, std cells   2392 um2   2420 um2
placed, std cells      2592 um2   2754 um2
growth                 +8%        +14%
utilization            50.7%      50.0%
=====================  =========  ==========

The lane was then narrowed to 98.604 um for 52%, and staging kept. The
derivation stands in ``flow/pnr_settings.tcl``. With 15 um end columns, two
8 um channels and two 2 um gaps the die is 556.74 um wide.

Port registers
==============

The first staging placement missed by 70 ps, all on outputs to lanes 0 and
3::

  Startpoint: rec0_data[38] (rising edge-triggered flip-flop clocked by clk)
  Endpoint: rec0_data[38] (output port clocked by clk)
       2    6.81   95.25  120.99  120.99 v rec0_data[38]/QN (SDFHx1_ASAP7_75t_R)
       1    6.38  111.35   82.53  203.51 ^ _28841_/Y (INVx1_ASAP7_75t_R)
       1    7.23   61.82   79.05  282.57 ^ output7074/Y (BUFx2_ASAP7_75t_R)
                        -861.00  215.00   output external delay
                                 -70.40   slack (VIOLATED)

The output budget leaves 250 ps from the clock to the pin, and the port
registers of records 0 and 3 sat 17 um (up to 42 um) from their pins,
pulled towards the pre-slicer. Their D side had 475 ps to spare. Records 1
and 2, whose pins face the pre-slicers across the edge, sat within 3 um.
Global placement now moves every register that alone drives an output or
takes an input (through inverters and buffers only) onto the core edge at
its pin, and the legalizer spreads them.

The first try put the pins of records 0 and 3 over the outer sample buffer
pairs, where the keep-out leaves no rows at the edge. The legalizer then
scattered the registers by up to 20 um and the miss grew to 87 ps. The
pins now use only the north and south edges of the pre-slicer columns
(20 um at each end, one M5 track apart).

=================================  ========  =========
vd_staging                         WNS (ps)  TNS (ps)
=================================  ========  =========
first placement                    -70.4     -525
registers at pins, pins over RAM   -87.5     -1309
registers at pins, pins in column  -18.2     -51
=================================  ========  =========

In the lane the same step cost 9 ps on the decision outputs (+46 to +37 ps),
which stay the lane's worst paths.

The first lane placement also used HB3xp67 hold cells as port buffers,
because the flow frees them for hold repair. Placement and repair now bar
HB1 to HB4, which are left to hold repair.

Worst paths
===========

Staging: the four ``recK_slot`` outputs come from one register, which
synthesis shared because the four lanes' slot bits are equal, so one
register drives pins at both ends of the partition::

  rec0_slot$_DFF_P_ -> rec0_slot   -18.20
  rec0_slot$_DFF_P_ -> rec1_slot   -15.08
  rec0_slot$_DFF_P_ -> rec2_slot    -8.83
  rec0_slot$_DFF_P_ -> rec3_slot    -8.43
  rec0_data[155]    -> rec0_data[155]  +7.94

Keeping one slot register per lane in the RTL removes these. The worst
register-to-register path has +302 ps (pre-slicer of lane 1).

Lane: the decision outputs (``dec_beats``, ``dec_data``) have +38 to +58 ps.
The worst internal path, +78 ps, runs from the slot select
``u_bm_acs.in_bank0`` through a buffer tree of about 70 loads (160 ps) and
the compare chain of the add-compare-select to ``g_state[6].index[12]``.

Top: the worst path (+33 ps) runs from the merge's reset register to the
reset pin of lane 3.

Not checked
===========

Hold, routing congestion and the clock tree are not judged at this stage.
The top's corridor load (about 215 signals each) is not yet measured, and
the flat timing across partitions is not run.
