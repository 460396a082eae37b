==============================================
Release 1.1: table beats taken by every lane
==============================================

Release 1.1 changes the RTL once, for the review's SR-5 (816cfa3, with the
unit bench findings of 8c95a94). The top takes or refuses each table beat
for all four lanes by its input timing, and the lanes' write queues drain
in reset instead of being cleared at once. The derivation of the rule is in
doc/interface.rst, Free table cycles. This record gives what was run on the
change, and its physical build in two runs.

Synthesis
=========

``make synth`` on 8c95a94 (flow/synth.tcl unchanged):

==========  ===========  ===========  ==================================
Level       Release 1.0  Release 1.1  Change
==========  ===========  ===========  ==================================
vd_lane     20,027       19,945       flops 2,235 to 2,244 (the reset
                                      history of the queue); ABC maps
                                      the rest differently
vd_staging  20,356       20,356       netlist identical, layouts kept
naos_vd     1,771        1,886        flops 508 to 526 (the idle and
                                      spacing counters)
==========  ===========  ===========  ==================================

The first RTL change (816cfa3) gave 19,053 cells in the lane, with the
same flops. The lane's logic moves by several hundred cells between
mappings of nearly the same RTL, so its count says little about the change.

Bench
=====

``signoff run signoff/naos_vd.toml --only design,bench`` on 8c95a94: 12
runs, every run BENCH PASS, 1.47 s of simulation, latency 495 cycles and
3000 decisions per kcycle as in release 1.0. The lane and staging
configurations give the same. The new ``writes`` run has 27,616 cycles in
21 reset segments, 303 table beats taken (262 of them quiet) and 327
refused, and six readouts in which every lane decides all 256 points, so
that the label bits of every lane's table are compared with the model's
(bits [31:7] of an entry are not visible at the pins).

Seen to fail on release 1.0
---------------------------

The 1.0 RTL (a worktree of 8983112) was run with the 1.1 bench and cases,
and also against expectations that take every table beat, as 1.0 does
(``model/gen_cases.py --admit-all``):

==========  ==============  ========================================================
Run         Expectation     Result on the 1.0 RTL
==========  ==============  ========================================================
table       1.1             fails at beat 2291: a beat 9 cycles apart that 1.1
                            refuses lands
writes      1.1             fails at beat 11 of segment 3 (lane 0)
table       every beat      passes: beats 9 and 46 apart lose nothing in 1.0
writes      every beat      fails at beat 11 of segment 3: the 36-apart beat to
                            entry 0x51 was lost in lane 0 only
==========  ==============  ========================================================

All 1.0 readouts against the every-beat expectation, from a probe that
dumps every output beat: the 8-apart beats after the rate drop lost one
write in each lane (entries 0xb4, 0x14, 0xf1 and 0x1a), the rewrite in
traffic left 211 entries on which the lanes disagree, and of the beats
taken 1 to 6 cycles before a 10-cycle reset, those at 1 and 2 cycles were
lost in every lane and those at 3 to 6 cycles in lanes 0 and 1 only, where
the tracebacks read in every cycle up to the reset. On the 1.1 RTL both
runs pass against the 1.1 expectation.

Table-read search
=================

``tests/table_reads/search.py`` checks, for every ``T``, that every lane
has at least ``T/4 - 479.25`` cycles without a table read in any ``T``
cycles, and that every taken beat lands in every lane:

=============================  ==========  ==================  =====  =======
Traffic                        Longest     Worst margin        Queue  Latest
                               read run    (cycles, at T)             landing
=============================  ==========  ==================  =====  =======
close (the 366-cycle case)     366         387.75 (366)        1      236
workload stimulus              193         430.75 (322)        1      5
table stimulus                 258         389.50 (367)        1      102
writes stimulus                364         388.25 (364)        2      252
random 3000                    265         406.25 (304)        1      243
evolve 2500 and 1800           366         387.75 (366)        1      257
=============================  ==========  ==================  =====  =======

No write was dropped or cleared. A bound 40 cycles too strong fails on the
close case, a design copy with a spacing of 8 drops 12 writes in lane 0,
and one that clears the queue at the start of reset loses a write.

Unit benches and mutants
========================

tests/units checks the admission at its limits (519 and 520 idle cycles,
239 and 240 cycles of spacing, reset) and the queue's drain and clear from
every state scan shift can leave. Its first version found two weaknesses
of 816cfa3, mended in 8c95a94: the clear looked only at the reset 9 cycles
back, so a reset soon after another cleared writes queued behind reads at
once, and table beats sampled in reset loaded ``tbl_addr`` and
``tbl_data``. The four-state reset check passes at 10 cycles on the RTL
and netlists of vd_lane and naos_vd, but it reads only the lanes'
decision outputs, so it would not see an unknown queue; the lane bench
does.

