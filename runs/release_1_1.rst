==============================================
Release 1.1: table beats taken by every lane
==============================================

Release 1.1 changes the RTL once, for the review's SR-5 (816cfa3, with the
unit bench findings of 8c95a94). The top takes or refuses each table beat
for all four lanes by its input timing, and the lanes' write queues drain
in reset instead of being cleared at once. The derivation of the rule is in
doc/interface.rst, Free table cycles. This record gives what was run on the
change before its physical build.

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

Pictures of the run's A0 databases: runs/vd_lane_route_1_1.png and
runs/naos_vd_route_1_1.png.
