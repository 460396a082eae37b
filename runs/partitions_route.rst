Clock tree and routing of the partitions
========================================

Both partitions were taken from their placed databases at BM_W = 6 through
``make final-LEVEL`` (flow/cts.tcl, global_route.tcl, detail_route.tcl and
finish.tcl), with 4 threads. Setup is at SS and hold at FF, both corners in
one session, with the flow constraints (scan_en free).

Record pins outside the die
---------------------------

At BM_W = 6 the lane has 230 record pins. Nine M4 tracks apart (0.432 um)
from 2.46 um they ran to 101.4 um, and 25 of them lay above the 90.72 um die
edge::

    rec_data[199] 0 91008 91032
    outside: 25

The pitch went to eight tracks (0.384 um), so the 230 pins span 87.9 um
inside the die. Staging uses the same heights on its inner edges.

SRAM clocks and the register tree
---------------------------------

The tree builder puts the 19 clock gates of the lane on a tree of their own
(``Clock net "clk" for macros has 19 sinks``) and balances the registers to
them with a chain of delay buffers, so the register tree starts 100 to
120 ps late and its insertion delay at SS is about 290 ps. Launch and
capture split at the clock port, so no CRPR credit comes back and each side
of a path takes its 5% derate over the whole insertion. The first runs, with
RVT clock buffers, read the lane at -92 ps after the tree (launch 376 ps,
capture 399 ps at SS). LVT clock buffers took about 20% off the insertion
delay.

The SRAM clock pins leave the clock net before the tree is built and join
it afterwards through a BUFx4 of their own beside the pin, driven from the
ungated tree net that brings the pin nearest 40 ps before the registers'
mean arrival at SS. Four passes measure the delay from tap to pin and
choose again. The tree offers only a few arrival steps near the goal, so
the result spreads:

==========  =============================  =====================
Level       SRAM clock pins                Early at SS (ps)
==========  =============================  =====================
vd_lane     5 (survivors, table, reorder)  26.6 to 41.4
vd_staging  16 (eight buffers, r and w)    17.1 to 40.2
==========  =============================  =====================

Hold at the port registers
--------------------------