``scripts/unit_mutants.sh`` applies the 31 mutants of
tests/units/mutants.tsv to vd_config, vd_ingress and vd_subset_table and
runs the unit benches, then the slice bench's table and reset runs on
survivors. On 8c95a94 it caught 29 of 31 (all 16 of vd_config's
admission, both of vd_ingress's data_beat, and 11 of 13 in the queue),
each by the unit benches, and later s13, the model of the lane's sign-off
survivor 3 below, for 30 of 32. Two survive every bench, the slice's table and
reset runs included, and are listed as survivors, not proved:

- s02, the queue cleared after 8 cycles of reset instead of 9. Eight
  queued writes leave in the eight cycles after the first reset cycle, the
  last in the ninth, and a clear in that cycle does not stop the write that
  leaves in it, so no legal reset shows the difference.
- s11, the full-queue check removed from the push. Under the admission
  rule no write reaches a queue that holds 8.

Sign-off's mutants at the top
-----------------------------

``signoff run signoff/naos_vd.toml --only lock,design,bench,mutants`` on
8c95a94 passes: 29 of 30 caught (at least 85%) and 18 of 20 control
mutants (at least 70%). The RTL change moved the draw:

- Survivor 5, bit 29 of the write data register of lane 0's table
  (``data_q[29]`` stuck at 0), changes only a stored bit that nothing
  reads (entry bits [31:15]). No test at the pins can see it.
- Survivor 99, ``close_job`` of lane 0's traceback stuck at 1, was caught
  in release 1.0 by the table run and survives now. It makes an empty
  window start a traceback job of one extraction, which reads the table
  once and marks its region done a few cycles later than the close does.
  In 1.0 that extra read overflowed lane 0's queue in the table run; under
  the admission rule it only delays a queued write, inside the landing
  bound, and the block is empty. No better test was found, and it is not
  proved equivalent.
- Survivor 95 is release 1.0's.

Physical build
==============

``SIGNOFF_RECORD=1 make signoff THREADS=4 SIGNOFF_CORES=5
SIGNOFF_TOP_CORES=12`` of 8c95a94 started at 23:29 in the full run's
clone (release 1.0's build folder, brought to 8c95a94 by a fast-forward
before the run started). Synthesis found staging's netlist unchanged, so
every staging stage up to its B0 views was up to date, and the lane and
the top are built again by the same scripts as release 1.0.

vd_lane A0
----------

=============  ==========  ===========  ===========  ============
Stage          Time        Setup (ps)   Hold (ps)    1.0 setup,
                                                     hold (ps)
=============  ==========  ===========  ===========  ============
placement      133 s       +21.6        n/a          +18.9
clock tree     142 s       -18.4        -0.8         -10.1, +6.8
global route   415 s       -0.4         -6.6         -7.6, +6.8
detail route   2,238 s     n/a          n/a          n/a
Vt ECO         104 s       +13.9        -3.0         n/a
post-route     1,903 s     +14.0        +1.7         +12.3, +6.9
ECO, finish
=============  ==========  ===========  ===========  ============

The lane's A0 ends at +14.0 ps setup at SS and +1.7 ps hold at FF (flow
timing), against +12.3 and +6.9 ps in release 1.0. The hold margin is
5.2 ps smaller. Its worst endpoints are now the input registers of the
add-compare-select cluster (``rec_last`` to ``u_bm_acs.in_last``, +1.7
ps; ``in_warm`` +2.1, ``in_align`` +2.4), each reached from its port
through an input hold buffer (41 ps) and a port buffer, while the capture
clock of ``in_last`` arrives at 171 ps through a leaf buffer of 43 ps. In
1.0 the same endpoints had +8.4 ps and the worst was a survivor memory
address pin at +6.9 ps. The clock tree and the hold buffers were built
afresh on the new placement; 1.0's clock arrival at ``in_last`` was not
read, so how much of the 6.7 ps comes from the tree is not known. The post-route ECO gave one hold cell
(``reorder_data[60]``) and then ran the router over the whole level for it
(1,903 s, 95 markers after its first pass, none at the end).

naos_vd A0
----------

The top's flow ran beside the partitions' sign-off runs, against the
lane's new views:

=============  ==========  ===========  ===========  ============
Stage          Time        Setup (ps)   Hold (ps)    1.0 (grid
                                                     run)
=============  ==========  ===========  ===========  ============
placement      163 s       n/a          n/a          n/a
clock tree     76 s        n/a          n/a          n/a
global route   472 s       +2.7         +13.1        +10.8, +6.3
detail route   2,871 s     n/a          n/a          n/a
Vt ECO         49 s        +5.7         +5.2         +17.8, +11.6
=============  ==========  ===========  ===========  ============

