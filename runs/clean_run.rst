=====================================
Clean run: make signoff from a17dbef
=====================================

The "clean run" is one ``make signoff`` in a fresh clone of a17dbef, with
the design documents beside it and an empty build folder, at 4 threads for
the flow (``SIGNOFF_RECORD=1 make signoff THREADS=4 SIGNOFF_CORES=5
SIGNOFF_TOP_CORES=12``). It started at 19:41 and ran without a stop. Its
log is not committed; the figures below are read from its reports and from
sign-off's report.json of each level, and its rows are in runs/signoff.csv.

What a17dbef changed against the grid run's code: ``make signoff`` starts
the partitions' sign-off runs beside the top's flow (scripts/signoff_all.sh)
and the post-route ECO's cell insertion is one procedure (insert_in_front,
421b438). Neither changes a database: the lane's netlist of the clean run
is identical to the grid run's (same checksum of final.v), and every stage
report of the partitions and the top read the same slack as the grid run.

Stage times
===========

=============  ========  ==========  ========
Stage          vd_lane   vd_staging  naos_vd
=============  ========  ==========  ========
floorplan      33 s      32 s        67 s
placement      115 s     108 s       242 s
clock tree     133 s     120 s       66 s
global route   492 s     663 s       390 s
detail route   2,556 s   2,742 s     4,363 s
Vt ECO         77 s      89 s        62 s
post-route     73 s      1,822 s     2,750 s
ECO
finish         39 s      40 s        72 s
=============  ========  ==========  ========

The partitions ran side by side, their views followed, and then the top;
the partitions' sign-off runs went beside the top's flow.

Sign-off
========

``scripts/signoff_all.sh`` ran the partitions' sign-off beside the top's
flow (5 cores each) and the top's alone (12 cores):

==========  ============  ==========  ==========  ==========  =======  ======  =========
Level       Verdict       Setup SS    Hold FF     Power TT    IR drop  DRC     Mutants
                          (func)      (func)      (workload)                   (control)
==========  ============  ==========  ==========  ==========  =======  ======  =========
vd_lane     SIGNOFF PASS  +12.3 ps    +6.9 ps     31.6 mW     0.96%    0       93.3% (95%)
vd_staging  SIGNOFF PASS  +4.5 ps     +0.9 ps     71.3 mW     1.34%    0       93.3% (100%)
naos_vd     SIGNOFF PASS  +16.8 ps    +6.7 ps     203.5 mW    0.86%    0       100% (95%)
==========  ============  ==========  ==========  ==========  =======  ======  =========

28, 28 and 29 checks passed; the rest were not applicable (frozen, antenna,
rebuilt, faults and record, which a ``--record`` run writes instead of
comparing; levels in the partitions). The router left no marker at any
level. Clock insertion and skew at SS: lane 238 and 37.1 ps, staging 197
and 36.7 ps, top 521 and 38.6 ps. The runs wrote their figures to
runs/signoff.csv.

The worst endpoints are those of the grid run (runs/top_grid_and_crossings.rst,
Worst endpoints), since the layouts are the same; the clean run's final
timing reports read them again: staging's setup at u_write.beat_data[62]/D
from smp_data[62] (+4.5 ps) and hold at u_write.beat_clip[3]/D from
cfg_clip[3] (+0.9 ps), the top's setup at cfg_clip[4]/D (+16.8 ps) and
hold at cfg_data[85]/D (+6.7 ps). The route pictures under runs/ are this
run's.

Own scripts
===========

``make -k own-checks`` after the sign-off runs (build/own_checks.log of the
clone):

=====================  =====================================================
Script                 Result
=====================  =====================================================
scan shift             passes at every level (the top through its 22
                       chains)
four-state reset       passes on the RTL and the netlist of every level
cell shares            SLVT 15.0%, 7.8% and 9.2% of cells, hold buffers
                       2.19%, 0.83% and 2.40% of cell area (lane, staging,
                       top)
clock slew at SS       lane 69.3 ps, staging 70.9 ps, top 74.4 ps; every
                       corner and mode passes
flat timing            func setup +16.8 ps at SS, hold +4.5 ps at FF; shift
                       +3384.4 and +4.5 ps; every driver of a loaded net
                       annotated (591 drivers without a load have none)
=====================  =====================================================

``make signoff`` ended with status 0 at 01:01, 5 h 20 min after it began.