Inputs arrive 0 ps after the mean clock arrival at the earliest, and the
port registers sit at the pins, where the tree clocks some of them up to
40 ps after the mean. repair_timing -hold left these endpoints
(``RSZ-0064 Unable to repair all hold checks within margin``, -26 ps on
``u_bm_acs.in_first`` and -22 ps on ``u_write.beat_alpha`` at FF) and
inserted no buffer on them. The flow now puts one delay cell (HB1, HB2 or
HB4, the largest that the endpoint's setup slack at SS takes) in front of
each endpoint still under the 6 ps margin.

Figures
-------

==========  ===================  =========  ========  =========  ==========  ==========
Level       Stage                WNS (ps)   TNS (ps)  Hold (ps)  Hold cells  Area (um2)
==========  ===================  =========  ========  =========  ==========  ==========
vd_lane     after tree           -13.9      -69       -47.3      0           3052
vd_lane     tree, repaired       -17.4      -33       +4.6       321         3085
vd_lane     global route         -8.5       -27       -3.1       321         3085
vd_lane     global route, rep.   0.0        0         +0.3       336         3086
vd_staging  after tree           -40.8      -107      -26.5      0           2988
vd_staging  tree, repaired       -7.7       -94       +5.7       180         3006
vd_staging  global route         -11.8      -252      +2.2       180         3006
vd_staging  global route, rep.   -5.9       -12       +4.9       203         3011
==========  ===================  =========  ========  =========  ==========  ==========

Global routing had no overflow at either level (lane 19.7% and staging
21.6% of the M1 to M6 resources). The lane's worst setup path after the
tree came from tbl_data through an HB4 that hold repair had put there, into
a port register clocked 40 ps before the mean.

Detailed route and GDS
----------------------

Detailed routing on M1 to M6 converged at both levels, in 66 minutes for
the lane and 68 for staging on 4 threads (``make route-LEVEL``)::

    vd_lane     5267 746 455 102 70 45 45 13 13 6 5 5 0
    vd_staging  7563 1023 696 82 49 45 45 1 1 0

The 45 that stood for two passes were M4 shorts and spacing; the stubborn
tiles passes cleared them. Fill first stopped with ``DPL-0050 No fillers
found for LVTN``: rows hold cells of all three flavours, so each flavour's
fillers are now given. Fill, the final database, extraction and the GDS
stream took 43 s a level. At TT the register clock pins read 43.3 ps (lane)
and 45.2 ps (staging) against 60, and every tree pin 57.1 and 58.8 ps.

Sign-off
--------

``signoff run signoff/LEVEL.toml`` on the routed databases passed lock,
placement, grid, size, structure, design, equiv, crossings, macros,
electrical (lane), corners, coverage, lvs, bench, exceptions, constrained,
clocks, sdc, routing, gatesim and rtl at both levels. These failed:

==========  ==============================  =============================================
Level       Check                           Figure
==========  ==============================  =============================================
vd_lane     parasitics (SS, TT, FF)         27 of 21574 nets partial (south-edge ports)
vd_lane     slack setup/func/SS             -37 ps, scan_in[3] to bank_level[124]/SI
vd_lane     drc rule/M4.S.2                 10 markers at the west record pins
vd_staging  parasitics (SS, TT, FF)         896 of 23604 nets partial (rec3, rec0 ports)
vd_staging  slack setup/func/SS             -4.6 ps, cfg_alpha[21] to beat_alpha[21]
vd_staging  electrical slew/func, shift/SS  177.5 ps on 12 pins (limit 160)
vd_staging  drc rule/M4.S.2                 18 markers at the record pins
==========  ==============================  =============================================

The partial parasitics come with ``STA-1652 ... pin dec_data[6]:10 not
found`` when the flow reads its own SPEF: the extraction names nodes on
the port wires PORT:N, which the timer does not know, on 27 lane ports and
hundreds of staging ports, all on the north and south edges. The lane's
setup miss is a constraint mismatch: the flow constraints give scan_in nine
cycles of setup, so hold repair put an HB4 (103 ps at SS) on scan_in[3],
while the func mode of sign-off times it in one cycle. The staging slew
miss is a scan flop's QN driving its logic and the next SI after routing,
with no repair after detailed route. The M4 spacing markers lie at the
inner end of the 0.24 um record pins on the west edge.

The clock slew script reads the SRAM tap buffers at 106 ps (lane) and
108 ps (staging) at SS after the tree, over 80 ps: a BUFx4 drives the
25 fF SRAM clock pin. The flow now uses a BUFx12f there, which takes
effect in the next run and was not run here.

Sign-off's own figures on the routed databases (func mode, extracted):

==========  ===========  ==========  ===========  ==========  ============  ===============
Level       Setup SS     Hold FF     Clock skew   Latency     Port skew     Clock slew (TT)
==========  ===========  ==========  ===========  ==========  ============  ===============
vd_lane     -37.3 ps     +3.1 ps     32.5 ps      243 ps      17.4 ps       25.7 ps
vd_staging  -4.6 ps      +2.0 ps     36.0 ps      203 ps      22.7 ps       33.5 ps
==========  ===========  ==========  ===========  ==========  ============  ===============

Hold at FF holds alone but keeps less than the 4 to 6 ps that flat timing
takes, because the last hold repair ran on global-route estimates and the
repair at global route ended at +0.3 ps (lane) and +4.9 ps (staging). The
mutants check of the lane (25 of 30) belongs to the bench. Power and ir did
not run: they stop on the same PORT:N nodes. The row in runs/signoff.csv is
left for a run without other misses.

The LEF and the Liberty at SS, TT and FF were written from the routed
databases and their SPEF (``make abstract-LEVEL ABSTRACT_STAGE=final``,
one session a corner).