The post-route ECO (2,296 s) and the finish leave the top at +4.5 ps setup
at SS (``cfg_clip[5]``) and +1.6 ps hold at FF (``cfg_data[94]``), against
+16.8 and +6.7 ps in release 1.0. Its clock slew report reads 94.3 ps at
one tree pin at TT, over the 80 ps limit (1.0: 72.2 ps): the input of
``clock_south_trunk_1``, the first buffer of the south trunk. A probe on
the final database read that pin alone above 70 ps. Its net,
``clock_trunk_net_0``, runs from ``clock_trunk_0`` at (2.8, 107.2) um
down the input column to (7.5, 3.8) um, as in 1.0, with 18.7 fF of wire
against 15.7 fF in 1.0. The script places ``clock_trunk_0`` at the pin's
height in the middle of the west edge, and legalization moves it 51 um up
to the north corridor's rows, because the input column has no rows between
the corridors; so the south leg is 103 um on one BUFx16f in both releases,
and 1.0 passed with 8 ps to spare. A buffer halfway down the column cannot
be placed there either (a trial of that in cts_top.tcl found no leg over
75 um from the pin's unlegalized position and added none). Two fixes are
open for the next run, to be judged on a routed trial: start the south
trunk from its own buffer in the south corridor's rows on the clock pin's
net, so that neither leg from the pin exceeds about 52 um, if the port's
BUFx4 driving cell keeps both legs under the limit; or give the trunk
legs a wide non-default rule, which halves their resistance.

The top's worst setup path after the Vt ECO runs from ``cfg_data[93]``
(an opcode bit of the input register in the west column) through eight
repeaters and the configuration decode to ``cfg_clip[5]`` in the south
corridor's group 4 (+5.65 ps), the path of the clip load that release 1.0
also had, now with the admission logic in the same decode.

Sign-off, in progress
---------------------

==========  ============  ==========  ==========  ==========  =====  ===============
Level       Verdict       Setup SS    Hold FF     Power TT    IR     Mutants (all,
                                                                     control)
==========  ============  ==========  ==========  ==========  =====  ===============
vd_lane     SIGNOFF PASS  +14.0 ps    +1.7 ps     31.5 mW     0.96%  27 of 30, 19 of
            (28 passed)                                              20
vd_staging  SIGNOFF PASS  +4.5 ps     +0.9 ps     71.3 mW     1.34%  as release 1.0
            (28 passed)
==========  ============  ==========  ==========  ==========  =====  ===============

Staging's figures are release 1.0's, on the 1.1 bench. The lane's setup
path is now ``dec_pull`` to ``u_reorder.pull_q`` (+14.0 ps; 1.0: +12.3 ps
on ``tbl_data[6]`` to the table's port register), and its hold path the
one described above. The lane's draw of mutants moved with the RTL: besides
1.0's survivors 5 and 7, which ``make proofs`` proves equivalent, survivor
3 (bit 1 of ``tail`` stuck at 1 in the load enable of queue entry 6, so a
write to entry 4 also loads entry 6) survives, because under the admission
rule the queue never holds the 7 writes that would expose it. The unit
benches catch it (mutant s13 of tests/units/mutants.tsv, caught by the
queue and lane benches).

vd_lane B0 failed
-----------------

The lane's B0 ECO (make b0-views-vd_lane, after its A0 sign-off run) ended
in its first session with one router marker left: an end-of-line keep-out
on M4 at (65.761, 3.720) um between ``u_reorder.read_data[13]``, which
leaves the reorder register file's ``rdata_out[13]`` pin at the macro's
east edge, and the pin of ``u_reorder.read_data[15]``, a bit that nothing
reads. ``route_clean`` routed the two nets once more, as it should, and
the router drew the same shapes, so the ECO stopped with "ERROR B0 ECO:
the router left markers". The A0 routing of the same pins was clean. The
retry, first exercised here, only rips up the nets named in the markers,
which leaves the router the same access to the same pins. The next run
needs a retry that frees the neighbourhood (the nets near the marker, or
another pin access for the named net) and is judged on this case.

naos_vd A0 sign-off
-------------------

With a partition's B0 failed, scripts/signoff_all.sh runs the top's A0
sign-off and the own scripts and leaves B0 out. The top's A0 ends SIGNOFF
PASS (29 passed): setup +4.5 ps at SS, hold +1.6 ps at FF, 203.0 mW at TT,
IR 0.86%, 6,550 placed cells, mutants 29 of 30 and 18 of 20 (survivors
above). Against release 1.0 (+16.8 and +6.7 ps) the setup margin is 12.3
ps smaller, on the clip-load path from ``cfg_data[93]`` to
``cfg_clip[5]`` described above, and the hold margin 5.1 ps smaller, on
``in_data[94]`` to its input register ``cfg_data[94]``, which sits in the
south corridor's group 3 and is clocked through the south trunk (the
next worst are ``cfg_data[73]`` at +6.2 and ``cfg_data[32]`` at +6.9 ps).
The sign-off checks do not read the 80 ps limit on clock-tree pins, which
the project's clock slew script does.

Where the run stands
--------------------

``make -k own-checks`` then ran on the A0 databases: scan shift passes
at every level, the four-state reset passes on the RTL and netlists of
every level, cell shares pass (SLVT 13.8%, 7.8% and 10.3% of cells, hold
buffers 1.87%, 0.83% and 2.29% of cell area; lane, staging, top), and
flat timing passes (func +4.5 ps setup at SS and +0.4 ps hold at FF,
shift +3268.3 and +0.4 ps, every loaded driver annotated). Clock slew
passes in the lane (66.9 ps at SS) and staging (70.9 ps) and fails at the
top: 96.6 ps at SS, 94.3 ps at TT, on ``clock_south_trunk_1/A`` alone, 1
of 1,147 tree pins. The run ended at 03:43 with make's status 1: A0 signs
off at every level, the top's clock slew script fails, and B0 was left
out because the lane's B0 ECO had failed (8c95a94's script prints that as
"no A0 top database of this run", which the later script words as it is).

The two faults above must be mended and the run made again. ``make
signoff`` in the same clone finds every stage whose inputs did not change
up to date: staging throughout, the lane's A0, and the top up to the stage
that the clock fix changes.

