==============================================
Full run: make signoff of A0 and B0, one clone
==============================================

The "full run" is one ``make signoff`` of A0 and B0 in a fresh clone of
fbd8e7c, with the design documents beside it and an empty build folder
(``SIGNOFF_RECORD=1 make signoff THREADS=4 SIGNOFF_CORES=5
SIGNOFF_TOP_CORES=12``), started at 07:38. Two things were done to it by
hand while it ran:

- At 10:19, during the top's A0 flow, the clone was brought forward to
  8983112 (a fast-forward, with no local change). Between the two commits
  only the B0 scripts, the pending list and the records changed; no A0
  stage script, make file outside flow/b0.mk, or scripts/signoff_all.sh.
  The B0 stage, which make started later, ran the B0 scripts of 8983112
  (the routed rounds of 656b73f).
- At 10:20 the partitions' B0 was started in the same clone with the
  targets that ``make b0`` runs first (``make -j2 b0-views-vd_lane
  b0-views-vd_staging THREADS=4``), beside the top's A0 flow, to save
  their 90 minutes; when scripts/signoff_all.sh reached ``make b0`` it
  found them up to date and went on to the top.

Stage times
===========

=============  ========  ==========  ========
Stage          vd_lane   vd_staging  naos_vd
=============  ========  ==========  ========
floorplan      32 s      32 s        74 s
placement      123 s     119 s       180 s
clock tree     157 s     135 s       71 s
global route   462 s     590 s       403 s
detail route   2,388 s   2,624 s     3,128 s
Vt ECO         82 s      113 s       41 s
post-route     71 s      1,824 s     1,939 s
ECO
finish         40 s      46 s        48 s
B0 ECO         4,802 s   5,264 s     2,929 s
B0 rounds 2,   90 s      80 s        1,251 s
3
B0 finish      21 s      21 s        35 s
=============  ========  ==========  ========

A0
==

Every A0 sign-off figure equals the clean run's (runs/clean_run.rst):

==========  ============  ==========  ==========  ==========
Level       Verdict       Setup SS    Hold FF     Power TT
==========  ============  ==========  ==========  ==========
vd_lane     SIGNOFF PASS  +12.3 ps    +6.9 ps     31.6 mW
vd_staging  SIGNOFF PASS  +4.5 ps     +0.9 ps     71.3 mW
naos_vd     SIGNOFF PASS  +16.8 ps    +6.7 ps     203.5 mW
==========  ============  ==========  ==========  ==========

The A0 levels ran in the same order as in the clean run: the partitions
side by side, their sign-off runs beside the top's flow, then the top's
run and ``make -k own-checks``, which passed at every level with the
clean run's figures (scan shift through every chain, four-state reset,
SLVT 15.0%, 7.8% and 9.2% of cells, hold buffers 2.19%, 0.83% and 2.40% of
cell area, clock slew at most 69.3, 70.9 and 74.4 ps at SS, flat timing
func +16.8 ps setup at SS and +4.5 ps hold at FF).

B0
==

Every B0 step of every level read the B0 run's figures (runs/b0_run.rst):
the partitions' b0/eco_steps.rpt and b0/eco_changes.rpt equal that run's
line for line, and the top's equal its second run's. The partitions'
further rounds found no pin over 100 ps and ended at once; the top's
second round sized net8670's driver, put a repeater at the foot of its
crossing and routed 12 nets again, and its third ended at once.

==============  ============  ==========  ==========  ==========  ==================
Level           Verdict       Setup SS    Hold FF     Power TT    Added or resized,
                                                                  moved
==============  ============  ==========  ==========  ==========  ==================
vd_lane_b0      SIGNOFF PASS  +14.7 ps    +1.9 ps     31.8 mW     2.09%, 0.09%
vd_staging_b0   SIGNOFF PASS  +4.1 ps     +1.1 ps     71.5 mW     2.49%, 0.20%
naos_vd_b0      SIGNOFF PASS  +11.2 ps    +1.7 ps     204.3 mW    3.56%, 0.34%
==============  ============  ==========  ==========  ==========  ==================

29, 29 and 30 checks passed; DRC and router markers 0 at every level; IR
0.96%, 1.32% and 0.86%; the top's equivalence to the frozen RTL and its
frozen A0 items pass. ``make -k own-checks-b0`` then ran on the B0
databases: scan shift passes at every level; SLVT 15.0%, 7.8%
and 9.3% of cells, hold buffers 2.16%, 0.89% and 2.35% of cell area; clock
slew at most 69.5, 72.5 and 69.5 ps at SS; flat timing func +11.2 ps setup
at SS and +0.0 ps hold at FF, shift +3391.7 and +0.0 ps, every loaded
driver annotated. The make run ended at 14:45 with no error, 7 hours
after it started.

Tool lines (the run's log, build/b0.log and the release logs):

::

  naos_vd b0 eco: 2929 s
  naos_vd b0 eco_round_2: 1227 s
  naos_vd b0 eco_round_3: 24 s
  naos_vd: SIGNOFF PASS naos_vd: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
  naos_vd_b0: SIGNOFF PASS naos_vd_b0: 30 passed; not applicable: antenna, rebuilt, faults, record
  own-checks-b0: PASS
  SIGNOFF PASS vd_staging_b0: 30 passed; not applicable: antenna, rebuilt, levels, faults
  SIGNOFF PASS naos_vd_b0: 31 passed; not applicable: antenna, rebuilt, faults

Release runs
============

``signoff run signoff/LEVEL.toml --release`` on the full run's build, each
with its own folder under build/release (3 cores for a partition, 6 for
the top), beside the run's later stages, except the top's B0 run below:

==============  =============================================================
Level           Verdict
==============  =============================================================
vd_lane         SIGNOFF PASS, 29 passed (record 16 of 16)
vd_staging      SIGNOFF PASS, 29 passed (record 16 of 16)
naos_vd         SIGNOFF PASS, 30 passed (record 16 of 16)
vd_lane_b0      SIGNOFF PASS, 30 passed (record 20 of 20)
vd_staging_b0   SIGNOFF PASS, 30 passed (record 20 of 20)
naos_vd_b0      SIGNOFF PASS, 31 passed (record 20 of 20). The first try,
                started at 13:50 on 4 cores, ended with the working session
                and gave no verdict; it ran again in the same clone and
                build at 15:35 on 12 cores (``signoff run
                signoff/naos_vd_b0.toml --release -j 12 --out
                build/release/naos_vd_b0``) and ended at 16:13
==============  =============================================================

The A0 release runs started once the A0 stage and its own scripts had
ended, while B0 was still running; they read only the A0 databases, which
B0 does not change. Each compared its figures with runs/signoff.csv
(record) and found nothing open. The hand-off views of every level, A0 and
B0, were then built by ``make handoff`` in the same clone.

Pictures
========

flow/image.tcl drew the full run's final databases again after the release
runs (vd_lane and vd_staging 600 pixels wide, naos_vd A0 and B0 1,200 with
nets, 8 colours, as make draws them). ImageMagick's ``compare -metric AE``
counted 0 differing pixels against each committed picture
(runs/vd_lane_route.png, vd_staging_route.png, naos_vd_route.png and
naos_vd_b0_route.png), so the committed pictures stand for release 1.0.
