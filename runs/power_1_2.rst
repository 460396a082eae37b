=========================================
Release 1.2: SRAM clock gating for power
=========================================

Release 1.2 is the block's first power recovery. Function, timing targets,
macros and outline stay as in release 1.1. The kit's SRAM views charge
1.345 pJ on each edge of each macro clock pin whatever the enables, so
every SRAM clock pin but the survivor memories' now sits behind a clock gate
on its port's enable (bab3e48), and the tree script keeps those pins behind
their gates (1cf4af9). The analysis is in doc/plan.rst, Power. This record
gives what was measured and run.

Release 1.1 in the full-rate window
===================================

The window runs from the first output beat to the last data beat of the
workload run. Both were read from the locked bench on the RTL with a probe
module around it (first data beat sampled at 306.081 ns, first output beat
at 856.026 ns, last data beat at 4855.626 ns, 3600 cycles of 1.111 ns). They
are fixed by the locked stimulus.

Release 1.1 was measured again in that window by ``signoff run --only power``
on its own A0 and B0 databases (the release clone's build of 3900c05, whose
build inputs equal ad62e16's), each run with its own ``--out``, with only
``from_ns`` and ``to_ns`` added to the configurations:

==============  ==========  ===========  ======  =====  ===========  ==========  =====  =======
Level           Whole run   Window       Macro   Comb.  Sequential   Clock       Leak.  Goal
==============  ==========  ===========  ======  =====  ===========  ==========  =====  =======
vd_lane         31.5        33.46        20.70   8.74   2.61         1.41        0.55   29.46
vd_lane_b0      31.7        33.66        20.70   8.96   2.59         1.41        0.55   29.66
vd_staging      71.3        72.86        59.85   7.25   3.87         1.89        1.06   52.86
vd_staging_b0   71.5        73.04        59.85   7.44   3.85         1.89        1.06   53.03
naos_vd (own)   5.7         6.33         0       3.86   0.76         1.72        0.02
naos_vd_b0      5.5         6.39         0       3.91   0.76         1.72        0.02
naos_vd         203.0       213.04                                                      177.04
naos_vd_b0      203.8       214.07                                                      178.07
==============  ==========  ===========  ======  =====  ===========  ==========  =====  =======

Figures in mW at TT. The top's ``--only power`` run counted only its own
cells and noted that the partitions' power is "only what Liberty and
power.macro_mw state": a partition run made with ``--only`` is not one that
the top takes its partitions' figures from. The top's window totals are so
the sums of its own figure, staging's and four lanes' (6.33 + 72.86 + 4 x
33.46 = 213.04, and 6.39 + 73.04 + 4 x 33.66 = 214.07 in B0), the sum that
a full sign-off of the top makes. The goal column is the ``power_mw`` goal
of each configuration: the window figure less 4.0 mW (lane), 20.0 mW
(staging) or 36.0 mW (top).

The window reads higher than the whole run at every level, because the
full-rate part is the busiest, and the idle cycles at the end are left out.
In the window each 1.1 macro clock pin reads 2.43 mW of internal power (a
register file 4.85 mW with its two pins), 0.13 mW of leakage a macro and
under 0.02 mW of switching.

Port duties
===========

Measured on the RTL over the window, with a probe module that counts the
cycles in which each port's enable is high and the rising edges at each
macro clock pin (the two counts agree at every gated pin on the 1.2 RTL):

==========================================  =========  =====================
Port                                        Duty       Edges in 3600 cycles
==========================================  =========  =====================
staging sample buffer write (8 macros)      25%        896 to 908
staging sample buffer read (8 macros)       50%        1800
lane reorder buffer write                   9.4%       337 or 338
lane reorder buffer read                    9.4%       336 to 342
lane subset table                           75%        2696 or 2704
lane survivor memories (not gated)          93%        3600 (free clock)
==========================================  =========  =====================

RTL and synthesis
=================

bab3e48 adds vd_clock_gate instances in vd_sample_buffer (16), vd_reorder
(2) and vd_subset_table (1). The slice's 12 bench runs pass on it.
``make synth`` on bab3e48:

==========  ===========  ===========  ==================================
Level       Release 1.1  Release 1.2  Change
==========  ===========  ===========  ==================================
vd_lane     19,945       19,781       clock gates 19 to 22; ABC maps
                                      the rest differently
vd_staging  20,356       20,281       clock gates 18 to 34
naos_vd     1,886        1,886        netlist identical
==========  ===========  ===========  ==================================

Clock tree
==========

The tree stage of 1cf4af9 (build of main, 4 threads). The gated pins'
taps moved up the tree, as designed. The last tap pass (arrival of each
macro pin before the registers' mean at SS, goal 40 ps):

===========  ============================  ==============================
Level        Release 1.1                   Release 1.2
===========  ============================  ==============================
vd_lane      41.4 to 47.4 ps (mean 289.4)  31.2 to 51.3 ps (mean 283.1)
vd_staging   27.5 to 45.2 ps (mean 222.8)  20.8 to 56.8 ps (mean 255.3)
===========  ============================  ==============================

Staging's arrivals spread wider: a tap ahead of a gate must come from a net
about 60 ps higher in the tree, where there are fewer nets and they lie
further from the macros, and the pass weighs 1 ps of arrival error against
each micron of distance. Two macros (``g_ram[2]``, ``g_ram[5]``) are clocked
21 to 23 ps before the registers' mean instead of 40, which takes hold
margin from their inputs; hold repair at the tree added 293 cells in
staging, against 232 in 1.1. The tree stage's timing (flow constraints,
placement parasitics):

===========  ===============  ==============  ==============  ==============
Level        1.1 setup WNS    1.2 setup WNS   1.1 hold cells  1.2 hold cells
===========  ===============  ==============  ==============  ==============
vd_lane      -18.4 ps         -4.8 ps         442             470
vd_staging   -6.8 ps          -9.1 ps         232             293
===========  ===============  ==============  ==============  ==============

``scripts/gated_clocks.tcl`` after the tree::

  PASS gated_clocks: vd_staging 4_cts.odb, 16 gated and 0 free SRAM clock pins
  PASS gated_clocks: vd_lane 4_cts.odb, 3 gated and 2 free SRAM clock pins

and on the lane's tree with one pin moved onto its tap net (``make
gated-clocks-probe CHECK_STAGE=4_cts``). The target shows the check's
findings on the probed lane under "probe finds:", since they are the
expected result and no miss; the check's log
(build/vd_lane/logs/gated_clocks_probe.log) gives them as its FAIL lines.
From the lane's tree of a clean ``make signoff`` of 58bfe27::

  probe: u_reorder.u_ram/wclk moved onto sram_clock_tap_net_2, the gate's clock net
  probe finds: u_reorder.u_ram/wclk shares its buffer sram_clock_tap_2 with other loads
  probe finds: 2 gated SRAM clock pins, 3 expected
  probe finds: 3 free SRAM clock pins, 2 expected
  PASS gated-clocks-probe: the check fails the probed lane, as it must