Tool lines (the run's make log, build/b0_vd_lane.log,
build/vd_lane/b0/logs/eco.log and build/own_checks.log of the clone):

::

  vd_lane 5_4_repair: 1903 s
  naos_vd 5_4_repair: 2296 s
  ERROR B0 ECO: the router left markers (build/vd_lane/b0/route_drc.rpt)
  B0: a partition's ECO failed (build/b0_vd_lane.log, build/b0_vd_staging.log)
  vd_lane: SIGNOFF PASS vd_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  vd_staging: SIGNOFF PASS vd_staging: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  naos_vd: SIGNOFF PASS naos_vd: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
  FAIL clock_slew naos_vd SS func: worst 96.6 ps at clock_south_trunk_1/A, 1 of 1147 pins over 80 ps (531 sinks, 332 buffers and inverters)
  own-checks: FAIL (build/own_checks.log)

The lane's picture of this run's A0 database is runs/vd_lane_route_1_1.png
(its A0 is unchanged in the second run below); the top's picture was
drawn again from the second run.

Second run (7ebeefb to 13de380)
-------------------------------

The same clone, pulled forward, with the stages run by hand in the order
that ``make signoff`` runs them, so that the partitions' B0 went beside
the top's A0 flow: ``make final-top THREADS=4``, ``make
b0-views-vd_lane THREADS=4`` and ``make b0-views-vd_staging THREADS=4``
side by side, then ``signoff run signoff/naos_vd.toml -j 8 --out
build/signoff/naos_vd --record``, ``signoff run
signoff/vd_staging_b0.toml -j 3 --out build/signoff/vd_staging_b0
--record`` and ``make -k own-checks``. The partitions' A0 databases and
sign-off runs are the first run's: no input of theirs changed. The top's
flow was stopped by its id once and both partitions' B0 once, each when
a fault in a script was found, and started again from the stage that the
fix changed.

Top clock (7ebeefb). ``cts_top.tcl`` puts the root on the north corridor's
lowest row and the south trunk's first buffer, now a BUFx6f (1.2 fF of
input against 2.3), on the south corridor's highest row, and
``global_route_top.tcl`` moves the leg's M5 guide across the band to M7
after each global route of the top (``lift_clock_legs``). The extraction
rules give M7 two thirds of M5's resistance a micron: OpenRCX read 1.25
against 1.90 kohm for 100 um test wires, and 1.90 kohm for a wire of double
width, since the rules hold one width a layer, so a wide non-default rule
would not have been credited. Scaling the first run's extracted leg to the
new length and layer gave about 71 ps. The root was legalized to (2.8,
107.2) um again, the rows below it being full, and the south buffer
stands at (7.5, 9.45) um: the leg is 14.4 fF of wire (18.7 before), and
``clock_south_trunk_1/A`` reads 39.4 ps at SS and 35.4 ps at TT on the
final database (96.6 and 94.3 before).

Side-pin shorts at the top (0650a9a). The first attempt of this run's top
routing ended its 64 passes with six M6 shorts at lane 0's east edge
(x = 121.56 um; ``rec_data[6]`` and ``rec_data[30]``, whose guides stacked
to M7 in the gcell straddling the edge, against the lane's supply straps),
the case the B0 ECO already mends by widening such guides, though the
first run and release 1.0 had routed clean. Its global route had put the
clock leg on M7 as planned, and its extraction after the Vt ECO already
read 39.4 ps at the leg's end, with +12.3 ps setup and +5.9 ps hold.
The top flow was stopped by its id in its post-route ECO and started
again from global routing, with guides on M4 to M7 that straddle a
partition's edge widened by two gcells into the opening after each global
route of the top (``widen_side_pin_guides``; 234 guides, then 235 after
the repair's incremental route, which writes every guide again). Detailed
routing then ended clean (2,262 s).

Top A0 (second attempt): overflow 0 at global route; setup -2.3 ps and
hold +11.2 ps on the global-route estimates, +12.5 and +7.4 ps after the
Vt ECO (one swap), +11.6 and +4.0 ps at the end (two cells in the
post-route ECO), against +4.5 and +1.6 ps at the end of the first run.

The lane's B0 hold (7812466). In the first run the lane's B0 ECO left five
branch-metric inputs (``u_bm_acs.in_last``, ``in_warm``, ``in_align``,
``in_entry[1]``, ``in_entry[2]``) at -3.3 to -2.0 ps of hold at FF with
B0's 10 ps of uncertainty: their registers are clocked 41 ps after the
port budgets' reference, and a BUFx2 in front took setup under its 10 ps
margin. Where no cell in front serves, the ECO now resizes the port buffer
and the A0 hold cell in front of the endpoint over BUFx2 and HB1 to HB4
in three Vt, keeping the pair with the largest smaller margin. In this run
all five took HB4 (SLVT) and HB4 (LVT): +8.7 to +9.5 ps of hold with 27.6
to 29.3 ps of setup, and the step report's hold went from -3.3 to +3.3 ps.
In staging the same step resized five pairs where 1.0 had left endpoints
to the later Vt swaps.

The lane's B0 routing (7812466, 13de380). The marker came back in this
run at the same place: an M4 end-of-line keep-out at (65.761, 3.720) to
(65.761, 3.744) um between ``u_reorder.read_data[13]`` and
``u_reorder.read_data[15]`` at the reorder register file's east edge.
Three retries were run on it, each a further detailed routing of about
25 minutes: (1) the nets named in the marker alone (first run); (2) every
net with a pin within 2 um, 37 nets, then within 6 um, 135 nets (this run,
7812466, stopped by its id in the 6 um routing once 13de380 was written);
(3) every net with a pin or a wire within 2 um, 51 nets, then 6 um, 138
nets, with the named nets' guides near the marker grown by two gcells
(13de380). Each left the same one marker, and the ECO stopped with
``route_failed.odb``. On that database the wires near the marker are:
``read_data[13]`` on M4 from its pin (y = 3.516 um) east to x = 65.868,
up on M5 to y = 3.600 and west on M6 over the register file;
``read_data[14]`` on M4 at y = 3.612 to x = 66.012; ``read_data[16]`` on
M4 at y = 3.804; ``read_data[15]`` has no wire (nothing reads it), only
its pin at y = 3.696 to 3.720. No drawn shape of ``read_data[13]`` lies
within the rule's reach of the marker (the M4 keep-out reaches 48 nm
ahead of a line end and 24 nm aside), so the marker likely comes from a
shape the router holds and does not write (a patch or an access shape of
pin 13), and rerouting nets around it does not change it. The release
1.0 lane's B0 and this lane's A0 routed the same pins clean, with
``read_data[13]`` leaving east to x = 66.012 and up to M6 at y = 4.176.
A probe in a session of its own on ``route_failed.odb``, with only
``read_data[13]``'s wire taken out and routed again (eight passes, four
threads), put the same kind of marker just below pin 15, at (65.761,
3.672) to (65.761, 3.696) um, so the marker follows ``read_data[13]``'s
way out of its pin and stays on pin 15's ends; that session also read 98
spacing markers elsewhere (most on M2, between the supply rails and clock
nets) that the flow's session did not, so it is
not a faithful copy of the ECO's routing and was stopped by its id. The
next step is to read the router's own view of the marker (its debug
output for that gcell), or to keep the reorder register file's output
nets on their A0 wires, rather than to route again; the B0 of the lane,
and so of the top, stays open.

