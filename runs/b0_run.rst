=========================================
B0 run: every level on the clean run's A0
=========================================

The "B0 run" is the B0 ECO of every level in the clean run's clone
(runs/clean_run.rst), on the A0 databases that the clean run signed off,
followed by the B0 sign-off runs (``signoff run signoff/LEVEL_b0.toml
--record``).

- Partitions: ``make -j2 b0-views-vd_lane b0-views-vd_staging THREADS=4``
  at 61823e4, 4 threads each. The current script differs in the top's
  branches (the crossings and the edge guides below) and, for every level,
  in reading output ports' slew (6cade5a). On the partitions' B0
  databases the output ports read at most 47.9 ps (lane) and 79.3 ps
  (staging) at SS, far under the 97 ps at which the script acts, so the
  current commit should build the same partition databases; that was not
  run.
- Top, first run: flow/eco_b0.tcl of 7ef76d8 by make, at B0_TOP_THREADS
  (8), against the partitions' B0 views. Make was told (``-o``) to take
  the partitions' B0 databases and the top's A0 database as they stand,
  since the script's newer date would otherwise have remade the partitions
  for a change that does not reach them. It failed sign-off on slew.
- Top, second run: the first round by make at 25b0f24 in the same way,
  then the second and third rounds and the finish (flow/eco_b0_again.tcl
  and flow/eco_b0_finish.tcl of 656b73f) by the commands that make runs,
  on the first round's saved database. It ends SIGNOFF PASS. 25b0f24 did
  not yet write the two files that a further round reads (the A0 cells and
  the lifted crossings), so a one-off session wrote them from the A0
  database and from the routed database's M7 guides (68 crossings, of
  which the second round acted on one, net8670, lifted in the first).

Later commits to the script: 6cade5a reads output ports (above and
below), and 411c5c4 gathers the partitions' outlines in one procedure,
which on the clean run's A0 top finds the same 63 crossings and widens the
same 750 guides as 7ef76d8.

What changed against the clean run's B0 (runs/b0_clean_run.rst): the
routed database is saved before the Vt-swap round's extraction, and a
second session (flow/eco_b0_finish.tcl) applies the swaps, fills and writes
GDS; the top lifts its corridor crossings to M7 and widens guides at the
partitions' edges.

Partitions
==========

The ECO's steps and figures are those of runs/b0_clean_run.rst: the same
code up to the routed database, so the same changes and the same session
figures.

=====================  ==========================  ==========================
Figure                 Lane                        Staging
=====================  ==========================  ==========================
added, resized         377, 79 (2.09% of 21,804)   470, 114 (2.49% of 23,434)
moved                  19 (0.09%)                  48 (0.20%)
nets routed again      21,887, then 1,369          23,598, then 1,031
Vt swaps applied       7 (slew)                    35 (1 slew, 28 setup,
                                                   6 hold)
=====================  ==========================  ==========================

Sign-off (B0 limits: hold uncertainty 10 ps, data slew 100 ps):

=====================  ==========================  ==========================
Check                  Lane                        Staging
=====================  ==========================  ==========================
verdict                SIGNOFF PASS (29 passed)    SIGNOFF PASS (29 passed)
setup, SS              +14.7 ps                    +4.1 ps
hold, FF               +1.9 ps                     +1.1 ps
worst data slew, SS    97.8 ps (flow's timing)     96.7 ps (flow's timing)
router markers, DRC    0, 0                        0, 0
power at TT, IR        31.8 mW, 0.96%              71.5 mW, 1.32%
=====================  ==========================  ==========================

The lane's first B0 sign-off run failed only on the three checks that held
the clean run's pending rows (routing, drc, lvs): sign-off found nothing
under them and asked for their removal. They are removed.

Own scripts on the partitions' B0 databases (``make own-checks-b0``
targets, run by hand for the partitions): scan shift passes at both; SLVT
15.0% and 7.8% of cells, hold buffers 2.16% and 0.89% of cell area; clock
slew at most 69.5 ps (lane) and 72.5 ps (staging) at SS, every corner and
mode passing.

The top, first run
==================

