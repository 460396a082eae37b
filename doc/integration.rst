==========================
Naos-VD chip integration
==========================

Naos-VD goes to the chip as one hard macro, ``naos_vd``, a strip of 561.6
by 112.32 um that abuts its sibling slices on both long edges. Inside it are
four copies of the lane partition and one staging partition, hardened on
their own and merged into the slice's layout, and the 24 SRAMs sit inside
those partitions. The chip sees one clock pin, one synchronous reset, the
input stream on the west edge, the decisions on the east edge, a supply grid
on M7 and 22 scan chains. Ports and their behaviour are specified in Naos-VD
interface, and the function in Naos-VD detector slice plan.

Figures below name the run that made them. "Release run" is the ``make
signoff`` build from a clean checkout with the build scripts of 3b399f4.
"Hand-off trial" is ``make handoff-a0`` run on the release run's routed
databases. The "grid run" brought a clean clone of aa3f637 forward stage
by stage to 1aaa228, and the "clean run" is one ``make signoff`` from a
fresh clone of a17dbef; their routed databases are the same, so a figure
of the grid run holds for the clean run (runs/clean_run.rst). The "B0 run"
is the B0 ECO of every level on the clean run's databases
(runs/b0_run.rst). The "full run" is one ``make signoff`` of A0 and B0
whose sign-off figures equal those two runs' (runs/full_run.rst).

Hand-off views
==============

``make handoff-a0`` and ``make handoff-b0`` (or both, ``make handoff``) write
the views of every level to ``build/handoff/A0/LEVEL/`` and
``build/handoff/B0/LEVEL/``. They are taken from the routed databases as
they stand (A0 from ``build/LEVEL/final.*``, B0 from
``build/LEVEL/b0/final.*``), and make never rebuilds a level for them. The
chip needs the ``naos_vd`` set. The partitions' sets serve timing across
the hierarchy, and their layouts are already merged into the slice's GDS.

========================================  ==========================================
File                                      Content
========================================  ==========================================
``LEVEL.gds``                             layout, the top's with its partitions
                                          merged
``LEVEL.lef``                             abstract: outline, pins, supply pins, and
                                          every routing layer of the level
                                          obstructed
``LEVEL_SS.lib``, TT, FF                  timing model at one corner, one session
                                          each
``LEVEL_SS.insertion``, TT, FF            mean clock arrival at the level's own
                                          registers, ps from its clock pin
``LEVEL.v``                               netlist, with taps and fill cells
``LEVEL.spef``                            parasitics of the routed level
``LEVEL.func.sdc``, ``LEVEL.shift.sdc``   constraints of the two modes
========================================  ==========================================

The corners are SS (0.63 V, 100 C), TT (0.70 V, 25 C) and FF (0.77 V, 0 C).
Each model is written from the routed database with its extracted
parasitics and with no derate and no driving cell, because the chip derates
the model as a cell and a driving cell on the clock port would be counted
into every arc. The platform's extraction rules hold one process corner,
so one SPEF serves all three corners. The mode SDCs stand alone. Where a
B0 mode file sources its A0 file, that file is written out in its place. They
still source the sign-off tool's SDC helper for the reference of the port
budgets (see Port budgets), so a chip flow without that tool sets the
reference itself.

Some things need care in the chip's own flow:

- The SRAM cells in the GDS are empty. The platform's SRAM views have no
  layout, so the chip merges the real SRAM layouts under the same cell
  names (``fakeram_256x64``, ``fakeram7_256x32``, ``fakeregfile_128x64``,
  ``fakeregfile_64x64``).
- The netlists hold tap and fill cells, which have no Liberty. OpenSTA
  links them as black boxes, with a warning for each cell type.
- The top model's ``min_clock_tree_path`` and ``max_clock_tree_path`` arcs
  on ``clk`` give 315 to 357 ps at SS, well under the mean clock arrival at
  the slice's registers (500.3 ps, hand-off trial). The chip balances
  against the insertion delays of the Clock section, not these arcs.