Staging B0 (13de380): 470 cells added and 119 resized (2.51%), 59 moved
(0.25%); setup +3.1 ps and hold +2.5 ps in the step report after the
Vt swaps; routed clean; two further rounds had no pin over the slew limit.

Sign-off, second run
--------------------

==============  ============  ==========  ==========  ==========  =====  ===============
Level           Verdict       Setup SS    Hold FF     Power TT    IR     Mutants (all,
                                                                         control)
==============  ============  ==========  ==========  ==========  =====  ===============
naos_vd         SIGNOFF PASS  +11.6 ps    +4.0 ps     203.0 mW    0.86%  29 of 30, 18 of
                (29 passed)                                              20
vd_staging_b0   SIGNOFF PASS  +3.1 ps     +2.5 ps     71.5 mW     1.16%  28 of 30, 20 of
                (29 passed)                                              20
==============  ============  ==========  ==========  ==========  =====  ===============

The lane and staging in A0 keep the first run's sign-off (above), so every
A0 level ends SIGNOFF PASS. The top has 6,548 placed cells and no DRC or
router marker. Its worst setup path runs from ``u_ingress.beat_cfg`` to
``cfg_clip[4]`` (+11.6 ps), the configuration decode of the clip load,
and its worst hold path from ``in_data[73]`` to its input register
``cfg_data[73]`` (+4.0 ps); the first run read +4.5 and +1.6 ps on the
same decode and on ``cfg_data[94]``. Staging's B0 changed
2.51% of its A0 cells (limit 4%) and moved 0.25% (limit 1%), 0 DRC
markers; 1.0's staging B0 read +4.1 and +1.1 ps.

``make -k own-checks`` on the A0 databases passed every script: scan shift
and the four-state reset at every level; SLVT 13.8%, 7.8% and 9.8% of cells
and hold buffers 1.87%, 0.83% and 2.32% of cell area (lane, staging, top);
clock slew 66.9, 70.9 and 67.4 ps at worst at SS (top:
``clock_chain_u_lane1_2/A``, 0 of 1,147 pins over 80 ps); flat timing func
+11.6 ps setup at SS and +4.5 ps hold at FF, shift +3,283.3 and +4.5 ps,
every loaded driver annotated. On staging's B0 database scan shift, cell
shares (SLVT 7.8%, hold buffers 0.90%) and clock slew (71.4 ps at SS)
pass; the B0 flat timing needs every level's B0 and was not run.

Tool lines (build/final_top.log, the sign-off logs under build/signoff,
build/vd_lane/b0/logs/eco.log and build/own_checks.log of the clone):

::

  naos_vd 5_2_route: 2262 s
  Top: clock net clock_trunk_net_0's M5 guide from 10.3 to 107.7 um moved to M7
  Top: 235 guides at the partitions' side pins widened
  SIGNOFF PASS naos_vd: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
  SIGNOFF PASS vd_staging_b0: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
  PASS clock_slew naos_vd SS func: worst 67.4 ps at clock_chain_u_lane1_2/A, 0 of 1147 pins over 80 ps (531 sinks, 332 buffers and inverters)
  B0 router markers: 1; 51 nets named or with a pin or wire within 2.0 um (...), 4 of the named nets' guides widened: routed once more
  ERROR B0 ECO: the router left markers (build/vd_lane/b0/route_drc.rpt); the database is build/vd_lane/b0/route_failed.odb