First run: staging's output paths after global route
=====================================================

``make signoff`` in a fresh clone of 1cf4af9 (4 threads, started 20:47)
was stopped by its process group at 21:42, during detailed routing, once
staging's global-route stage read -137.4 ps (1.1: -19.8 ps)::

  Startpoint: rec0_data_reg[222] (rising edge-triggered flip-flop clocked by clk)
  Endpoint: rec0_data[222] (output port clocked by clk)
       2   19.36  309.58  208.42  476.66 ^ rec0_data_reg[222]/QN (SDFHx1_ASAP7_75t_R)
       1    1.81   79.29   91.04  567.71 v _29357_/Y (INVx1_ASAP7_75t_R)
                                  -137.39   slack (VIOLATED)

The flop, its inverter and its added buffer lie within 6 um of each other
near the north-west corner, but the net's guides ran from y = 81 um down to
58 um, over to x = 30 um on M6, up to the north edge and back: about 80 um.
The stage's setup repair had reached +15.1 ps. The detour came in the
incremental reroute after the hold cells, where nothing repairs setup. The
channel between the die's west edge and g_ram[0] had about 8% more guides
than in 1.1 (M2 to M5), among them the tap and gate nets of g_ram[0]'s two
gated pins and the long tree net (``delaynet_2_clk``) that their taps now
hang from.

