=================
A0 closure pass
=================

The first full pass left every level SIGNOFF OPEN. This pass fixed the
causes class by class and built every level again in a clean clone (the
closure run, below). Figures come from that run unless a line names
another.

The closure run
===============

A clean clone of aa3f637 ran ``make signoff`` with 4 threads a stage. Three
faults of the new post-route stages stopped it on the way, each fixed and
committed, after which the clone was brought to the new commit and make
went on from the stage that had changed:

- The Vt ECO timed a session whose extraction the timer did not use
  (530896b, below). Nothing had run on it yet in the clone.
- The hold ECO's router stopped on staging three times with DRT-1231 on
  u_write.alpha_now[22]/D (2763295, 264d7cf, 7a50f28, 73d43ce). The last
  form was run in the work area from the same 5_3_eco.odb, and its
  5_4_hold.odb, SPEF, reports and log were copied into the clone, which
  then went on from the finish. Every stage before had the same inputs in
  both places, and the work area's staging tree equalled the clone's.
- The sign-off runs were started by hand in the order of
  scripts/signoff_all.sh, each as soon as its level was finished, so that
  the partitions' runs went while the top was built.

Power and IR drop
=================

The locked limits now give each level's SRAM power for its own macros.
Both partitions pass power and IR, fed over their supply pins:

==========  =========  ============  ============  ==================
Level       Power      VDD drop      VSS drop      Worst at
==========  =========  ============  ============  ==================
vd_lane     31.6 mW    0.96% (6.7)   0.93% (6.5)   u_reorder.u_ram
vd_staging  71.3 mW    1.34% (9.4)   1.01% (7.1)   sram_clock_tap_1
==========  =========  ============  ============  ==================

Drops in mV in parentheses, limit 2%. Power is at TT on the workload run.

Flow against sign-off
=====================

runs/correlation.rst has the cause (the SDC read before the parasitics)
and the before-and-after table. A second fault hid behind it: the post-route
sessions timed their own ``extract_parasitics`` result, which the timer did
not take, so every wire read 0 ps and the Vt ECO saw staging's worst output
path at +66.6 ps where the same extraction read back gives -28.2 ps. The
ECO sessions now write the SPEF and read it back. The flow's final report
(``final_timing_SS/FF.rpt``, a corner a session) and sign-off agree:

==========  ===================  ===================
Level       Setup SS, flow / so  Hold FF, flow / so
==========  ===================  ===================
vd_lane     +12.3 / +12.3 ps     +6.9 / +6.9 ps
vd_staging  +5.0 / +5.0 ps       +1.9 / +1.9 ps
==========  ===================  ===================

Staging's port paths
====================