The top's ECO (flow/eco_b0.tcl of 7ef76d8, 8 threads) took 59 minutes.
Against B0's limits the A0 top has 179 pins over 100 ps at SS, worst
149.3 ps. Most hang on its own buffers; 63 nets cross from one corridor to
the other on M5 in the openings beside the partitions, 94 um with no
routable row for a repeater, at up to 149.3 ps.

What the script does at the top, besides the partitions' steps:

- Crossings lifted to M7: the crossings' M5 guides become M7 guides (three
  gcells wider on each side, for the room between the M7 supply straps),
  with M5, M6 and the vias at each end in the corridors. They are kept
  from the first repair (don't touch) until they are routed. A trial on a
  copy of the A0 top routed the 63 crossings alone in 25 minutes, clean,
  and took their worst slew from 149.3 to 141.5 ps and those over 100 ps
  from 25 to 9: on M7 they bundle again (about 23 fF of coupling), and
  BUFx3 drivers now limit several. A second trial with four times M7's
  spacing as a rule on those nets left 10,513 router markers after the
  first pass (2,818 without) and was dropped.
- Guides widened at the partitions' edges: in the first run of the
  script (ae27309) the router's reports from the 10th to the 50th pass
  held the same six shorts between lane 0's M6 supply straps at its edge
  and three rec_data nets that the repair had split, whose guides stacked
  to M7 in the gcell that straddles the edge; it read two markers at its
  last passes, when it was stopped by its id.
  Guides on M4 to M7 that straddle a partition's edge now reach two gcells
  into the opening (754 at the first routing, 744 at the second), and nets
  that the router leaves markers on are routed once more (not needed in
  this run: both routings ended clean).

=============  ============  ============  ============  ========
Step           Setup SS      Hold FF       Pins over     Cells
               (ps)          (ps)          100 ps
=============  ============  ============  ============  ========
A0, sized in   +16.8         +4.2          104           7,381
place
repair         +16.8         +4.2          34            7,455
routed         +10.4         +2.5          36            7,455
routed sizing  +10.4         +2.5          12            7,456
rerouted       +10.0         +2.8          12            7,456
Vt swaps       +10.0         +2.8          11            7,456
=============  ============  ============  ============  ========

(The session's figures, both corners loaded; "pins over 100 ps" counts
the B0 SDC's limit, with the A0 extraction for nets not yet routed.) 92
drivers were sized in place before the repair, the repair added 74
buffers, the routed round sized 43 drivers and buffered one, and 7 Vt
swaps followed. Changes: 75 added and 139 resized (3.35% of 6,385), 20
moved (0.31%), within the 4% and 1% budgets.

One corner a session (flow/eco_b0_timing.tcl, func): setup +10.0 ps at SS,
hold +1.7 ps at FF, 11 pins over 100 ps at SS (worst 114.4 ps) and one at
FF (108.9 ps); the A0 layout read 179 and 17.

Sign-off (naos_vd_b0, ``--record``): SIGNOFF FAIL, 29 checks passed, and
electrical failed on slew alone (six items, below). Setup +10.0 ps at SS,
hold +1.7 ps at FF, the same as the session's; equivalence to the frozen
RTL, the frozen A0 items (ports, logic, clock tree, pins, pin order,
outline) and the budget goals pass; router markers and DRC 0; power
204.3 mW at TT, IR 0.86%; mutants 100% (control 95%).

Own scripts on the B0 top (``make scan-shift-b0-naos_vd
cell-shares-b0-naos_vd clock-slew-b0-naos_vd flat-timing-b0``): scan shift
passes through the 22 chains; SLVT 9.3% of cells, hold buffers 2.36% of
cell area; clock slew at most 69.5 ps at SS; flat timing of the B0
hierarchy on the three B0 sign-off runs: func setup +10.0 ps at SS and hold
+1.3 ps at FF, shift +3391.9 and +1.3 ps,
every loaded driver annotated.

Tool lines (the top's ECO log and its sign-off log):

::

  B0 crossings on M5 between the corridors: 63
  B0 added or resized     167   2.62% of 6385 A0 cells, limit 4.00%: within
  B0 crossings lifted to M7: 64
  B0 guides widened off the partitions' edges: 754
  B0 routed               10.4        2.5         36     7455
  B0 slew swaps: net7492 115.2 ps -> 113.3 ps, BUFx24_ASAP7_75t_SL
  B0 added or resized     214   3.35% of 6385 A0 cells, limit 4.00%: within
  B0 moved                 20   0.31% of 6385 A0 cells, limit 1.00%: within
  fail slew/func/SS: 11 pins over; worst out_data[19] 0.1144 ns (at most 0.1), out_data[4] 0.1142 ns (at most 0.1)
  fail slew/func/TT: 1 pins over; worst wire9637/A 0.1103 ns (at most 0.1)
  SIGNOFF FAIL naos_vd_b0 (not signed off): 29 passed; failed: electrical; not applicable: antenna, rebuilt, faults, record

The pins left over 100 ps:

- Five output ports, out_data[4], [6], [19], [20] and out_valid, 111.4 to
  114.4 ps behind BUFx3 output buffers, and the output pins of those five
  buffers (101.0 to 104.2 ps). No step looked at them: the slew sizing
  read input pins only, and the resizer's repair left them. The script now
  reads output ports as loads too (load_slew, after this run); a probe on
  this run's B0 database sized the five buffers to BUFx4 and read 94.7 to
  97.0 ps at the ports on the same extraction. The second run does so.
- wire9637/A, the load of crossing net7492 (113.3 ps at SS, 110.3 ps at
  TT, 108.9 ps at FF): its driver, now BUFx24 SL, stands 30 um along the
  corridor from the foot of its crossing, and 36 um of M4 plus 94 um of M7
  is more than any driver takes to 100 ps. It needs a repeater at the foot
  of the crossing, which this run's script did not place (the second run's
  does).

The top, second run
===================

Two changes to flow/eco_b0.tcl went into this run. The slew sizing reads
output ports as loads (6cade5a), which the first run did not. A lifted
crossing that sizing leaves over 97 ps, and whose driver stands more than
5 um along the corridor from the foot of its column, gets a BUFx16f at
that foot which takes the loads beyond the band (25b0f24). The first
round, by make at 25b0f24, took 43 minutes at 8 threads. The in-place
sizing before the repair took out_data[4], [20], [19] and out_valid to
BUFx4 (95.3 to 97.0 ps), and the routed round put repeaters at the foot
of four crossings:

::

  Foot: net7492 at 119.9 ps, driver wire7495 32.5 um from the foot, foot_b0_0 takes 1 loads
  Foot: net8695 at 101.1 ps, driver wire8698 15.6 um from the foot, foot_b0_1 takes 1 loads
  Foot: net8701 at 104.2 ps, driver wire8704 19.2 um from the foot, foot_b0_2 takes 1 loads
  Foot: net8703 at 99.7 ps, driver wire8706 16.1 um from the foot, foot_b0_3 takes 1 loads

The second routing (1,301 nets beside the changed cells) then moved wires
in the bundle of crossings at x = 577 um, whose drivers stand together in
the bottom corridor near x = 561 um. At the same lengths, net8668's wire
capacitance went from 16.5 to 28.3 fF and net8670's from 19.0 to 27.3 fF,
with both neighbours now at minimum spacing on M7. The Vt swaps took four
of five pins back under 100 ps, and net8670 ended at 101.6 ps behind
BUFx16f SL, the strongest buffer that fits where it stands. Across the 68
crossings, the slew of the nets routed again changed by factors of 0.44
to 2.01 against the first run, and the rest were unchanged.

Since the first round's extraction drops the router's patches, only a
new session on its saved database can route again. The script was split
for that (656b73f): flow/eco_b0_again.tcl reads the routed database,
applies the round's swaps and, if any pin is still over 100 ps, runs the
same routed round again (flow/eco_b0_round.tcl). make runs two such
sessions, each ending at once when no pin is over. The second round here
sized net8670's driver to BUFx24 SL, put a repeater at its foot
(``Foot: net8670 at 99.5 ps, driver wire8673 18.4 um from the foot,
foot_b0_2_0 takes 1 loads``), routed 12 nets again in 20 minutes and
swapped one cell to L for a pin at 97.2 ps. The third session found no
pin over and ended after 24 s.

================  ============  ============  ============  ========
Step              Setup SS      Hold FF       Pins over     Cells
                  (ps)          (ps)          100 ps
================  ============  ============  ============  ========
A0, sized in      +16.8         +4.2          100           7,381
place
repair            +16.8         +4.2          30            7,455
routed            +10.7         +2.6          32            7,455
routed sizing     +10.7         +2.6          1             7,460
rerouted          +11.7         +3.0          5             7,460
Vt swaps          +11.7         +3.0          1             7,460
round 2, sizing   +11.7         +3.0          0             7,461
round 2,          +11.2         +3.1          0             7,461
rerouted
round 2, swaps    +11.2         +3.1          0             7,461
================  ============  ============  ============  ========

(b0/eco_steps.rpt: the session's figures, both corners loaded.) Changes:
80 added and 147 resized (3.56% of 6,385), 22 moved (0.34%), within the 4%
and 1% budgets.

One corner a session (flow/eco_b0_timing.tcl): func setup +11.2 ps at SS
and hold +1.7 ps at FF, no pin over 100 ps, worst data slew 97.0 ps at SS
and 90.6 ps at FF; shift +3462.8 and +1.7 ps.

Sign-off (naos_vd_b0, ``--record``, 10 cores, 43 minutes): SIGNOFF PASS,
30 checks passed, none failed; not applicable: antenna, rebuilt, faults
and record. Setup +11.2 ps at SS and hold +1.7 ps at FF (func), the same
as the sessions'; electrical (slew, capacitance, fanout) passes at every
corner and mode; equivalence to the frozen RTL, the frozen A0 items
(ports, logic, clock tree, pins, pin order, outline) and the budget goals
pass (80 added, 147 resized, 22 moved); router markers and DRC 0; power
204.3 mW at TT, IR 0.86%; mutants 100% (control 95%).

::

  PASS  electrical   13 of 13 items passed, 67 s
  PASS  frozen       6 of 6 items passed, 97 s
  PASS  drc          3 of 3 items passed, 2250 s
  SIGNOFF PASS naos_vd_b0: 30 passed; not applicable: antenna, rebuilt, faults, record

Own scripts on the B0 top (``make scan-shift-b0-naos_vd
cell-shares-b0-naos_vd clock-slew-b0-naos_vd``, then ``make
flat-timing-b0`` after the sign-off run): scan shift passes through the 22
chains; SLVT 9.3% of cells (603), hold buffers 2.35% of cell area; clock
slew at most 69.5 ps at SS, every corner and mode passing. Flat timing of
the B0 hierarchy (``make flat-timing-b0`` on the three B0
sign-off runs): func setup +11.2 ps at SS and hold +0.0 ps at FF, shift
+3391.7 and +0.0 ps, every loaded driver annotated. The flat hold path is
the top's cfg_data[56] from the in_data[56] port (+1.7 ps at sign-off):
with the lanes flattened in, the port budget's reference register is a
lane's u_subset_table register, clocked 66 ps before cfg_data[56] at FF.
The first run read +1.3 ps there; this run leaves no margin.

The top's B0 hand-off views were built from this database (``make
handoff-b0``: GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF and the SDC
of each mode, under build/handoff/B0/naos_vd). The layout picture
runs/naos_vd_b0_route.png is this run's (flow/image.tcl on
build/naos_vd/b0/final.odb, 1,200 pixels wide, 8 colours).

Worst endpoints
===============

At sign-off (func; sta.tsv of each B0 run, the top's from its second run):

==========  =========  ===============================================  ==========
Level       Check      Endpoint, from                                   Slack
==========  =========  ===============================================  ==========
vd_lane     setup SS   u_bm_acs.g_state[6].cost[37]/D, from             +14.7 ps
                       u_bm_acs.g_survivor[7].in_bank0
vd_lane     hold FF    u_reorder.u_ram/wdata_in[18], from reorder_data  +1.9 ps
                       [18]
vd_staging  setup SS   rec0_data[17], from rec0_data_reg[17]            +4.1 ps
vd_staging  hold FF    u_write.beat_alpha[7]/D, from cfg_alpha[7]       +1.1 ps
naos_vd     setup SS   cfg_clip[4]/D, from cfg_data[93]                 +11.2 ps
naos_vd     hold FF    cfg_data[56]/D, from the in_data[56] port        +1.7 ps
==========  =========  ===============================================  ==========