Third run (d30da4c to 3900c05)
------------------------------

The same clone, pulled forward to d30da4c: ``make b0 THREADS=4
B0_TOP_THREADS=8`` ran the lane's and staging's B0 side by side
(staging's again, since flow/eco_b0_procs.tcl had changed), with the A0
release runs beside them (below).

The lane's router marker (d30da4c). Before a retry, ``route_clean`` now
writes the database and looks for each router marker on it with the
router's own checker, ``drt::check_drc``, in a session of its own
(flow/route_check.tcl), in a box 2 um round the marker; a marker stands
where the checker finds one within 0.5 um of it. The probe that led
there: on the second run's ``route_failed.odb`` (after three routings),
read in a fresh session, ``drt::check_drc`` found no marker between x =
60 and 70 um and y = 1 and 7 um, and ``signoff run
signoff/vd_lane_b0.toml --only routing`` on a copy of the build folder
whose B0 database was that file passed (1 passed). scripts/route_check_probe.tcl
is the check's probe on that database: it finds nothing standing at the
marker, and finds the marker standing once an M4 wire of a net of its own
is drawn 18 nm east of pin 15 (eight markers in the box: spacing and
end-of-line keep-out against ``read_data[15]``); both answers as
expected (PROBE PASS). In this run the first routing of the lane's ECO
(21,636 nets) ended as before with the one marker, and the checker found
it too on the database then written (one marker in the box, the same
rule at the same place), so a shape was there. After the retry with the
2 um window (51 nets routed again, 4 guides grown) the router reported
the same marker once more, and the checker found nothing within 0.5 um
of it on the written database, so the routing ended there; the routing
after the routed slew repair (995 nets) ended the same way. The router
keeps reporting a marker whose shape its own checker no longer finds on
the database it wrote; the sign-off's routing check and DRC deck judge
the database and the GDS (below). Each call of ``route_clean`` starts by
deleting the last call's route_drc_router.rpt and route_check.rpt, and
each check writes route_check.log afresh, so the files left are the last
call's; the first check's route_check.rpt, read while the run went on,
held the one marker, the same rule in the same box.

The lane's B0 slew (ea1d38f). With its routing through, the lane's B0
reached its routed rounds for the first time in 1.1: after the second
routing (995 nets) 28 pins were over 97 ps, and after the Vt swaps 22,
every one a load of net5926, whose BUFx24 (the strongest buffer, already
SLVT) read 110.6 ps there. The repair's answer for a driver with no
stronger variant was a BUFx4 in front of all its loads, which read 111.8
ps before routing and which the next round would only have sized up
again. A buffer of the strongest size now gets a copy of itself that
takes the half of its loads away from it (split_loads). The second round
was stopped by its id while it was routing, before it wrote its database,
the change was committed and pulled, and the lane's rounds 2 and 3 and
its finish ran again from the first session's database with the commands
of flow/b0.mk. In the second round net5926's copy ``slew_b0_2_1`` took
32 of the BUFx24's loads; after the routing of the 59 nets
round them (clean), 21 pins read over 97 ps, which two Vt swaps
(net5929 and net5857, to BUFx5 SLVT) brought under, and the third round
found no pin over the limit. b0/eco_steps.rpt holds the stopped round's
first two rows (start_2 and a slew_routed_2 of 66 pins) before the
rows of the round that stands.

The lane's first session and staging's B0 were not run again after
ea1d38f: the changed branch is taken only for a buffer of the strongest
size, and their logs show none (the drivers buffered there are AOI211x1,
AOI21x1, OA22x2 and OAI21x1). Make does not know that, so every later
make call in the clone names ``-o flow/eco_b0_procs.tcl``; the first
such call, ``make -o flow/eco_b0_procs.tcl b0``, started staging's B0
again all the same, since ``-o`` does not pass to the sub-makes that the
b0 target calls, and it was stopped by its id two minutes in; its
session had already written staging's b0/eco_steps.rpt and
b0/eco_changes.rpt afresh and its logs/eco.log, so the two reports were
written back from the lines that make had printed from them in the run
that stands (its log is kept outside the clone), and that session's
log is kept as logs/eco_killed_1232.log; staging's own B0 ECO log of this
run is lost. The top's B0 then ran with ``make -o flow/eco_b0_procs.tcl``
on its own files.

The top's B0 (42f441d, 3ab3c0c). Its first start stopped at the first
repair, 45 s in: "RSZ-0074 Failed to build tree from global routes for
pin '_1590_/Y' and net 'tbl_data\[4\]$_DFFE_PP_.Q' ... found route to 2
pins, expected 3". The net runs from the register to lane 0's edge. The
A0 top's guides are no longer all the router's own (since the second run
flow/global_route_top.tcl widens guides at the partitions' side pins and
lifts the clock leg to M7, and that net's M5 guide was three gcells
wide), so 42f441d routed the top globally afresh before the incremental
start, with the widening and the lift taken off for that route; the
second start stopped at the same place (its log kept as
logs/eco_rsz0074_fresh_grt.log), so the widened guides were not the
cause, and 42f441d was taken out again. With 3ab3c0c the top's resizer
estimates the nets it changes by placement, as the top's own repairs
after its clock tree do (flow/cts_top.tcl); the partitions keep the
global-route estimates, so their databases stand (make called with
``-o flow/eco_b0.tcl`` as well).

Lane B0 (third run): the first session sized, buffered and repaired
hold as in the second run (step report: setup +10.5 ps, hold -3.3 to
+3.3 ps before routing, 440 cells added or resized, 7 moved), routed
every net again (21,636), then the routed slew repair (19 drivers sized,
3 buffered) and the routing of the 995 nets round them; rounds 2 and 3
as above. The end: 396 cells added and 73 resized (2.17% of the A0
cells), 17 moved (0.08%); the flow's timing reads setup +9.8 ps at SS and
hold +3.2 ps at FF with no pin over 100 ps (worst data slew 96.8 ps).
Staging's B0 ran again at d30da4c and read the second run's figures line
for line (470 added and 119 resized, 2.51%, 59 moved, 0.25%; +3.1 and
+2.5 ps).

The top's B0 slew at a partition pin (3900c05). The top's first session
(2,892 s) ended with two pins over 97 ps that it could not touch:
``lane_data[58]`` at 102.1 ps and ``lane_data[50]`` at 97.1 ps, both
driven by lane 2's output pins ("a partition, left"), so rounds 2 and 3
changed nothing and the B0 limit of 100 ps was broken on one net. From
the second routed round on, a partition's output over the limit now gets
a BUFx16f at its pin that takes the loads (partition_pin_buffer); the
first session still leaves it, as it did in this run before the repair
was written. The top's rounds 2 and 3 and its finish ran again by hand
from the database of the first session (with its swaps applied, as
round 2 applies them), with the commands of flow/b0.mk; the logs of the
rounds before are kept as ``logs/*_before_3900c05.log``, and b0/eco_steps.rpt
holds their rows before the rows of the rounds that stand. In the new
round 2 the buffer went 1.4 um from lane 2's pin and two nets were routed
again.
After that routing ``lane_data[50]``, whose wire had not changed, read
108.5 ps (97.1 before; the new nets run beside it), and round 3 put a
BUFx16f at its pin as well (four nets routed again); after that no pin
was over 97 ps. The top's B0 then read setup +4.7 ps at SS and hold
+6.8 ps at FF in the flow's timing, worst data slew 96.9 ps; 68 cells
added and 141 resized (3.19% of the A0 cells), 17 moved (0.26%).

Sign-off, third run
-------------------

The partitions' B0 runs (``signoff run signoff/LEVEL_b0.toml -j 3 --out
build/signoff/LEVEL_b0 --record``) and the six release runs (``signoff
run signoff/LEVEL.toml --release``, each with its own folder under
build/release, 3 cores a partition, 6 and 12 for the top's A0 and B0) ran
on the clone's build. The top's B0 figures were recorded by ``signoff
run signoff/naos_vd_b0.toml --only
size,structure,placement,frozen,slack,exceptions,constrained,clocks,bench,power,routing,goals
--record -j 12`` (12 passed, 114 s) ahead of its release run, in place of
a whole run with ``--record``. The release runs read signoff/pending as
it stood in the clone, with the b0_eco row, a key of the project's own
that sign-off does not judge; the row is removed in the commit of these
records.

==============  ============  =================  ==========  ==========  ==========  =====  ===============
Level           Release run   Checks (record)    Setup SS    Hold FF     Power TT    IR     Mutants (all,
                                                                                            control)
==============  ============  =================  ==========  ==========  ==========  =====  ===============
vd_lane         SIGNOFF PASS  29 (16 of 16)      +14.0 ps    +1.7 ps     31.5 mW     0.96%  27 of 30, 19 of
                                                                                            20
vd_staging      SIGNOFF PASS  29 (16 of 16)      +4.5 ps     +0.9 ps     71.3 mW     1.34%  as release 1.0
naos_vd         SIGNOFF PASS  30 (16 of 16)      +11.6 ps    +4.0 ps     203.0 mW    0.86%  29 of 30, 18 of
                                                                                            20
vd_lane_b0      SIGNOFF PASS  30 (20 of 20)      +9.8 ps     +3.2 ps     31.7 mW     0.96%  27 of 30, 19 of
                                                                                            20
vd_staging_b0   SIGNOFF PASS  30 (20 of 20)      +3.1 ps     +2.5 ps     71.5 mW     1.16%  28 of 30, 20 of
                                                                                            20
naos_vd_b0      SIGNOFF PASS  31 (20 of 20)      +4.7 ps     +6.8 ps     203.8 mW    0.86%  29 of 30, 18 of
                                                                                            20
==============  ============  =================  ==========  ==========  ==========  =====  ===============

Worst paths in the B0 release runs: the lane's setup from
``u_bm_acs.g_survivor[0].in_bank0`` to ``u_bm_acs.g_state[0].cost[0]``
(+9.8 ps at SS), its hold from ``g_survivor[0].u_memory.write_data[42]``
to the survivor memory's ``wd_in[42]`` (+3.2 ps at FF); staging's setup
at its output ``rec0_data[69]`` (+3.1 ps) and hold from
``rec0_data_reg[38]`` to the scan input of ``rec0_data_reg[39]`` (+2.5
ps); the top's setup from ``merge_valid[0]`` to ``out_data_reg[20]``
(+4.7 ps; the A0 worst, the clip-load decode, reads +281.5 ps at TT and
is no longer the worst at SS) and hold from ``in_cfg`` to
``u_ingress.beat_cfg`` (+6.8 ps).

The partitions' B0 runs without ``--release`` ended SIGNOFF PASS with 29
checks each. Sign-off's routing check passed on the lane's B0 database
(6 of 6 items, router_violations 0), and its DRC deck, which ran on 36 of
the die's 110 windows, passed on its GDS; whether a sampled window held
the marker's place was not read. The lane's B0 changed 2.17% of its A0 cells (limit 4%) and
moved 0.08% (limit 1%); staging's 2.51% and 0.25%; the top's 3.19% and
0.26%.

``make -k own-checks-b0`` (run level by level with ``-o``, the top's
after its B0) passed every script on the B0 databases: scan shift at
every level (the top through its 22 chains); SLVT 13.8%, 7.8% and 9.9%
of cells and hold buffers 1.90%, 0.90% and 2.34% of cell area (lane,
staging, top); clock slew at most 67.5, 71.4 and 67.3 ps at SS, 0 pins
over 80 ps at every corner and mode; flat timing of the B0 hierarchy
func +4.7 ps setup at SS and +2.5 ps hold at FF, shift +3,282.4 and
+2.5 ps, every loaded driver annotated (corrected, see below). ``make
handoff`` then wrote the hand-off views of every level, A0 and B0, under
build/handoff.

Correction. This record first gave the B0 flat setup as +11.1 ps at SS
(shift +3,335.5 ps). That run of scripts/flat_timing.sh (the clone's
own_b0_top.log, 14:56) read the top from build/signoff/naos_vd_b0, which
still held release 1.0's top B0 export: the top's final B0 database had
been signed off into build/signoff/naos_vd_b0_record and
build/release/naos_vd_b0, which the script does not read. Its +11.1 ps
path, ``cfg_data[93]`` to ``cfg_clip[4]``, is release 1.0's top B0 worst
path, and the 1.1 top has no such register path. The four flat runs were
made again on the final 1.1 B0 hierarchy (the top from
build/release/naos_vd_b0, the partitions from their B0 sign-off exports):
func SS setup +4.7 ps (``merge_valid[0]`` to ``out_data_reg[20]``, the
top's own path and sign-off's figure), func FF hold +2.5 ps (staging
``rec0_data_reg[38]`` to ``[39]``), shift SS +3,282.4 ps and shift FF
+2.5 ps. A clean ``make signoff`` of ad62e16 read the same +4.7 ps. The
hold figures stand. The script takes each level from the sign-off export
of that name and does not check that the export is of the current
database.

After the release runs (not run again since): the one comment above the
estimates in flow/eco_b0.tcl now names the top's placement estimates,
and split_loads is taken only for a buffer with more than one load (one
with a single load gets a buffer in front, as before ea1d38f); neither
branch was taken differently in this run.

Tool lines (the clone's build/vd_lane/b0/logs, build/naos_vd/b0/logs,
the release logs under build/release, and the make and own-check logs
kept beside the clone):

::

  B0 router markers: 1, 1 found again by the checker; 51 nets named or with a pin or wire within 2.0 um (...), 4 of the named nets' guides widened: routed once more
  B0 router markers: 1, none found again by the checker on the database within 0.5 um (route_drc_router.rpt, route_check.rpt)
  Slew: net5926 110.6 ps, BUFx24_ASAP7_75t_SL split with slew_b0_2_1, which takes 32 loads: 49.4 and 26.7 ps before routing
  [ERROR RSZ-0074] Failed to build tree from global routes for pin '_1590_/Y' and net 'tbl_data\[4\]$_DFFE_PP_.Q' at grid (136515, 105165): found route to 2 pins, expected 3
  Slew: lane_data[58] 102.1 ps from u_lane2 (vd_lane), BUFx16f_ASAP7_75t_R at the pin takes its loads: 13.0 ps before routing
  Slew: lane_data[50] 108.5 ps from u_lane2 (vd_lane), BUFx16f_ASAP7_75t_R at the pin takes its loads: 13.2 ps before routing
  vd_lane b0 eco: 6745 s
  naos_vd b0 eco: 2892 s
  SIGNOFF PASS vd_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS vd_staging: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS naos_vd: 30 passed; not applicable: frozen, antenna, rebuilt, faults
  SIGNOFF PASS vd_lane_b0: 30 passed; not applicable: antenna, rebuilt, levels, faults
  SIGNOFF PASS vd_staging_b0: 30 passed; not applicable: antenna, rebuilt, levels, faults
  SIGNOFF PASS naos_vd_b0: 31 passed; not applicable: antenna, rebuilt, faults
  PASS flat_timing func SS setup: WNS 11.1 ps, TNS 0.0 ps   (release 1.0's top, see the correction above)
  PASS flat_timing func FF hold: WNS 2.5 ps, TNS 0.0 ps
