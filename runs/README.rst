====
Runs
====

One row for each run that decided something, newest last. WNS and TNS are
setup at SS (0.63 V, 100 C) with the flow constraints of the level, hold at
FF where a clock tree exists. Rows marked (so) give the sign-off run's
figures, with its own extraction and one corner a session. Area is
standard-cell area, DRC the sign-off deck's markers. A record (.rst) beside
this file gives the cause and fix of each. "Release 3b399f4" is the
``make signoff`` run from a clean checkout of that commit, and "closure
run" the clean clone of aa3f637 that closure.rst describes. The "grid run"
is that clone brought forward to 1aaa228, with staging's post-route ECO and
the top's stages from the floorplan on run again (top_grid_and_crossings.rst).
The "clean run" is one ``make signoff`` from a fresh clone of a17dbef
(clean_run.rst); its routed databases equal the grid run's. Its B0 rows
come from ``make b0-views-*`` in the same clone at 5d71cb2
(b0_clean_run.rst). The "B0 run" is the B0 ECO of every level again in
that clone, the partitions at 61823e4 and the top at 7ef76d8, then again
at 25b0f24 with a second routed round of 656b73f (b0_run.rst). The "full
run" is one ``make signoff`` of A0 and B0 in a fresh clone
of fbd8e7c, brought forward to 8983112 before B0 (full_run.rst). The
"1.1 run" is ``make signoff`` of 8c95a94 in that clone, whose build folder
kept staging's release 1.0 databases (release_1_1.rst). The "1.1 second
run" is the same clone brought forward to 13de380, with the top from its
tree on and every B0 run again by hand (release_1_1.rst). The "1.1 third
run" is that clone at d30da4c to 3900c05, which made every level's B0
(release_1_1.rst). The "first 1.2 run" is ``make signoff`` in a fresh
clone of 1cf4af9, stopped in detailed routing, and the "second 1.2 run"
the same in a fresh clone of 7e5f242, started again after f828411
(power_1_2.rst). The "1.2 release run" is the partitions' flow and the
rest of ``make signoff`` in a fresh clone of 802dcd3, brought forward to
2749b0b by the mends its stops needed (release_1_2.rst). The "clean 1.2
run" is ``make signoff`` in a fresh clone of 58bfe27, ended by a stop in
the own scripts on A0 and taken on by hand in the same clone, the top's B0
again at c96943b (clean_run_1_2.rst).