Outline and placement
=====================

The slice is a 5:1 strip, and its height is set by the sibling slices. The
outline is frozen as a goal of each level's locked limits.

==========  =====================  ===============  ===================
Level       Outline (um)           Area (um2)       Goal (um2, at most)
==========  =====================  ===============  ===================
naos_vd     561.6 x 112.32         63,079           63,079
vd_lane     106.542 x 90.72        9,665            9,670
vd_staging  115.668 x 90.72        10,493           10,500
==========  =====================  ===============  ===================

From west to east the strip holds a 2.01 um input column, lanes 0 and 1
(mirrored), staging, lanes 2 and 3 and a 1.89 um merge column. The
partitions are 90.72 um high and stand between two 10.8 um corridors, which
carry the top's own rows and wiring. The end columns have no rows. The
lanes are 6.40 um apart in each outer pair, and staging is 2.04 um from
lane 1 and 1.02 um from lane 2.

The slice routes signals and supply on M1 to M7, and its LEF obstructs M1 to
M7 over the whole outline. M8 and above are the chip's. The partitions use
M1 to M6 only.

Pins
====

Every signal pin is on M4 on a short edge, so the long edges carry none.
Pins are 0.084 by 0.024 um, the clock pin 0.24 by 0.024 um. The signal
pins other than the clock sit at the corridors' heights, beside their port
registers. Spans are pin centres, y from the south edge.

=================  ===  =====  ====  =====  ==================
Port               Dir  Width  Edge  Layer  y span (um)
=================  ===  =====  ====  =====  ==================
clk                in   1      west  M4     56.172
rst_n              in   1      west  M4     110.892
in_valid           in   1      west  M4     110.796
in_cfg             in   1      west  M4     110.988
in_data            in   96     west  M4     101.580 to 110.700
scan_en            in   1      west  M4     8.844
scan_in[19:0]      in   20     west  M4     8.940 to 10.764
scan_in[21:20]     in   2      west  M4     111.372 to 111.468
out_valid          out  1      east  M4     8.844
out_data           out  21     east  M4     6.636 to 10.764
scan_out[19:0]     out  20     east  M4     6.732 to 8.748
scan_out[21:20]    out  2      east  M4     7.500 to 7.596
VDD, VSS           io          top   M7     full height
=================  ===  =====  ====  =====  ==================

The LEF's supply pins also carry the grid's shapes on M1, M2 and M6, but
the chip connects to the M7 straps only.

Clock
=====

``clk`` is the only clock. In mode ``func`` it runs at 900 MHz, and in mode
``shift`` the scan clock runs at 100 MHz on the same pin. The slice was
built and timed with a BUFx4_ASAP7_75t_R driving every input pin, the clock
included, and with at most 80 ps of slew at every pin of its clock tree, so
the chip's clock at the pin should be no slower than that.

Inside, a scripted trunk runs from the pin along the north corridor to the
centre of staging, and a second one along the south corridor. Each
partition has its own tree from its clock pin, and the top balances the
partitions' insertion delays with its own register groups. The port budgets
count from the mean clock arrival at the registers, so that mean is the
slice's insertion delay, and the chip balances the slice's clock pin
against it.

=========================================  ==============  ==============  ==============  ==============
Figure                                     SS (ps)         TT (ps)         FF (ps)         Run
=========================================  ==============  ==============  ==============  ==============
lane registers from the lane's clock pin   215.3           161.8           131.5           1.2 release run
staging registers from its clock pin       189.9           143.9           118.3           1.2 release run
top clock stage, every item                564.5 to 582.0  n/a             305.0 to 346.6  1.2 release run
=========================================  ==============  ==============  ==============  ==============

