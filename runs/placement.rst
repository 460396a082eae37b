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

At ``BM_W = 6``, with the outline of ``flow/pnr_settings.tcl``:

=========== ====== ========= ======== ======== ============ =========
Level       Width  Std cells Cells    Util.    WNS (ps)     TNS (ps)
=========== ====== ========= ======== ======== ============ =========
vd_lane     106.54 2959 um2  20,449   52.0%    +0.9         0
vd_staging  115.67 2908 um2  22,301   50.0%    -25.5        -49
naos_vd     591.84 536 um2   4,415    75.2%    +9.7         0
=========== ====== ========= ======== ======== ============ =========

Heights are 90.72 um for the partitions and 112.32 um for the die.
Utilization counts standard cells, taps and macros over the core, so at the
top it is mostly the partitions. ``scripts/check_floorplan.tcl`` passes on
all three databases, and ``signoff run --early`` passes on all three
(lock, placement taps, sdc, constrained, exceptions).

The pictures are ``vd_lane_place.png``, ``vd_staging_place.png`` and
``naos_vd_place.png``.

Stage times on 4 threads, lane and staging: floorplan 11 and 13 s, grid 16
and 22 s, pins 1 s, global placement 91 and 95 s, repair and detailed
placement 21 and 34 s; abstracts about 15 s a corner; the top about 2
minutes in all.

Outline
=======

The first run placed the ``BM_W = 5`` netlists at 101.09 um (lane) and
112.32 um (staging), widths estimated from synthesis with 10% for scan and
repair, and gave 50.7% and 50.0%. The lane was set to 98.60 um for 52%.
``BM_W`` then went to 6, and the new netlists placed at 56.1% and 51.5% in
those outlines:

=====================  =========  ==========
                       vd_lane    vd_staging
=====================  =========  ==========
synthesis, std cells   2749 um2   2559 um2
placed, std cells      2959 um2   2907 um2
growth                 +8%        +14%
width at the target    106.54 um  115.67 um
=====================  =========  ==========

The derivation stands in ``flow/pnr_settings.tcl``. With 15 um end columns,
two 8 um channels and two 2 um gaps the die is 591.84 um wide, 6% over the
planned 560 um, because the partitions grew with ``BM_W``. A 5.27:1 strip
holds the targets, and only the height is fixed by the neighbours.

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

Staging (-25.5 ps): one record output, whose register the legalizer left
away from its pin, and the four ``recK_slot`` outputs, which come from one
register because synthesis shared the four lanes' equal slot bits, so one
register drives pins at both ends of the partition::

  rec0_data[109]    -> rec0_data[109]  -25.49
  rec0_slot$_DFF_P_ -> rec3_slot        -9.40
  rec0_slot$_DFF_P_ -> rec2_slot        -7.54
  rec0_slot$_DFF_P_ -> rec0_slot        -4.99
  rec0_slot$_DFF_P_ -> rec1_slot        -1.83

Keeping one slot register per lane in the RTL removes the last four. The
worst register-to-register path has +315 ps (pre-slicer of lane 3).

Lane (+0.9 ps): the add-compare-select loop. Its slot select
``u_bm_acs.in_bank0`` spends 295 ps on one SDFHx1 driving 9 fF and three
levels of buffers to about 90 loads before the compare chain starts::

     2    8.84  145.40  135.70  135.70 ^ u_bm_acs.in_bank0/QN (SDFHx1_ASAP7_75t_R)
     9   14.73   40.75   46.48  182.18 ^ place7733/Y (BUFx6f_ASAP7_75t_L)
    20   21.66   50.80   51.88  234.06 ^ place7732/Y (BUFx6f_ASAP7_75t_L)
    52   48.04   70.94   61.28  295.33 ^ place7729/Y (BUFx10_ASAP7_75t_L)
    ...
                                  0.89   slack (MET)  g_state[6].index[18]

Copies of the select register, one for each group of states, would give
back most of that 295 ps. At ``BM_W = 5`` the same path had +78 ps.

Top (+9.7 ps): the register ``merge_rst_n`` resets both the ``out_valid``
register at the east end and the ``smp_valid`` register in front of staging
(+23 ps), and the same path reaches lane 3's reset pin at +49 ps. A reset
register for each end would shorten it.

Not checked
===========

Hold, routing congestion and the clock tree are not judged at this stage.
The top's corridor load (about 215 signals each) is not yet measured, and
the flat timing across partitions is not run.