Two changes (7e5f242), judged at the same stage:

=========================================================  ==============  ==========================
Stage run                                                  Staging WNS     Worst path
=========================================================  ==============  ==========================
1cf4af9 (gate 2 um and tap 4 um further out from the pin)  -137.4 ps       rec0_data_reg[222]/QN
gate and tap in one column with the pin's buffer           -95.0 ps        rec0_data_reg[219]/QN
and a buffer behind each slow driver after the reroute     -35.3 ps        rec0_data_reg[208]
=========================================================  ==============  ==========================

The second change (``mend_setup`` in flow/corners.tcl) takes, on each path
under 0 ps after the reroute, the driver whose loads read over 120 ps and
puts a BUFx4 beside it that takes its loads, in one more incremental round.
It works by database edits, like the hold cells' round, because the
resizer stopped with ``EST-0104 inconsistent parasitics state`` after the
incremental route, and again after a fresh global route in the same
session. Staging took two buffers (``rec0_data_reg[219]/QN`` at 291.5 ps on
a path at -95.0 ps, ``rec0_data_reg[208]/QN`` at 128.7 ps), the lane none.
The remaining -35.3 ps is of the kind that the post-route swaps close in
1.1 (staging's record registers on the output paths).

The top's B0 setup from 1.0 to 1.1
==================================

Release 1.0's top B0 read +11.2 ps of setup and release 1.1's +4.7 ps. The
two figures are on different paths: 1.0's worst was the clip-load decode
(``cfg_data[93]`` to ``cfg_clip[4]``), while ``merge_valid[0]`` to
``out_data_reg[20]``, 1.1's worst, had +63.6 ps in 1.0's B0. Its stages,
from read-only OpenSTA sessions on each database (each within 0.06 ps of
its sign-off's worst slack), in ps at SS:

==========================================  =======  =======  =======  =======
Stage                                       1.0 A0   1.0 B0   1.1 A0   1.1 B0
==========================================  =======  =======  =======  =======
launch clock at ``merge_valid[0]/CLK``      552.5    548.8    574.1    581.3
data path, CLK to D                         917.2    919.8    930.1    968.8
cells after the flop                        21       21       25       26
capture clock at ``out_data_reg[20]``       475.4    474.1    491.9    491.2
setup time (flop flavour)                   24.2 R   24.2 R   25.1 R   19.6 L
slack                                       +63.9    +63.6    +45.7    +4.7
==========================================  =======  =======  =======  =======

The path lost 17.9 ps in 1.1's A0. The lane's insertion delay grew from
214.1 to 220.6 ps, which raised the top's balancing goal, and the
south-corridor group that launches ``merge_valid[0]`` took a ninth delay
stage, so the launch arrives 25.3 ps later against 17.8 ps for the capture;
the rebuilt top's data path is also 10.3 ps longer (25 cells against 21).
It lost another 41.0 ps in the B0 ECO. The path's corridor crossing
(``net8934``, 93.8 um) was lifted to M7, between two other lifted
crossings, which gave it 22.7 fF of coupling and 105.5 ps of slew, so the
ECO sized its driver up to BUFx24 and added a foot repeater (about +35 ps
with its wire). The west-column crossing ``net8579`` was lifted onto the M7
track beside the top's clock leg, which slowed ``clock_south_trunk_1`` by
11.2 ps and the launch by 7.2 ps. Vt swaps on the path won back 13.7 ps.
The clock leg still meets its slew limit (64.7 ps at SS), but a lifted
crossing can land next to it, which the frozen check does not see.

Second run: the partitions to their final databases
===================================================

``make signoff`` in a fresh clone of 7e5f242 (4 threads, started 22:46).
The stage reports, flow constraints, setup at SS and hold at FF:

==========  ====================  =======================  ==========================
Level       Tree (4_cts)          Global route (5_1_grt)   After the swaps (5_3_eco)
==========  ====================  =======================  ==========================
vd_lane     -5.4 / +0.8 ps        -3.6 / -3.9 ps           +1.7 / -2.6 ps
vd_staging  -5.6 / +10.4 ps       -35.3 / +2.9 ps          +5.0 / +6.8 ps
==========  ====================  =======================  ==========================

Staging's record-register output paths closed with the post-route Vt
swaps as in 1.1 (-33.6 ps before them on the extracted routing, 1.1:
-28.2 ps), and its final database read +4.8 ps and +7.2 ps. The lane's
post-route ECO added two hold delay cells, and the router's pass over the
level then stopped::

  [ERROR DRT-1231] Pin u_reorder.q1_valid/SE does not have access point
  Error: eco_route.tcl, 192 DRT-1231

The pin lies 18 um from either new cell, as staging's
``u_write.alpha_now[22]/D`` did in 1.0. f828411 adds it to the pins whose
nets are routed again, and ``make signoff`` was started again in the same
clone after pulling f828411 (00:12), which ran the post-route ECO of both
partitions again and went on from there. This run is the build of record
for what follows. It is not the release run, which must be one ``make
signoff`` of one commit from an empty build folder.

Post-tree power
---------------

scripts/stage_power.sh on each partition's tree database of this run (TT,
full-rate window, placement estimates, this script's figures and not
sign-off's; they leave out the limits' fixed allowance per macro, 8.0 mW
in a lane and 20.0 mW in staging, which sign-off adds):

===========  ============  ============  =====================================
Level        1.1 (4_cts)   1.2 (4_cts)   Gated macro clock pins, toggles in
                                         3600 cycles (1.1: 7200 each)
===========  ============  ============  =====================================
vd_lane      25.30 mW      20.25 mW      reorder wclk 674, rclk 684; subset
                                         table 5392; survivors 7200
vd_staging   52.61 mW      28.36 mW      sample buffer wclk 1792 to 1816,
                                         rclk 3600
===========  ============  ============  =====================================

Each gated register file reads 0.46 mW of internal power in the lane (1.1:
4.85) and 1.82 mW in staging (1.1: 4.85), the subset table 1.83 mW (1.1:
2.43). The logic groups move by under 0.1 mW: sequential 2.63 and 3.87 mW,
combinational 8.51 and 7.00 mW, clock 1.44 and 1.90 mW (lane, staging;
1.1: 2.64 and 3.87, 8.54 and 7.02, 1.46 and 1.91). So the gates, their
buffers and the moved taps cost next to nothing, and the post-tree saving
is 5.05 mW a lane and 24.25 mW in staging, as the duties predicted (5.0
and 24.3).

Partition sign-off, A0
----------------------

``signoff run`` of each partition in that build (5 cores each, with
``--record``), against release 1.1's release runs and its window figures:

==============  ============  ==================  ============  ===========  ==========================
Level           Verdict       Setup SS (1.1)      Hold FF       Power TT     Power 1.1 in the window
                                                  (1.1)         (goal)
==============  ============  ==================  ============  ===========  ==========================
vd_lane         SIGNOFF PASS  +1.9 ps (+14.0)     +2.1 (+1.7)   28.45 mW     33.46 mW: 5.01 mW lower
                28 passed                                       (29.46)
vd_staging      SIGNOFF FAIL  +4.8 ps (+4.5)      +7.2 (+0.9)   48.64 mW     72.86 mW: 24.22 mW lower
                24 passed                                       (52.86)
==============  ============  ==================  ============  ===========  ==========================

The power groups, in mW, window figures (1.1 beside them):

==========  =============  =============  =============  ===========  ===========
Level       Macro          Combinational  Sequential     Clock        Leakage
==========  =============  =============  =============  ===========  ===========
vd_lane     15.71 (20.70)  8.75 (8.74)    2.60 (2.61)    1.39 (1.41)  0.55 (0.55)
vd_staging  35.64 (59.85)  7.27 (7.25)    3.86 (3.87)    1.86 (1.89)  1.06 (1.06)
==========  =============  =============  =============  ===========  ===========

The whole saving is in the macro group: 4.99 mW in the lane and 24.21 mW
in staging, as the post-tree script and the duties gave. The logic groups
and the clock tree are within 0.03 mW of 1.1.

Staging failed routing, LVS and parasitics on one open net, and
electrical on the slew of another::

  fail opens: 1 of 24053 signal nets open: _03431_ (u_write.alpha_now[22]/D on V1 at 25.893 42.507 um does not reach _32787_/Y)
  slew/func/SS: 16 pins over; worst _32234_/A 0.3377 ns (at most 0.16), _32408_/B 0.3377 ns (at most 0.16)

Its post-route ECO had added no cell, so the router did not run, but the
net of ``u_write.alpha_now[22]/D``, listed as a lost-access pin, had its
wires destroyed all the same. f3a29b1 takes the listed nets only when
cells went in. Run on this build's staging 5_3_eco database, the mended
stage leaves no signal net without wires (the run's left ``_03431_``).

The slew miss is the scan net from ``u_write.beat_data[19]/QN`` (an
SDFHx1) to a neighbour's SI and two gates, in the same north-west corner:
its four pins span about 5 by 16 um, but the global route gave it 140 um
of guides, and the routed net read 337.7 ps at SS (limit 160). The detour
came in the last incremental reroute again, on a net that meets setup, so
``mend_setup`` (which looked only at failing paths) left it. The round is
now ``mend_reroute``: every driver whose loads read over 120 ps after the
reroute gets the buffer, whatever its paths' slack; it covers the output
nets that ``mend_setup`` took too, since those read 129 and 292 ps. It has
been judged at staging's global route only: the stage of the current flow
read -31.9 ps setup and +3.7 ps hold (the second run's: -35.3 and +2.9) and
printed::

  Reroute: rec0_data_reg\[219\]/QN at 291.5 ps, a buffer takes its loads
  Reroute: rec0_data_reg\[208\]/QN at 128.7 ps, a buffer takes its loads
  Reroute: u_write.beat_data\[19\]/QN at 343.9 ps, a buffer takes its loads
  Nets mended with a buffer after the reroute: 18

so the scan net that failed sign-off is among the 18 drivers buffered
(the others read 121 to 193 ps). Every other check of
staging passed, its power among them, and signoff/pending lists the four
failed checks until a run shows them mended.

The lane's setup fell from +14.0 to +1.9 ps. Its worst path is now an
input port path, ``tbl_data[2]`` to ``u_subset_table.port_data[2]``,
which read +29.5 ps in 1.1 (flow timing of each final database at SS):
hold repair padded it with one HB4 (105.5 ps) where 1.1 had a BUFx4 and an
HB2 (86.5 ps), and its capture clock arrives 9.6 ps earlier (1325.1
against 1334.7 ps) in the rebuilt tree. 1.1's worst, ``dec_pull``, reads
+16.1 ps (1.1: +14.0 ps). Staging's hold rose from +0.9 to +7.2 ps.

Mutants: the lane 27 of 30 and 19 of 20 in control logic (survivors 3,
the queue entry gate's ``tail == 3'(entry)``, which the unit benches
catch as s13 in 1.1; 5 and 7, the survivor memory read register that SBY
proves (SR-8); control 90, ``u_traceback.park[1]``), staging 28 of 30 and
20 of 20 (survivors 10 and 13, SR-7). The top's mutant run in CI (7e5f242)
caught 28 of 30 and 18 of 20: survivors 5 (``data_q[29]`` of lane 0's
table queue stuck at 0, a stored table bit that nothing reads, as in 1.1),
18 (bit 1 of lane 3's reorder read data inverted in the register file
model, which the lane bench catches: the same inversion in its lane gives
194 errors, ``cycle 4257: beat 522 is 105228, expected 105328``), and
control 95 and 99 (99 as in 1.1). No survivor is in a new gate enable.

Gated clock slew
----------------

scripts/clock_slew.tcl (which now also prints the worst slew at the gates'
outputs and at the pins behind them) on the run's final partition
databases, every corner and mode, in a session each; every run passes:

==========  ======  ===============================  ================================  ==========================
Level       Corner  Gate outputs (worst)             Gated SRAM clock pins (worst)     Worst tree pin (limit 80)
==========  ======  ===============================  ================================  ==========================
vd_lane     SS      41.4 ps, u_reorder write gate    27.0 ps, u_reorder.u_ram/wclk     70.2 ps, clkbuf_0_clk/A
vd_lane     TT      27.4 ps                          19.4 ps                           54.4 ps
vd_lane     FF      20.4 ps                          15.5 ps                           52.2 ps
vd_staging  SS      43.9 ps, g_ram[6] write gate     29.7 ps, g_ram[6].u_ram/rclk      63.8 ps, clkbuf_0_clk/A
vd_staging  TT      29.0 ps                          22.3 ps                           53.6 ps
vd_staging  FF      21.5 ps                          18.6 ps                           52.9 ps
==========  ======  ===============================  ================================  ==========================

Shift reads the same as func at each corner. An ICGx1 into the 25 fF pin
would have given about 330 ps at SS (review PR-2); behind the BUFx12f the
pins read under 30 ps.

B0 and the top, at the session's stop
-------------------------------------

The same build went on with each partition's B0 ECO and the top's A0
flow side by side, and was still running when this record was written.
The steps so far (setup at SS, hold at FF, pins over the slew limit, in
ps, from each level's b0/logs/eco.log and the top's flow):

============  ===========================================================  ====================================
Level         Step                                                         Setup / hold / slew pins
============  ===========================================================  ====================================
vd_lane B0    A0 database under the B0 limits                              +2.2 / -2.7 / 1096
vd_lane B0    slew, setup and hold repair, placed                          +10.6 / +3.4 / 3
vd_lane B0    first routing (2.06% added or resized, 0.01% moved)          +2.3 / -12.0 / 31
vd_lane B0    routed slew repair (2.21%, 0.07%), routing again             running
vd_staging B0 A0 database under the B0 limits                              +5.2 / +2.2 / 1088
vd_staging B0 slew, setup and hold repair, placed (2.19%, 0.20%)           +7.5 / +3.2 / 0
vd_staging B0 first routing                                                running
naos_vd A0    global route, against the 1.2 partition views                +9.4 / +19.5
naos_vd A0    detailed route and post-route swaps                          +15.0 / +5.0
naos_vd A0    final database (flow timing)                                 +14.7 / +5.5
============  ===========================================================  ====================================

The top's A0 flow then ended (clock slew at most 64.3 ps at TT at any tree
pin), and ``signoff run signoff/naos_vd.toml --only power`` with its own
``--out`` read the slice at 168.81 mW in the window::

  note: each vd_staging counts with the 48.64 mW of its own run
  note: each vd_lane counts with the 28.45 mW of its own run
  figures: power_mw=168.81

That is 44.23 mW under release 1.1's 213.04 mW (target 36.0 mW, goal
177.04 mW). The top's own part is 6.37 mW (1.1: 6.33): combinational
3.93, sequential 0.75, clock 1.69 mW. Staging's figure is from its failed
run, whose power check passed. It is a ``--only`` figure, not a sign-off.

The lane's B0 goes through the same rounds as in 1.1 (its later rounds
repair the hold misses that routing leaves). None of these is a
sign-off figure.

To go on: the release run is one ``make signoff`` of the current commit
in a fresh clone with an empty build folder, which takes all of the mends
above (f828411, f3a29b1), then ``signoff run --release`` at every level,
records and the tag.