==========  ===========  ==========  =========  ========  =======  ========  =====  =========  =========================
Level       Stage        BM_W        WNS (ps)   TNS (ps)  Hold     Overflow  DRC    Area um2   Record, commit
==========  ===========  ==========  =========  ========  =======  ========  =====  =========  =========================
all         synthesis    4, 5, 6     n/a        n/a       n/a      n/a       n/a    n/a        synth_bm_w.rst, b39aaa0
vd_lane     placement    5           +38        0         n/a      n/a       n/a    2590       placement.rst, 395d98f
vd_staging  placement    6           -18        -51       n/a      n/a       n/a    2754       placement.rst, 395d98f
naos_vd     placement    5 (lanes)   +33        0         n/a      n/a       n/a    514        placement.rst, 02c1fc5
vd_lane     placement    6           +1         0         n/a      n/a       n/a    2959       placement.rst, ede1125
vd_staging  placement    6           -26        -49       n/a      n/a       n/a    2908       placement.rst, 8e442be
naos_vd     placement    6           +10        0         n/a      n/a       n/a    536        placement.rst, 8e442be
vd_lane     tree         6           -17        -33       +4.6     n/a       n/a    3085       partitions_route.rst, 8acbdbc
vd_staging  tree         6           -8         -94       +5.7     n/a       n/a    3006       partitions_route.rst, 8acbdbc
vd_lane     global rt.   6           0          0         +0.3     0         n/a    3086       partitions_route.rst, 8acbdbc
vd_staging  global rt.   6           -6         -12       +4.9     0         n/a    3011       partitions_route.rst, 8acbdbc
vd_lane     placement    6           +18        0         n/a      n/a       n/a    n/a        clean clone of 030e03a (RTL fix d72fc3b)
vd_staging  placement    6           -36        -49       n/a      n/a       n/a    n/a        clean clone of 030e03a (RTL fix d72fc3b)
naos_vd     placement    6           +83        0         n/a      n/a       n/a    533        clean clone of 030e03a (RTL fix d72fc3b)
vd_lane     GDS          6           -37        -54       +3.1     0         10     3086       partitions_route.rst, f2ec445
vd_staging  GDS          6           -5         -5        +2.0     0         18     3011       partitions_route.rst, f2ec445
vd_lane     tree         6           -19        -42       +4.4     n/a       n/a    3107       first_pass.rst, release 3b399f4
vd_lane     global rt.   6           -3         -3        +1.6     0         n/a    3117       first_pass.rst, release 3b399f4
vd_lane     ECO (GDS)    6           +7.1 (so)  0         +7.4     0         0      3117       first_pass.rst, release 3b399f4
vd_staging  tree         6           -6         -54       +9.9     n/a       n/a    3019       first_pass.rst, release 3b399f4
vd_staging  global rt.   6           +6         0         -5.5     0         n/a    3033       first_pass.rst, release 3b399f4
vd_staging  ECO (GDS)    6           -17 (so)   -98       -18.8    0         0      3033       first_pass.rst, release 3b399f4
naos_vd     tree         6           +122       0         +12.7    n/a       n/a    646        top_clock.rst, release 3b399f4
naos_vd     global rt.   6           -6         -8        +9.9     0         n/a    700        top_clock.rst, release 3b399f4
naos_vd     ECO (GDS)    6           +4.4 (so)  0         +9.2     0         0      700        first_pass.rst, release 3b399f4
vd_lane     tree         6           -10        -51       +6.8     n/a       n/a    3106       closure.rst, closure run
vd_lane     global rt.   6           -8         -15       +6.8     0         n/a    3140       closure.rst, closure run
vd_lane     hold ECO     6           +12 (so)   0         +6.9     0         0      3139       closure.rst, closure run
vd_staging  tree         6           -7         -38       +11.7    n/a       n/a    3018       closure.rst, closure run
vd_staging  global rt.   6           -20        -115      -3.0     0         n/a    3062       closure.rst, closure run
vd_staging  Vt ECO       6           +4.0       0         -5.8     0         n/a    3062       closure.rst, closure run
vd_staging  hold ECO     6           +5.0 (so)  0         +1.9     0         0      3062       closure.rst, closure run
naos_vd     tree         6           +134       0         +12.6    n/a       n/a    650        closure.rst, closure run
naos_vd     global rt.   6           +2.4       0         +9.9     0         n/a    762        closure.rst, closure run
naos_vd     hold ECO     6           +8.5 (so)  0         +3.0     0         0      762        closure.rst, closure run
vd_staging  clock ECO    6           +4.5 (so)  0         +0.9     0         0      3062       top_grid_and_crossings.rst, grid run
naos_vd     global rt.   6           +10.8      0         +6.3     0         n/a    764        top_grid_and_crossings.rst, grid run
naos_vd     Vt ECO       6           +17.8      0         +11.6    0         n/a    764        top_grid_and_crossings.rst, grid run
naos_vd     slew ECO     6           +17 (so)   0         +6.7     0         0      764        top_grid_and_crossings.rst, grid run
vd_lane     B0 ECO       6           +13 (so)   0         +1.9     0         0      3182       b0_partitions.rst, grid run
vd_staging  B0 ECO       6           -30 (so)   -41       -3.6     0         n/a    n/a        b0_partitions.rst, grid run
vd_lane     ECO (GDS)    6           +12 (so)   0         +6.9     0         0      3139       clean_run.rst, clean run
vd_staging  ECO (GDS)    6           +4.5 (so)  0         +0.9     0         0      3062       clean_run.rst, clean run
naos_vd     ECO (GDS)    6           +17 (so)   0         +6.7     0         0      764        clean_run.rst, clean run
vd_lane     B0 ECO       6           +15 (so)   0         +1.9     0         10688  3182       b0_clean_run.rst, clean run
vd_staging  B0 ECO       6           +4.1 (so)  0         +1.1     0         9416   3106       b0_clean_run.rst, clean run
naos_vd     B0 trial     6           -8.4       n/a       +3.3     0         n/a    n/a        b0_clean_run.rst, grid run's top
vd_lane     B0 ECO       6           +15 (so)   0         +1.9     0         0      3182       b0_run.rst, B0 run
vd_staging  B0 ECO       6           +4.1 (so)  0         +1.1     0         0      3106       b0_run.rst, B0 run
naos_vd     M7 lift      6           +15.3      0         n/a      0         n/a    n/a        b0_run.rst, trial on the clean run's top, routed clean
naos_vd     M7 spacing   6           n/a        n/a       n/a      0         n/a    n/a        b0_run.rst, trial stopped, 10,513 router markers after pass 0
naos_vd     B0 ECO       6           n/a        n/a       n/a      0         n/a    n/a        b0_run.rst, ae27309, stopped in routing, 2 router markers
naos_vd     B0 ECO       6           +10 (so)   0         +1.7     0         0      776        b0_run.rst, B0 run (slew open)
naos_vd     B0 ECO       6           +11.7      0         +1.9     0         n/a    n/a        b0_run.rst, B0 run, second top run's first round (1 pin at 101.6 ps)
naos_vd     B0 round 2   6           +11 (so)   0         +1.7     0         0      778        b0_run.rst, B0 run, second top run, SIGNOFF PASS
vd_lane     ECO (GDS)    6           +12 (so)   0         +6.9     0         0      3139       full_run.rst, full run
vd_staging  ECO (GDS)    6           +4.5 (so)  0         +0.9     0         0      3062       full_run.rst, full run
naos_vd     ECO (GDS)    6           +17 (so)   0         +6.7     0         0      764        full_run.rst, full run
vd_lane     B0 ECO       6           +15 (so)   0         +1.9     0         0      3182       full_run.rst, full run
vd_staging  B0 ECO       6           +4.1 (so)  0         +1.1     0         0      3106       full_run.rst, full run
naos_vd     B0 ECO       6           +11 (so)   0         +1.7     0         0      778        full_run.rst, full run
vd_lane     tree         6           -18        -46       -0.8     n/a       n/a    3078       release_1_1.rst, 1.1 run
vd_lane     global rt.   6           -0.4       -0.4      -6.6     0         n/a    3107       release_1_1.rst, 1.1 run
vd_lane     ECO (GDS)    6           +14 (so)   0         +1.7     0         0      3107       release_1_1.rst, 1.1 run
naos_vd     global rt.   6           +2.7       0         +13.1    0         n/a    788        release_1_1.rst, 1.1 run
naos_vd     Vt ECO       6           +5.7       0         +5.2     0         n/a    788        release_1_1.rst, 1.1 run
naos_vd     ECO (GDS)    6           +4.5 (so)  0         +1.6     0         0      788        release_1_1.rst, 1.1 run (clock slew 96.6 ps)
vd_lane     B0 ECO       6           n/a        n/a       n/a      0         n/a    n/a        release_1_1.rst, 1.1 run, stopped on 1 router marker
naos_vd     Vt ECO       6           +12.3      0         +5.9     0         6      788        release_1_1.rst, 1.1 second run, first attempt: 6 router markers (M6 shorts at lane 0), stopped
naos_vd     global rt.   6           -2.3       -2.3      +11.2    0         n/a    788        release_1_1.rst, 1.1 second run
naos_vd     Vt ECO       6           +12.5      0         +7.4     0         n/a    788        release_1_1.rst, 1.1 second run
naos_vd     ECO (GDS)    6           +12 (so)   0         +4.0     0         0      788        release_1_1.rst, 1.1 second run (clock slew 67.4 ps)
vd_staging  B0 ECO       6           +3.1 (so)  0         +2.5     0         0      3107       release_1_1.rst, 1.1 second run
vd_lane     B0 ECO       6           n/a        n/a       n/a      0         n/a    n/a        release_1_1.rst, 1.1 second run, stopped on 1 router marker after three retries
vd_lane     B0 ECO       6           +9.8 (so)  0         +3.2     0         0      3152       release_1_1.rst, 1.1 third run (router marker not on the database; net5926 split)
vd_staging  B0 ECO       6           +3.1 (so)  0         +2.5     0         0      3107       release_1_1.rst, 1.1 third run (as the second)
naos_vd     B0 ECO       6           n/a        n/a       n/a      n/a       n/a    n/a        release_1_1.rst, 1.1 third run, stopped at the first repair (RSZ-0074), twice
naos_vd     B0 ECO       6           +4.6       0         +8.5     0         n/a    n/a        release_1_1.rst, 1.1 third run, rounds before 3900c05: lane_data[58] at 102.1 ps, left
naos_vd     B0 ECO       6           +4.7 (so)  0         +6.8     0         0      800        release_1_1.rst, 1.1 third run, SIGNOFF PASS
vd_staging  global rt.   6           -137.4     -209.3    +3.2     0         n/a    3069       power_1_2.rst, first 1.2 run (1cf4af9): an output net 80 um round the north-west channel, stopped
vd_staging  global rt.   6           -35.3      -76.2     +2.9     0         n/a    3064       power_1_2.rst, second 1.2 run (7e5f242): gates in one column, two setup buffers after the reroute
vd_lane     global rt.   6           -3.6       -6.5      -3.9     0         n/a    3085       power_1_2.rst, second 1.2 run
vd_lane     ECO (GDS)    6           +1.9 (so)  0         +2.1     0         0      3085       power_1_2.rst, second 1.2 run after f828411, SIGNOFF PASS, 28.45 mW
vd_staging  ECO (GDS)    6           +4.8 (so)  0         +7.2     0         0      3064       power_1_2.rst, second 1.2 run, 48.64 mW, SIGNOFF FAIL: one net left open (mended in f3a29b1), one scan net at 337.7 ps (mend_reroute)
naos_vd     ECO (GDS)    6           +14.7      0         +5.5     0         n/a    n/a        power_1_2.rst, second 1.2 run, flow timing; power check alone 168.81 mW
vd_lane     global rt.   6           -2.4       -5.4      +7.2     0         n/a    3114       release_1_2.rst, 1.2 release run (802dcd3)
vd_staging  global rt.   6           -31.9      -86.3     +3.7     0         n/a    3065       release_1_2.rst, 1.2 release run, 18 drivers buffered after the last reroute
naos_vd     global rt.   6           +26.8      0         +11.4    0         n/a    n/a        release_1_2.rst, 1.2 release run, 5:1 strip
vd_staging  ECO (GDS)    6           +5.2 (so)  0         +6.9     0         0      3065       release_1_2.rst, 1.2 release run after e76779b and 41fa3af, SIGNOFF PASS, 48.64 mW
vd_lane     ECO (GDS)    6           +8.4 (so)  0         +6.4     0         0      3114       release_1_2.rst, 1.2 release run after 2749b0b (two router markers routed again), SIGNOFF PASS, 28.52 mW
naos_vd     ECO (GDS)    6           +24 (so)   0         +12.6    0         0      724        release_1_2.rst, 1.2 release run, SIGNOFF PASS, 168.54 mW, 5:1 strip
vd_staging  B0 ECO       6           +4.5 (so)  0         +3.4     0         0      3105       release_1_2.rst, 1.2 release run, SIGNOFF PASS, 48.80 mW
vd_lane     B0 ECO       6           +9.9 (so)  0         +3.5     0         0      3157       release_1_2.rst, 1.2 release run, SIGNOFF PASS, 28.69 mW
naos_vd     B0 ECO       6           +60 (so)   0         +8.8     0         0      735        release_1_2.rst, 1.2 release run after 94a64de, SIGNOFF PASS, 169.41 mW
naos_vd     ECO (GDS)    6           +12 (so)   0         +11.8    0         0      724        clean_run_1_2.rst, clean 1.2 run (58bfe27), SIGNOFF PASS, 168.51 mW
naos_vd     B0 ECO       6           +7.2       0         +2.2     0         n/a    n/a        clean_run_1_2.rst, clean 1.2 run, flow timing; flat B0 hold -1.8 ps (cfg_alpha[0] into staging)
naos_vd     B0 ECO       6           +7.2 (so)  0         +6.6     0         0      735        clean_run_1_2.rst, clean 1.2 run, top's B0 again at c96943b, SIGNOFF PASS, 169.38 mW; flat B0 hold +3.9 ps
==========  ===========  ==========  =========  ========  =======  ========  =====  =========  =========================