With the reference register right, global route saw the record outputs at
-19.8 ps (the scan flop SDFHx1 takes 114 to 121 ps from clock to QN into
an INVx1 and the port's BUFx2) and the flow's repair cannot size scan
flops. The Vt ECO may now swap them: 76 swaps took setup from -28.2 to
+5.0 ps at SS. The input hold misses (-18.8 ps on cfg_alpha) were the
wrong reference too: with the SDC after the parasitics the repair at
global route saw them and left them at +1.9 ps or more, short of setup
room for more delay (32 to 37 ps at SS).

Routing left one scan path of staging at -7.1 ps of hold at FF
(g_pick[0].pick[1]/SI, whose capture leaf runs 40 ps after the launch's).
flow/eco_hold.tcl puts an HB2 in front of it, legalized with every other
cell locked, and routes the nets again. The router goes over the whole
level for it (about 30 minutes), and stopped three times on a pin far from
the delay cell (DRT-1231, u_write.alpha_now[22]/D) until that pin's net was
routed again as well. Staging's final hold is +1.9 ps at FF.

Slew
====

Staging's 8 slew pins (up to 178.5 ps) were scan and data nets that the
global route estimated at 112 to 118 ps. The top's 7 pins (up to 189 ps)
were corridor crossings that the global router took 92 um down the 2 um
gaps on M1 (guides of net5983). The platform gives M1 no capacitance in
its RC table, so the repair saw no load on those runs. Every level now
routes signals from M2 (the platform's own flow does), and the partitions
repair to 112 ps at global route. The worst slew at SS is now 134.1 ps in
the lane and 159.5 ps in staging (_32480_/B), which passes with 0.5 ps to
spare. The top's M7 over the partitions stays
almost unused because the crossings now take M5 in the gaps, which the
repair sees.

The top
=======

The top was placed and its tree built against the partitions' routed
views of the closure run. Global route, with the 96 ps slew target and the
second setup repair, left +2.4 ps of setup and +9.9 ps of hold; the final
database reads +8.5 ps at SS and +3.0 ps at FF (flow's final report), with
no Vt swap and no delay cell needed. Sign-off of the top ends SIGNOFF FAIL
(27 passed): it passes timing (+8.5 ps setup at SS, +3.0 ps hold at FF),
power (203.4 mW for the slice), DRC, LVS, levels and mutants (30 of 30,
control 19 of 20), and fails two items:

- IR drop: 1.75% on VDD and 1.78% on VSS at u_staging, against 1% at the
  top. Staging draws 71.3 mW, and its own run reads 1.34% inside it, so the
  top's figure may count that drop as well. The top's grid was not
  reworked.
- Data slew: 6 pins over 160 ps at SS, up to 185.9 ps at wire9639/A, on
  nets that now cross between the corridors on 95 um of M3 (in the gap
  beside staging and in the west column) where they took M1 before. The
  repair buffered them only at the far end.

The project's own scripts pass at the top: scan shift through 22 chains,
reset, cell shares (9.1% SLVT, 2.42% hold buffer area), clock slew (79.0 ps
at SS), and flat timing of the whole hierarchy (func setup +8.5 ps at SS,
hold +4.5 ps at FF; shift +3371.6 and +4.5 ps). Staging's own clock slew
fails at 81.5 ps at SS on its root buffer's input.

B0 readiness
============

Data nets over 100 ps at SS and hold endpoints under 5 ps of A0 slack at
FF (short of B0's 10 ps uncertainty), against 4% of the standard cells,
first on the release databases of the first pass and then on the closure
run's:

==========  ================  ======  ==================  ==================
Level       Cells             4%      Nets over 100 ps    Hold endpoints
==========  ================  ======  ==================  ==================
vd_lane     21,524 / 21,804   861     230 / 138           0 / 0
vd_staging  23,094 / 23,433   924     275 / 151           31 / 11
naos_vd     5,700             228     339                 0
==========  ================  ======  ==================  ==================

The top would overrun B0's budget, so its A0 repair now aims at 96 ps (a
40% slew margin). In a trial on the release top's tree (placement and tree
of the first pass) that cost setup: -11.1 ps after the second slew repair,
and +4.3 ps once setup was repaired again after it, which the top's global
route now does. The partitions' 112 ps (30% margin) halved their counts.

Worst paths
===========

From sign-off's func reports of the closure run:

==========  ======================================  =========  ======================================  ========
Level       Setup at SS                             Slack      Hold at FF                              Slack
==========  ======================================  =========  ======================================  ========
vd_lane     tbl_data[6] to port_data[6]             +12.3 ps   address_q[6] to the survivor SRAM       +6.9 ps
vd_staging  rec0_data_reg[67] to rec0_data[67]      +5.0 ps    cfg_clip[3] to u_write.beat_clip[3]     +1.9 ps
naos_vd     cfg_data[0] to tbl_data[0]              +8.5 ps    in_data[61] to cfg_data[61]             +3.0 ps
==========  ======================================  =========  ======================================  ========

Not done
========

- B0 itself: the ECO, its sign-off and the hand-off of B0 views.
- The top's IR drop and slew, and staging's root clock slew, above.
- The hold ECO's router pass over the whole level costs 30 minutes for one
  delay cell.