The partitions' figures are the mean arrivals that their views report
(``LEVEL_CORNER.insertion``), and the top's clock stage writes the arrival
behind every partition and register group to its balance report
(``4_clock_balance.rpt``). The B0 views differ from the A0 views by at
most 0.1 ps. That stage works on the flow's estimated clock
wires with its 5% late derate, so its figures lie above the routed,
extracted ones. Staging's clock pin drives a BUFx12f placed beside it,
which takes the wire to the tree's root buffers, so its insertion delay is
one buffer longer than in the first runs. The slice's mean arrival at SS
and FF, which the chip balances against, was last read in the hand-off
trial of the first pass (500 ps at SS and 330 ps at FF) and has not been
read on the grid run's layout.

Port budgets
============

Every port is registered next to its pin. The budgets are those of the
specification, and sign-off times them in both modes with a
BUFx4_ASAP7_75t_R driving each input and 5 fF on each output.

==================================  =====  ================  =================  ===========
Ports                               Mode   Input delay (ps)  Output delay (ps)  Checks
==================================  =====  ================  =================  ===========
rst_n, in_valid, in_cfg, in_data    func   0 to 445                             setup, hold
out_valid, out_data                 func                     0 to 555           setup, hold
scan_en                             func                                        held at 0
scan_in                             func   0 to 445                             hold only
scan_out                            func                     0 to 555           hold only
every input                         shift  0 to 4,000                           setup, hold
every output                        shift                    0 to 5,000         setup, hold
==================================  =====  ================  =================  ===========

The delays count from the clock arrival at the slice's register nearest the
mean (the SDCs name it with ``at_mean_arrival`` when they are read). For
example, at SS the mean lies about 500 ps after an edge at ``clk``. An
input launched on that edge must not change at its pin before 500 ps and
must be settled by 945 ps after it, and an output launched on that edge
changes at its pin between 500 ps and 1,056 ps after it. If carrier
recovery's launching registers and the FEC's capturing registers are
balanced to the slice's mean, carrier recovery has 445 ps for its clock to
output and its wire, and the FEC has 555 ps from the pin to its register's
setup.

``scan_in`` and ``scan_out`` cross the whole strip for the far lanes' chains,
so mode ``func`` drops their setup and keeps their hold. Mode ``shift``
times them at the scan clock. The reason is given in Naos-VD detector slice
plan, Clocking.

Reset
=====

``rst_n`` is active low and synchronous to ``clk``. It is sampled by one
register at the west edge, and each partition registers it twice more. The
slice has no synchronizer, so the chip drives ``rst_n`` from a register on
``clk``, within the input budget above. It must be held low for at least 10
cycles of ``clk``. A beat sampled while ``rst_n`` is low is ignored, and the
beat sampled with the first high ``rst_n`` is taken. ``out_valid`` may carry
one more beat in the cycle after ``rst_n`` is first sampled low, and none
after it until decisions of data taken after the reset. Reset clears the
windows, α, the clip level and the merge, and lets the lanes' queued table
writes land before it clears their queues, but does not clear the subset
table, which the chip must write before the first data beat (Naos-VD
detector slice plan, Reset and Configuration).

Subset table writes
===================

The top takes or refuses each table beat by its timing at the input, the
same way for all four lanes (Naos-VD interface, Table beats). Software
follows these rules:

* After reset, and whenever no data beat has come for 520 cycles, table
  beats are taken at any spacing. This is how the table is loaded before
  traffic, and how it is changed at once: flush, wait 520 cycles without
  data, write the entries back to back, then send data (from the next
  cycle on, since those writes land within 6 cycles).
* While data flows, a table beat is taken only if it comes at least 240
  cycles after the last one taken. A full rewrite in traffic at that
  spacing takes 61,440 cycles, and the decisions of symbols sampled from
  506 cycles before a beat to 1,942 cycles after it may use either the old
  or the new entry.
* A beat that breaks the rule is refused silently, by every lane. Software
  that keeps a copy of the table should count a beat as written only when
  the rule takes it, and write a refused entry again later.

Test
====

