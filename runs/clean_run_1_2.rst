=========================================
Release 1.2: the clean run of 58bfe27
=========================================

A clean ``make signoff`` of 58bfe27 exits with 2: flat
timing of the B0 hierarchy misses hold at FF by 1.8 ps (TNS -1.8 ps) in
modes func and shift, and the own scripts' summary carries three "FAIL
gated_clocks" lines. This record gives the same run on this machine
(Debian 13.6, signoff 1.6d), the causes of both, and the mends.

The run
=======

A fresh clone of 58bfe27, ``SIGNOFF_RECORD=1 make signoff THREADS=4
SIGNOFF_CORES=5 SIGNOFF_TOP_CORES=12``. The session's stop ended it in the
own scripts on the A0 databases, after the three A0 sign-off runs and the
partitions' B0 ECOs and views. The rest ran in the same clone, in the order
of scripts/signoff_all.sh, by hand: ``make -k own-checks``, the
partitions' B0 sign-off runs (``signoff run signoff/LEVEL_b0.toml -j 3
--record``), and the top's B0 as make's file targets with the partitions'
B0 databases held by ``-o`` (their inputs were not changed). Flat timing of
the B0 hierarchy was read on the flow's own netlists and parasitics
(``NETLIST_DIR`` of scripts/flat_timing.tcl), since the top's B0 sign-off
run was not made.

A0
==

The partitions' flow came out as in the 1.2 release run, figure for figure
(lane +8.4 ps setup at SS and +6.4 ps hold at FF, staging +5.2 and +6.9
ps, 5_2_route 4,022 and 4,174 s). The top's did not: +12.5 ps setup and
+11.8 ps hold against +23.8 and +12.6 there, on this machine's tools.

==============  ============  ==========  ========  ========  ==========
Level           Verdict       Checks      Setup SS  Hold FF   Power TT
==============  ============  ==========  ========  ========  ==========
vd_lane         SIGNOFF PASS  27 passed   +8.4      +6.4      28.52 mW
vd_staging      SIGNOFF PASS  27 passed   +5.2      +6.9      48.64 mW
naos_vd         SIGNOFF PASS  28 passed   +12.5     +11.8     168.51 mW
==============  ============  ==========  ========  ========  ==========

Not applicable in these runs: lock, frozen, antenna, rebuilt, faults and
record, and levels in the partitions. The own scripts pass on every A0
database: scan shift through all 22 chains, SLVT 14.4%, 7.7% and 6.5%,
hold buffers 2.03%, 0.96% and 2.87% of cell area (lane, staging, top), the
gated-clock check and its probe, and flat timing of the hierarchy +12.5 ps
setup at SS and +7.5 ps hold at FF in mode func (shift +3,434.0 and
+7.5 ps).

The gated-clock lines
=====================

The three "FAIL gated_clocks" lines are the expected findings of the
gated-clock probe, which moves the reorder memory's write clock onto
another tap in a copy of the lane and must see the check fail there. The
probe passed (its make target ended 0), but it printed the check's lines
unchanged, and scripts/signoff_all.sh copies every line that starts with
FAIL into its summary. The probe now prints them as "probe finds:", fails
if the check could not run on the probed lane, and ends with its own PASS
line (fe7fe5d). On this run's lane: three "probe finds:" lines and "PASS
gated-clocks-probe: the check fails the probed lane, as it must"; on a
missing database, "FAIL gated-clocks-probe: the check could not run on the
probed lane" and exit 2.

B0 of the partitions
====================

As in the 1.2 release run, figure for figure: the lane +9.9 ps setup and
+3.5 ps hold in the B0 timing sessions, 2.03% added or resized and 0.07%
moved; staging +4.5 and +3.4 ps, 2.16% and 0.17%. Both sign off (SIGNOFF
PASS, 28 passed; 28.69 and 48.80 mW).

The top's B0 and the flat hold miss
===================================

The top's B0 came out otherwise than in the 1.2 release run, from its
other A0:

==============  ========  =======  =========  ======
Step            Setup SS  Hold FF  Pins over  Cells
                                   97 ps
==============  ========  =======  =========  ======
A0              +12.5     +6.8     81         6,796
slew            +12.5     +6.8     16         6,871
routed          +5.8      +6.2     27         6,871
slew_routed     +5.8      +6.2     6          6,873
rerouted        -2.4      +6.5     6          6,873
setup_swapped   (a)       +2.2     2          6,873
start_2         +3.5      +2.2     2          6,873
rerouted_2      +7.2      +2.2     0          6,875
==============  ========  =======  =========  ======

(a) -2,217.6 ps: the extraction after the routed database is saved drops
the router's patches (runs/release_1_2.rst).

