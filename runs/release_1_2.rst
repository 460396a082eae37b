=============================
Release 1.2: the release run
=============================

Release 1.2 carries three changes on release 1.1: the SRAM clock gates of
power_1_2.rst, the lane's release of a block whose region a new window
needs, and the 5:1 strip. They were laid out together in one clone, so that
the slice went through layout once. This record gives the RTL fault, the
strip, and the run with what stopped it and how each stop was mended.

The one-symbol window
=====================

A window opened by the last symbol before a close (the window of block 1
at symbol 80, with data stopping in the cycle after beat 26) holds one
symbol. Staging issues a window's step 0 only when its second symbol is
written or the window is done, so that record left at the close, up to 37
cycles after the opening. The lane counts a block's grid cycle from its
first record, so that block's release came up to 37 cycles late. When a
full-rate stream followed at once, its sixteenth opening (block 17) reached
the same lane region six cycles before block 1 was released and overwrote
its state, and the merge then waited for block 1 until block 17's grid
cycle. The second stream came out about 975 cycles late, out of order, and
384 of its 1000 beats never came out. Releases 1.0 and 1.1 have the same
traceback and stage reader.

We mended the lane (802dcd3). A block with no decision is released as soon
as it is done and at the head, and the head block is released in the cycle
in which a first record takes its region, ahead of its grid. The lane bench
now checks on every cycle that a region is taken only from a released
block, that decision words land only in fetched reorder regions, and that no
survivor half is written under a running or waiting traceback; each check
was seen failing (the old RTL, and a mutant that keeps the half).

==========================  ==============================  =================
Run (locked top bench)      RTL of 1.1 and of 2005576       RTL of 802dcd3
==========================  ==============================  =================
emptytimeout                no output beat for the data     pass, latency 495
                            beat of cycle 339 within 520
                            cycles
emptycredit                 the same, cycle 472             pass, latency 495
the twelve locked runs      pass                            pass
==========================  ==============================  =================

Sign-off's bench allows twelve runs, and its first run with the two new
cases in design.json failed its design check ("bench/runs: 14 runs (at most
12)"). The twelve locked cases fill the twelve runs, so the two new cases
run the same locked bench from tests/closes/run.sh, a step of ``make ci``.

The strip
=========

The requirement is a 5:1 strip at the neighbours' height, 561.6 by
112.32 um. The partitions take 541.8 um of it at their required
utilizations, which leaves 19.8 um for both end columns, both channels and
both gaps (50 um before). The end columns now carry no rows, the port
registers stand in the corridors' rows at the ends with their pins at
corridor heights, and the channels are 6.4 um. Attempts were judged at the
top's global route against the partitions' post-tree views:

====================================  ========  ======  ================
Strip                                 Overflow  Setup   Hold
====================================  ========  ======  ================
591.84 um (release 1.1), reference    0         +14.2   +11.2
561.6 um, both gaps 1 um              112       n/a     n/a
561.6 um, gap west of staging 2 um    0         +6.7    +12.7
====================================  ========  ======  ================

Setup at SS and hold at FF in ps after the stage's repair (the first
attempt stopped on its overflow). All 112
overflows of the first attempt sat in the channel west of lane 1 at the
corridors' edges: besides lane 0's records it carried about 25
configuration nets that cross between the corridors, which had detoured
115 um from the full gap west of staging. The global router finds no track
over a partition, M7 included, so every crossing between the corridors
takes a column, channel or gap. With that gap at 2 um and the merge column
at 1.9 um there was no overflow. The floorplan check now tests the outline
against 5:1 and fails on the 591.84 um strip (5.27:1).

The run
=======

One clone of main in /var/cache/naos-vd/rel7 at THREADS=4, started at
802dcd3 with ``make -j2 final-vd_lane final-vd_staging`` and brought
forward by ``git pull`` at each mend below; the rest of ``make signoff``
ran as scripts/signoff_all.sh from that clone.