Every register is a scan flop (SDFHx1) on one of 22 chains, 12,270 flops in
all. ``scan_en`` drives every flop's scan enable and every clock gate's test
enable, so each register shifts while it is high. To shift, the chip holds
``scan_en`` high and clocks ``clk`` at up to 100 MHz. Capture runs in mode
``func`` with ``scan_en`` low. ``scan_en`` is timed only at the scan clock,
so it must change at least one scan period (10 ns) before the first capture
edge, and again before the first shift edge after capture. The reset is
synchronous and passes through the flops' D path, so its level does not
disturb a shift. The other inputs are free during shift, and the chip
resets the slice and writes the table after it, since shift leaves the
subset table undefined. The scan shift simulation held ``rst_n`` and the
other inputs low.

The lengths below were counted by tracing each chain from ``scan_in`` to
``scan_out`` in the release run's netlists, through the repeaters and hold
cells on the way, and agree with the release run's scan shift simulation,
which passed on all 22 chains. SDFHx1 has an inverting output only, so a
chain of odd length hands ``scan_in`` inverted to ``scan_out``.

========  ==========================  ======  ===============
Chain     Through                     Length  ``scan_out``
========  ==========================  ======  ===============
0         staging, its chain 0        701     inverted
1 to 3    staging, its chains 1 to 3  707     inverted
4         lane 0, its chain 0         555     inverted
5 to 7    lane 0, its chains 1 to 3   560     not inverted
8         lane 1, its chain 0         555     inverted
9 to 11   lane 1, its chains 1 to 3   560     not inverted
12        lane 2, its chain 0         555     inverted
13 to 15  lane 2, its chains 1 to 3   560     not inverted
16        lane 3, its chain 0         555     inverted
17 to 19  lane 3, its chains 1 to 3   560     not inverted
20        top registers               255     inverted
21        top registers               253     inverted
========  ==========================  ======  ===============

The longest chain takes 707 shift cycles, 7.07 us at 100 MHz.

Power
=====

The slice has one supply, VDD, and its ground, VSS. The partitions have
their rails on M1 and M2 and straps on M5 and M6, and join the top's grid
through their M6 straps. The top lays M7 straps 0.544 um wide over the whole
height, a VDD and a VSS strap in every 2.7 um (219 of each).

We assume that the chip's M8 grid crosses the slice with one VDD and one VSS
strap every 21.6 um, VDD at y = 5.4 um and VSS at y = 16.2 um from the south
edge and every 21.6 um up from there. The slice is fed where those straps
cross its M7 straps of the same net, at 1095 VDD and 1095 VSS points, and the
sign-off IR check uses those points alone. If the chip's M8 straps lie
elsewhere, the feed points move and the drop must be computed again.

The specification allows 3% of static drop on each rail, shared as 2%
inside each partition and 1% in the top's own grid.

==========  =========  ====================  ====================  ==============
Level       Share      Static drop VDD       Static drop VSS       Run
==========  =========  ====================  ====================  ==============
vd_lane     2%         0.96%                 0.93%                 closure run
vd_staging  2%         1.34%                 1.01%                 grid run
naos_vd     1%         0.86%                 0.81%                 grid run
==========  =========  ====================  ====================  ==============

The top's figure is read with each partition's current drawn at the middle
and both ends of its M6 pin straps, which is how the analysis joins a
hardened block to the grid. The M7 pitch of 2.7 um keeps every such point
within 1.35 um of a via.

Power consumption
-----------------

Power is given at TT over the workload run's full-rate part, from the
first output beat to the last data beat (856.026 to 4855.626 ns), with
the activity of the gate-level run and extracted parasitics, as sign-off
measures it. Release 1.2 gates every SRAM clock pin but the survivor
memories' by its port's enable:

==========  ===========  ===========  =====================================
Level       Release 1.1  Release 1.2  Run
==========  ===========  ===========  =====================================
vd_lane     33.46 mW     28.52 mW     runs/release_1_2.rst, A0 sign-off
vd_staging  72.86 mW     48.64 mW     the same run
naos_vd     213.04 mW    168.54 mW    the same run; the top's own, staging
                                      and 4 lanes