233 cells added or resized (3.99% of 5,837, limit 4%) and 16 moved
(0.27%). In the first routed round, setup at cfg_alpha[0]/D read -2.4 ps,
and the setup Vt swap took that register from R to L (+16.2 ps at its D
pin). Its other fanout runs into staging, through the top's INVx2 _1634_
and staging's input buffer and hold cell to u_write.beat_alpha[0]/D. The
ECO reads that path through staging's B0 view: +6.5 ps of hold before the
swap and +2.2 ps after, above the swaps' hold floor of 2 ps. Flat timing of
the B0 hierarchy reads it at -1.8 ps in func and shift, the only failing
endpoint (TNS -1.8 ps); every other level reads +3.9 ps (lanes) and +6.6
ps (the top) or better. With the top's A0 netlist and the partitions' B0,
flat timing reads +3.9 ps (lanes), +5.1 ps (staging) and +6.8 ps (top).

The failing path in flat timing (func, FF; clock lines abridged):

::

  278.9 ^ cfg_alpha[0]/CLK (SDFHx1_ASAP7_75t_L)
  311.1 ^ cfg_alpha[0]/QN (SDFHx1_ASAP7_75t_L)
  321.6 v _1634_/Y (INVx2_ASAP7_75t_R)
  337.8 v u_staging/input7031/Y (BUFx2_ASAP7_75t_R)
  364.2 v u_staging/hold_grt_10/Y (HB2xp67_ASAP7_75t_R)
  364.7 v u_staging/u_write.beat_alpha[0]/D (SDFHx1_ASAP7_75t_R)
  capture: clock at 359.5, uncertainty 10.0, reconvergence -3.3, hold 0.3
  366.5 required, 364.7 arrival: slack -1.8 (VIOLATED)

The ECO's hold reading through a partition's view is a few ps better than
flat timing's on this path (4.0 ps); sign-off's notes on closing
('signoff help closing', asap7 at 20,000 cells and more) give 4 to 6 ps
for hold inside a block. The top's faster-flavour swaps, for slew and for
setup, now keep a hold floor of the hold margin and 6 ps (8 ps) at every
pin of the swapped cell; the partitions keep 2 ps, so their B0 is
unchanged, and the hold swaps still aim at 2 ps (c96943b). On the top's B0
above, of the eleven cells whose flavour alone changed from A0, only
cfg_alpha[0] sat under 8 ps of hold at FF (+2.2 ps; the next, cfg_alpha[1],
+15.4 ps), read by an OpenROAD session on its final database.

The top's B0 with the mend
==========================

The top's B0 of c96943b in the same clone (its first session 3,147 s,
round 2 1,589 s, round 3 31 s, eight threads), from the same A0 top and
the same partitions' B0:

==============  ========  =======  =========  ======
Step            Setup SS  Hold FF  Pins over  Cells
                                   97 ps
==============  ========  =======  =========  ======
rerouted        -2.4      +6.5     6          6,873
setup_swapped   (a)       +6.5     2          6,873
start_2         +3.5      +6.5     2          6,873
rerouted_2      +7.2      +6.6     0          6,875
==============  ========  =======  =========  ======

Every step up to ``rerouted`` reads as in the table above. The setup swaps
left cfg_alpha[0] in R and reached +11.5 ps at its D pin on the path's
other cells; its netlist differs from the earlier top's B0 in that one
cell alone. 232 cells added or resized (3.97% of 5,837, limit 4%) and 16
moved (0.27%). Flat timing of this B0 hierarchy, on the flow's netlists
and parasitics: hold at FF +3.9 ps in func and shift (lanes; staging
+5.1 ps, the top +6.6 ps), setup at SS +7.2 ps in func.

Its sign-off run (``signoff run signoff/naos_vd_b0.toml -j 12 --record``)
ends SIGNOFF PASS, 29 passed (not applicable: lock, antenna, rebuilt,
faults, record): +7.2 ps setup at SS, +6.6 ps hold at FF, 169.38 mW,
3.97% of cells added or resized and 0.27% moved, DRC 2,815 s.
``make -k own-checks-b0`` in the clone (the B0 databases held by ``-o``)
then passes on every B0 database: scan shift at every level, SLVT 14.2%,
7.7% and 6.8%, hold buffers 2.01%, 0.95% and 2.83% of cell area (lane,
staging, top), gated pins 3 and 16, clock slew at worst 72.7, 64.4 and
50.9 ps at SS, and flat timing of the B0 hierarchy on the sign-off runs'
exports +7.2 ps setup at SS and +3.9 ps hold at FF in mode func (shift
+3,427.6 and +3.9 ps). With that, every level signs off in A0 and B0 and
every own script passes in this clone.

The worst hold path of that flat timing (func, FF) is inside each lane,
from u_subset_table.data_q[14] (QN at 361.9 ps) through _21291_ to the
table memory's wd_in[14] (380.8 ps), against its clock at 355.2 ps with
10.0 ps of uncertainty, -38.3 ps of reconvergence and 50.0 ps of the
memory's hold: +3.9 ps, as with the A0 top, so the lanes' B0 margin of
3 ps sets it. The picture of this top's B0 is naos_vd_b0_route_1_2.png
(flow/image.tcl on its final database).