=====================  ==========  ======  ======  ========  ==========
Stage                  Level       Setup   Hold    Overflow  Markers
=====================  ==========  ======  ======  ========  ==========
global route           vd_lane     -2.4    +7.2    0
global route           vd_staging  -31.9   +3.7    0
global route           naos_vd     +26.8   +11.4   0
detailed route         vd_lane                               2
detailed route         vd_staging                            0
detailed route         naos_vd                               0
post-route Vt swaps    vd_lane     +5.2
post-route Vt swaps    vd_staging  -13.7
post-route Vt swaps    naos_vd     +9.5    +11.9
final                  vd_lane     +8.4    +6.4
final                  vd_staging  +5.2    +6.9
final                  naos_vd     +23.8   +12.6
=====================  ==========  ======  ======  ========  ==========

Flow timing in ps, setup at SS and hold at FF. Synthesis gave 20,019 cells
in the lane (19,781 before the release mend), 20,281 in staging and 1,886
at the top. At staging's global route the last reroute took 18 drivers'
loads over 120 ps, and each got a buffer (mend_reroute).

What stopped the run, in order:

* Staging's post-route Vt swaps stopped on a size change: the resizer,
  held to the cell footprint, took input7115 from BUFx2 R to BUFx3 SL,
  whose outline differs. Such a change is now taken back and counted
  (e76779b).
* Staging then read -13.7 ps on smp_data[52] to u_write.beat_data[52],
  behind that BUFx2 and an HB4xp67 R of 111 ps with 40.1 ps of hold at FF.
  The swaps leave hold cells alone, since their session sees no FF
  timing. The repair stage, which loads both corners, now gives such a
  hold cell a faster Vt in place while the endpoint keeps 10 ps of hold
  (41fa3af): HB4xp67 L, and the stage read +5.0 ps setup and +6.9 ps
  hold.
* Pulling that commit brought the strip's move out of the shared settings
  file, which made every partition stage stale by date though none of its
  settings changed. make started the floorplans again and was stopped by
  its id after rewriting the floorplan and grid databases from the same
  inputs. The later databases were kept: every file of the partitions'
  build folders got one time stamp, and the repair stage was made to run
  again by its changed script.
* The lane's first sign-off failed its routing check on two M4 end-of-line
  keep-outs (Lef58EolKeepOut) between u_reorder.read_data[21] and [23] and
  between [39] and [41], at the reorder register file's pins. The router
  had ended detailed routing with those two markers, and the flow went on.
  That sign-off run was stopped by its id, before the lane's B0. The repair
  stage now routes the nets of the routing stage's markers again and
  checks them as the B0 ECO does (2ef086b, 17417f2, 45a33e1). Its first
  try stopped on DRT-1231 at u_subset_table.g_entry[0].data_q[15]/SE, a
  pin far from those nets; a lost pin's net is now routed again and the
  router started again, up to three times (2749b0b). In the run that
  followed, the router's first pass left both markers and its checker
  found them on the written database. The second pass, over 63 nets with
  8 guides widened, ended with the router still reporting two markers and
  its checker finding none within 0.5 um of them. The stage took 4,454 s.
* Staging's first sign-off failed only on its four pending rows from the
  second 1.2 run, under which nothing failed any more. The rows were
  removed (31ed661), and staging's sign-off ran again.

The top's A0 flow ran from the lane's views of before the repair routing.
Written again from the repaired lane, the LEF is identical, the insertion
delays are 0.2 ps shorter and the Liberty arcs differ by at most 0.15 ps,
and the top's sign-off reads the new views. To keep the top's sign-off
from reading the lane while it was being repaired, scripts/signoff_all.sh
was stopped by its id after the top's flow and the rest was run by hand
with the same commands.

The top's first sign-off then failed its LVS on the lane cell ("vd_lane is
not drawn as in its library"): its GDS had been streamed with the lane's
GDS from before the repair routing. That run was stopped by its id, the
top's finish stage ran again by hand (its final database came out byte for
byte the same, and its GDS now holds the repaired lane), and the top's
sign-off ran again.

The A0 sign-off
===============

``signoff run signoff/LEVEL.toml --record``, each with its own --out, in
the same clone (lane and staging at -j 5, the top at -j 11):