==========  ===========  ===========  =====================================

The B0 databases read 28.69 mW in the lane and 48.80 mW in staging (1.1:
33.66 and 73.04), and the slice 169.41 mW (1.1: 214.07).

These figures rest on the kit's SRAM views, which charge 1.345 pJ on every
edge of a clock pin and almost nothing per access, and on the
specification's fixed allowance per macro (table below). A production
SRAM charges mainly per access, so with its views the gain of the gates
would be smaller, and the chip's budget should be set from those views.
Behind its gate a macro's clock pin toggles only in cycles in which its
port is enabled (a sample buffer's write port in about 25% of full-rate
cycles and its read port in 50%, a lane's reorder buffer in 9.4% and its
subset table in 75%). Scan shift clocks every macro, as before.

SRAMs
=====

The SRAMs use the platform's abstract views (LEF, and Liberty at the
typical corner only) and the project's own behavioural models with the
same pins. The typical Liberty is read at every corner with a 10% derate
either way. Every figure that rests on the SRAM views is therefore an
estimate: SRAM path timing at SS and FF, the SRAMs' power, which is the
specification's assumption per macro, and the IR drop built on it.

==================  =========  ===================  ============
Macro               Per slice  Where                Power (mW)
==================  =========  ===================  ============
fakeram_256x64      8          two in each lane     2.5
fakeram7_256x32     4          one in each lane     1.5
fakeregfile_64x64   4          one in each lane     1.5
fakeregfile_128x64  8          staging              2.5
==================  =========  ===================  ============

A0 and B0
=========

B0 is a timing ECO on each routed A0 database. It tightens two limits and
changes nothing that the chip places or connects.

===========================================  ==================  ==================
Item                                         A0                  B0
===========================================  ==================  ==================
hold uncertainty                             5 ps                10 ps
data-net slew                                160 ps              100 ps
instances added or resized, per level        none                at most 4%
instances moved, per level                   none                at most 1%
outline, pins, supply grid, SRAMs            same                same
clock tree, RTL                              same                same
setup uncertainty, clock slew, port budgets  same                same
views                                        ``handoff/A0``      ``handoff/B0``
===========================================  ==================  ==================

In B0 the top's nets that cross between its corridors run on M7, in and
beside the gaps between the partitions, instead of on M5 in the gaps,
between the M7 supply straps; this changes no pin,
outline or supply and stays inside the slice's own routing layers (M2 to
M7), so nothing changes for the chip's routing above the slice.

Where a crossing's driver stands along the corridor, B0 adds a buffer at
the foot of the crossing's column in the corridor (five such buffers in
the top), inside the slice.

Every level's B0 database passes sign-off in the full run
(runs/full_run.rst), every level's release run too, and the hand-off
views of every level were built from them; the partitions' Liberty views
are the same files as the flow's B0 views. The slice's output ports read
at most 95.4 ps of transition at SS in B0 (out_data[4]), against 100 ps,
on the B0 run's final extraction read by a probe session.

Open items
==========

In the full run (runs/full_run.rst) every level ends SIGNOFF PASS in A0
and in B0, and all six release runs pass: that build, at 8983112, is
release 1.0.

================================  ==========================================
Class                             Item
================================  ==========================================
hold at staging's cfg inputs      +0.9 ps at FF in A0 on cfg_clip[3], whose
                                  register is clocked about 23 ps after the
                                  mean; B0's ECO closes it with delay cells
                                  and Vt swaps (+1.1 ps at FF in B0)
flat hold at the top's inputs     in B0, +0.0 ps at FF on cfg_data[56]
                                  in flat timing of the hierarchy (+1.7 ps
                                  at sign-off), so the chip should keep
                                  the input budget's hold side as stated
IR figures at the top             they rest on the analysis drawing each
                                  partition's current at the middle and
                                  ends of its pin straps, for which the M7
                                  pitch was chosen
subset table writes               closed in release 1.1: every lane takes
                                  the same beats, by the rule above
================================  ==========================================
