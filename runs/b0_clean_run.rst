=====================================
B0 ECO on the clean run's partitions
=====================================

``make b0-views-vd_lane b0-views-vd_staging THREADS=4`` ran in the clean
run's clone (runs/clean_run.rst) once its partitions were final, with
flow/eco_b0.tcl of 5d71cb2 pulled in (no A0 file changed). The B0 sign-off
runs followed (``signoff run signoff/LEVEL_b0.toml --record``). The top's
B0 was tried on a copy of the grid run's top; see the last section.

What the script does now
========================

Against the grid run's B0 (runs/b0_partitions.rst):

- The routed round sizes any driver of a pin over 97 ps that has a
  stronger variant of its function and flavour, registers and gates too
  (the buffer-only sizing had left 19 lane pins at up to 101.1 ps behind
  register outputs), and buffers the loads of a driver that has none (an
  AOI21x1 in the lane).
- After the second routing the level is extracted again, and Vt swaps in
  place, which keep every wire and so the extraction, take the drivers of
  pins over 97 ps to faster flavours and fix setup at SS and hold at FF on
  the worst paths, each swap kept only if the endpoint gains and every path
  through the cell keeps the other kind's margin (3 ps setup, 2 ps hold).

Steps (the session's own figures, both corners loaded)
======================================================

=============  ============  ============  ============  ============
Step           Lane setup    Lane hold     Staging       Staging hold
               SS (ps)       FF (ps)       setup SS      FF (ps)
=============  ============  ============  ============  ============
A0             +15.7         +1.9          +4.0          -3.8
slew repair    -21.8         +1.9          +4.0          -3.8
setup repair   +11.6         +1.9          +10.1         -3.8
hold repair    +11.6         +3.3          +10.1         -4.5
routed         +14.3         +1.9          -29.6         -3.2
routed sizing  +14.3         +1.9          -29.6         -3.2
rerouted       +14.7         +1.9          -29.6         -3.0
Vt swaps       +14.7         +1.9          +3.4          +1.8
=============  ============  ============  ============  ============

Pins over 97 ps in the session: lane 60 after routing, 0 after sizing (one
buffer for the AOI21x1), 21 after the second routing, 0 after 7 slew
swaps; staging 27, 0, 0. Staging's swaps: 1 for slew, 28 for setup
(rec0_data outputs and the cfg_alpha[13] path, whose mending BUFx2 behind
an HB2 had read -29.6 ps once routed), 6 for hold (the five cfg endpoints
that the mending left, and one more).

Changes: lane 377 added and 79 resized (2.09% of 21,804), 19 moved
(0.09%); staging 470 added and 114 resized (2.49% of 23,434), 48 moved
(0.20%).

One corner a session, as sign-off times (flow/eco_b0_timing.tcl, func):

=====================  ============  ============
Figure                 Lane          Staging
=====================  ============  ============
setup WNS at SS        +14.7 ps      +4.1 ps
hold WNS at FF         +1.9 ps       +1.1 ps
worst data slew, SS    97.8 ps       96.7 ps
pins over 100 ps       0             0
=====================  ============  ============

Sign-off
========

=====================  ==========================  ==========================
Check                  Lane                        Staging
=====================  ==========================  ==========================
verdict                SIGNOFF FAIL (25 passed)    SIGNOFF FAIL (24 passed)
setup, SS              +14.7 ps                    +4.1 ps
hold, FF               +1.9 ps                     +1.1 ps
electrical (slew)      passes                      passes
equiv, rtl, frozen     pass                        pass
budget goals           2.09% added or resized,     2.49%, 0.20% moved
                       0.09% moved
power, IR              31.8 mW, 0.96%              71.5 mW, 1.32%
routing (rules)        10,311 markers              11,480 markers
drc (deck)             10,688 markers, 2 wires     9,416 markers, 4 wires
                       missing from the GDS        missing from the GDS
lvs                    the same 2 wires            the same 4 wires
=====================  ==========================  ==========================

Worst endpoints at sign-off (func; sta.tsv of each run):

==========  =========  ===============================================  ==========
Level       Check      Endpoint, from                                   Slack
==========  =========  ===============================================  ==========
vd_lane     setup SS   u_bm_acs.g_state[6].cost[37]/D, from             +14.7 ps
                       u_bm_acs.g_survivor[7].in_bank0
vd_lane     hold FF    u_reorder.u_ram/wdata_in[18], from reorder_data  +1.9 ps
                       [18]
vd_staging  setup SS   rec0_data[17], from rec0_data_reg[17]            +4.1 ps
vd_staging  hold FF    u_write.beat_alpha[7]/D, from cfg_alpha[7]       +1.1 ps
==========  =========  ===============================================  ==========

The electrical and slack groups also failed, but only on pending rows of
the grid run that no longer fail (sign-off asks for their removal; they
are removed), and the lane's record likewise. The deck's markers are
V1.M2.EN.2 (via enclosure, 9,900 and 8,745), M3.S.6 and M2.S.6 (corner
spacing).

The routing and GDS misses have one cause: the swap round extracted the
routed level before the fill and the final save, and extraction drops the
router's patches, so the saved database lacked them (sign-off's note says
so: "no wire has a patch"). The A0 stages already save before extracting;
the B0 script did not at this step. 084ebf7 saves the routed database
first and applies the swaps in a second session (flow/eco_b0_finish.tcl);
that was tried on a copy of the lane's B0 database with two swaps, and has
not been run as part of a B0 ECO.

The top
=======

A trial of flow/eco_b0.tcl (81d615c, 2 threads) on the grid run's top,
whose A0 database is the clean run's, against the B0 views of an earlier
trial of the partitions (3 threads, 5d71cb2 without the in-place sizing).
Against B0's limits the A0 top has 179 pins over 97 ps on 178 nets: 146
are driven by the top's buffers, 13 by inverters, 13 by partition outputs
and 6 by gates.

=========================================  ===========  =========  ========
Script                                     Added or     Moved      Setup SS
                                           resized
=========================================  ===========  =========  ========
repair with the A0 wire limit (80 um)      464 (7.27%)  6          -58.4 ps
sizing to any width, then repair           191 (2.99%)  70 (1.10%) +16.8 ps
sizing in place, then repair               197 (3.09%)  3 (0.05%)  +16.8 ps
=========================================  ===========  =========  ========

The repair with the A0 limit buffered 94 long wires in each of three
rounds, which B0 does not ask for; B0's repair now takes no wire limit.
Sized to any width, the drivers grew past their neighbours and
legalization moved 70 cells; sized in place, each takes the strongest
variant that fits where it stands. 15 pins stay over 97 ps before
routing. Once routed (the whole top again, 2 threads),
the session read setup -1.0 ps and 39 pins over 97 ps; the routed round's
sizing (to any width there) left 19 pins at up to 135.1 ps and setup at
-8.4 ps, with 232 cells added or resized (3.63%) and 18 moved (0.28%). The
pins left are driven by the wire repeaters of the crossing nets between
the corridors (BUFx3 to BUFx16f, 100.3 to 135.1 ps), which already have
their strongest variant that fits, on wires with no rows beside them for
another repeater. The trial's second routing and Vt swaps had not ended
when the session's runs stopped. What would close the top's B0 is a place
for repeaters on those crossings (or their pins on the side where their
nets run), in A0's floorplan, which is the B0 margin that A0 was asked to
build in; it is not done.

Later: the routing and GDS misses of the partitions are gone in the B0 run
(runs/b0_run.rst), and the top's B0 was run in full there, with its
crossings lifted to M7 instead of a change to A0's floorplan.