==========  ============  ==========  ========  ========  ==========  ======  ================
Level       Verdict       Checks      Setup SS  Hold FF   Power TT    IR      Mutants (all,
                                                                              control)
==========  ============  ==========  ========  ========  ==========  ======  ================
vd_lane     SIGNOFF PASS  28 passed   +8.4      +6.4      28.52 mW    0.31%   90%, 95%
vd_staging  SIGNOFF PASS  28 passed   +5.2      +6.9      48.64 mW    0.98%   93.3%, 100%
naos_vd     SIGNOFF PASS  29 passed   +23.8     +12.6     168.54 mW   0.59%   93.3%, 90%
==========  ============  ==========  ========  ========  ==========  ======  ================

Slack in ps. Power is over the workload run's full-rate window (856.026 to
4855.63 ns); the top's figure counts each partition with its own run's,
and its goal is 177.04 mW (1.1: 213.04). The top's outline is 561.6 by
112.32 um, 63,078.9 um2 (die_area_um2 63,079, at most 63,079). Its DRC
deck ran on 137 of the die's 684 windows. The top's mutant survivors are
1.1's four: 5 and 18 (caught by the lane bench, not by the top's), 95, and
99.

The own scripts on the A0 databases (``make -k own-checks``, same clone)
all pass: scan shift through every chain of every level, reset from an
unknown start on the RTL and the netlists, SLVT 14.4% / 7.7% / 6.5% and
hold buffers 2.03% / 0.96% / 2.85% of cell area (lane, staging, top),
gated SRAM clock pins 3 and 16 behind their gates and the probe failing a
lane with a pin taken off, clock slew at worst 73.3 / 63.6 / 56.2 ps at SS
(limit 80), and flat timing of the hierarchy +23.8 ps setup at SS and
+7.4 ps hold at FF in mode func.

The B0 ECO
==========

Lane (``make b0-views-vd_lane`` in the same clone): the first session
took 7,288 s, most of it in routing, whose last pass ended with no
violation; rounds 2 and 3 found no pin over 97 ps.

==============  ========  =======  =========  ======
Step            Setup SS  Hold FF  Pins over  Cells
                                   97 ps
==============  ========  =======  =========  ======
A0              +5.2      +1.4     1,199      23,389
slew            -4.8      -0.8     0          23,765
setup           +11.3     -0.8     0          23,771
hold            +11.3     +3.3     0          23,774
routed          +10.0     +3.3     20         23,774
slew_routed     +3.4      +3.3     0          23,783
rerouted        +9.9      +3.5     0          23,783
==============  ========  =======  =========  ======

The ECO's own timing against the B0 limits (B0 setup uncertainty, slew at
most 100 ps). The swap steps after ``rerouted`` read -1,675.9 ps because
that extraction drops the router's patches (the B0 rounds save the routed
database before it); the B0 timing sessions read +9.9 ps setup at SS,
+3.5 ps hold at FF and no slew violation on the final database. 443 cells
were added or resized (2.03% of 21,779, limit 4%) and 16 moved (0.07%,
limit 1%).

Staging's B0 (last session's part of the run): +4.5 ps setup, +3.4 ps
hold, 2.16% added or resized, 0.17% moved.

The top's B0 ran as make's file targets (``make -o
build/vd_lane/b0/final.odb -o build/vd_staging/b0/final.odb
build/naos_vd/b0/final.gds`` and the eight timing reports), not as
``make b0-naos_vd``: that target first makes the A0 top through
``final-top``, which judged staging's repair stage stale by the date of
flow/eco_route.tcl (2749b0b changed only the lane's list of lost-access
pins and a retry on DRT-1231, which staging's repair log never shows), and
the partitions' B0 databases stale by the date of flow/eco_b0_procs.tcl
(whose changes below act only on partition instances, which the
partitions do not contain). The first session of each attempt came out
the same (identical step rows up to ``start_2``, eight threads):

==============  ========  =======  =========  ======
Step            Setup SS  Hold FF  Pins over  Cells
                                   97 ps
==============  ========  =======  =========  ======
A0              +23.8     +4.9     76         6,808
slew            +23.8     +4.9     14         6,883
routed          +57.1     +4.3     21         6,883
slew_routed     +57.1     +4.3     2          6,884
rerouted        +59.6     +4.4     3          6,884
==============  ========  =======  =========  ======

Three attempts at the top's later rounds:

* First (2749b0b): the slew repair kept its drivers by instance name, so
  of staging's outputs over 97 ps each round buffered one (rec_data[98] in
  round 2, rec_data[802] in round 3) and left rec_data[786] at 101.0 ps.
  231 cells added or resized (3.95%), 14 moved (0.24%). A sign-off run of
  its checks up to electrical (``--only``, own --out) failed on that pin
  alone: place6786/A at 0.101 ns at SS, limit 0.1. Mended in 2ad701d.
* Second (2ad701d): round 2 buffered four staging outputs (rec_data[753],
  [786], [802] and [98], 97.8 to 100.9 ps) and routed 75 nets again; that
  took rec_data[783] to 103.4 ps, which round 3 buffered. After round 3's
  routing, merge_beats[9]/QN and merge_data[6]/QN read 110.7 and 105.0 ps
  (both attempts read these two figures at round 3; the net _0311_ carries
  5.3 fF of wire between pins 5 um apart), and their two Vt swaps made 234
  cells, 4.0007% of 5,849, so the round stopped on the 4% budget. Ended
  there; the database that a hand-run finish made without those two swaps
  kept both pins over 100 ps in the B0 timing session.
* Third (94a64de): a partition output takes its buffer only over the B0
  limit of 100 ps, since on routed wires the ECO reads it as sign-off does
  (101.0 against 101.02 ps). The first session's rows came out the same
  again. Round 2 buffered rec_data[786] alone (rec_data[753], [802] and
  [98] at 97.8 to 99.0 ps were left) and sized net6720's driver; round 3
  found no pin over 100 ps and ended at once. 228 cells added or resized
  (3.90% of 5,849, limit 4%), 14 moved (0.24%). The B0 timing sessions
  read +59.6 ps setup at SS, +8.8 ps hold at FF and no slew violation
  (worst 99.0 ps at SS). Its sign-off is below.

The B0 sign-off
===============

==============  ============  ==========  ========  ========  ==========  ======  =========
Level           Verdict       Checks      Setup SS  Hold FF   Power TT    IR      Goal
==============  ============  ==========  ========  ========  ==========  ======  =========
vd_lane_b0      SIGNOFF PASS  29 passed   +9.9      +3.5      28.69 mW    0.31%   29.66 mW
vd_staging_b0   SIGNOFF PASS  29 passed   +4.5      +3.4      48.80 mW    0.97%   53.03 mW
naos_vd_b0      SIGNOFF PASS  30 passed   +59.6     +8.8      169.41 mW   0.59%   178.07 mW
==============  ============  ==========  ========  ========  ==========  ======  =========

The own scripts on the partitions' B0 databases pass: scan shift, SLVT
14.2% and 7.7%, hold buffers 2.01% and 0.95% of cell area, gated pins 3
and 16, clock slew at worst 72.7 and 64.4 ps at SS. On the top's B0
database (``make -k scan-shift-b0-naos_vd cell-shares-b0-naos_vd
clock-slew-b0-naos_vd`` and ``make -k flat-timing-b0`` after its
sign-off) they pass too: scan shift through all 22 chains, SLVT 6.9%, hold
buffers 2.80% of cell area, clock slew at worst 58.1 ps at SS, and flat
timing of the B0 hierarchy +14.7 ps setup at SS and +3.9 ps hold at FF in
mode func (shift: +3,401.2 ps and +3.9 ps).

The top's B0 sign-off (``signoff run signoff/naos_vd_b0.toml -j 12
--record``) read 3.90% of cells added or resized and 0.24% moved, IR
0.59%, mutants 28 of 30 and 18 of 20 (1.1's four survivors), DRC on 137
of 684 windows.
