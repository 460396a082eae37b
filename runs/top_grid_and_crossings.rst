=====================================================
Top grid, corridor crossings and staging's clock root
=====================================================

The closure run left the top at SIGNOFF FAIL on IR drop (1.75% on VDD and
1.78% on VSS against 1%) with six data pins over the 160 ps slew limit, and
staging's own clock slew script at 81.5 ps on the tree's root buffer input.
This record gives the cause of each, the fix and the figures. The rows of
runs/README.rst marked "grid run" come from the closure clone brought
forward to the commits named there.

IR drop at the top
==================

The drop sat at one point, u_staging (296.0, 56.1), the middle of staging.
The sign-off IR session was repeated with PSM on the closure database, with
sign-off's feed points and instance powers and with one layer's resistance
set near zero at a time. The PSM netlist (write_pg_spice) shows how a
partition's current goes in: one node for the partition's VDD pin, joined at
1 mOhm to the two ends and the middle of each M6 pin strap (51 points in
staging) and to the rail ends at its edges. Staging's 71.3 mW therefore
enters the top's grid at those points, and the middle of each 0.288 um M6
strap (1.3 ohm per micron) lay 0.97 um from the nearest V6 via at the 10.8
um M7 pitch, the east end 4.8 um.

==========================================  ==========  ==========
Variant (closure database)                  VDD drop    note
==========================================  ==========  ==========
as signed off                               1.75%       sign-off figure
M7 resistance near zero                     0.80%
M6 resistance near zero                     0.49%
V6 resistance near zero                     1.66%
M7 at half its resistance                   1.38%       no wider M7 is legal
==========================================  ==========  ==========

M7 can be no wider than 0.544 um (its width table), so the pitch is the
lever. The grid was rebuilt on the placed top with three pitches and the
same analysis, the feed points following the M7 straps under the chip's
21.6 um M8 straps:

==================  ========  ========  ===========
M7 pitch, offset    VDD       VSS       feed points
==================  ========  ========  ===========
10.8 um, 2.7 um     1.75%     1.78%     275 / 280
5.4 um, 2.7 um      1.49%     0.98%     545 / 555
5.4 um, 1.35 um     1.17%     1.12%     550 / 555
2.7 um, 1.35 um     0.86%     0.81%     1095 / 1095
==================  ========  ========  ===========

At 5.4 um the figure swings with the offset, because it follows the
distance from the pins' middles to a via. At 2.7 um every such point is
within 1.35 um of an M7 strap, and the top keeps 53% of M7 for signals,
where its routing used 0.7%. The top's grid is now a VDD and VSS pair every
2.7 um (flow/pdn.tcl), and signoff/naos_vd.toml carries the 1095 feed
points of each net that scripts/power_sources.tcl writes.

Slew of the corridor crossings
==============================

All six pins over the limit were far ends of nets that cross from one
corridor to the other, 94 to 97 um of M3 in the 2 um gap beside staging or
in the west column:

=================  ==============  ====================  ========  ==========
Pin                Driver          Route                 Wire C    Slew at SS
=================  ==============  ====================  ========  ==========
wire9639/A         BUFx3           94 um M3, gap         20.6 fF   185.9 ps
wire9707/A         BUFx3           93 um M3, west        21.0 fF   181.4 ps
wire9665/A         BUFx16f         95 um, east column    n/a       165.7 ps
=================  ==============  ====================  ========  ==========

Between the corridors the top has no rows, so repair cannot put a repeater
on such a net, and a stronger driver does not help much (wire9665 is driven
by a BUFx16f): 3.1 kOhm of M3 at 0.22 fF a micron, where the platform's
estimate takes 0.154, sets the slew. A fit of sign-off's extraction against
the routed lengths of 2,688 top nets gives 0.132 fF a micron for M3 on
average, so the excess is the coupling of crossings bundled on neighbouring
M3 tracks. The region adjustment that closed M2 and M3 in the gaps did not
keep them off (the wire beside staging ran on the track at the lane's edge,
x = 236.2 um; why the adjustment let it through was not looked into). M2
and M3 are
now blocked by obstructions over the whole band between the corridors
outside the partitions (flow/global_route_top.tcl), so the crossings go on
M5 in the gaps and columns or on M7 over the partitions. At global route the
top used M3 5.2% (7.2% before), M5 10.8% (7.6%) and M7 2.4% (0.7%), with
setup +2.2 ps against +2.4 ps.

A trial route of the top with that change left one pin over the limit,
wire9678/A at 160.6 ps, a west-column crossing behind a BUFx3. The top's
post-route ECO (flow/eco_route.tcl) now sizes up the buffer or inverter that
drives any pin over 150 ps at SS on the extracted wires. In the trial it
took a BUFx4 and read 146.5 ps.

Staging's clock root
====================

The tree builder puts the root buffers at the centre of their sinks and
leaves the clk port to drive the 80 um wire to them from the north edge.
Behind the SDC's BUFx4 driver that wire's 19 fF gave 81.5 ps at SS at
clkbuf_regs_0_clk/A. The post-route ECO now puts a BUFx12f beside the clock
pin wherever a root input reads over 75 ps, moves the root buffers to its
output and routes both nets again. In staging the whole tree moved one
buffer later and skew did not change. The clock slew script then read 70.9
ps at SS (clkbuf_leaf_133_clk_regs/A), 68.4 ps at TT and 69.4 ps at FF, in
both modes. The first version moved the port to the new net, and sign-off's
structure check failed it (fighting drivers on clk, an undriven buffer
input), since the netlist names the port's net after the port.

Grid run
========

Staging's post-route ECO and finish ran again on the closure run's routed
database, and the top was built again from its floorplan against the new
staging views. The lane is the closure run's.

Staging signed off with SIGNOFF PASS (29 passed): setup +4.5 ps at SS,
hold +0.9 ps at FF (cfg_clip[3] to u_write.beat_clip[3]/D), IR drop 1.34%
on VDD and 1.01% on VSS, worst data slew 159.7 ps, 71.3 mW. Its own scripts
pass: scan shift, four-state reset, cell shares (7.8% SLVT, 0.83% hold
area) and clock slew (70.9 ps at SS).

The top's global route read setup +10.8 ps and hold +6.3 ps after repair,
with no overflow, and the post-route Vt ECO +17.8 ps and +11.6 ps. On the
extracted routing, the post-route ECO sized up three crossing drivers:

============  ===============  ==============  =========  ========
Net           Before           After           Slew       Now
============  ===============  ==============  =========  ========
net7492       BUFx6f           BUFx12          163.3 ps   147.7 ps
net8229       BUFx6f           BUFx8           155.0 ps   148.1 ps
net8300       BUFx3 (SLVT)     BUFx4 (SLVT)    161.9 ps   147.8 ps
============  ===============  ==============  =========  ========

The top then ran to GDS (setup +16.8 ps at SS and hold +6.7 ps at FF in
the flow's final report) and its sign-off ended SIGNOFF PASS with 30 checks
passed: setup +16.8 ps, hold +6.7 ps, IR drop 0.86% on VDD and 0.81% on VSS
at u_staging (limit 1%), worst data slew 149.3 ps at wire9618/A, 203.5 mW,
no DRC marker, mutants 100% (control 95%). Its own scripts pass: scan
shift, reset, cell shares (9.2% SLVT, 2.40% hold area), clock slew (74.4 ps
at SS at clock_south_trunk_1/A) and flat timing (func +16.8 ps setup at SS
and +4.5 ps hold at FF; shift +3384.4 and +4.5 ps).

Worst endpoints of the grid run's final databases (final_timing_SS.rpt and
final_timing_FF.rpt, one corner a session, equal to sign-off's figures):

==========  =========  ==========================  =========================
Level       Check      Worst endpoint              Next
==========  =========  ==========================  =========================
vd_staging  setup SS   +4.5 ps beat_data[62]/D     +4.8 ps beat_data[14]/D
vd_staging  hold FF    +0.9 ps beat_clip[3]/D      +1.5 ps beat_clip[4]/D
naos_vd     setup SS   +16.8 ps cfg_clip[4]/D      +26.0 ps cfg_alpha[1]/D
naos_vd     hold FF    +6.7 ps cfg_data[85]/D      +12.2 ps cfg_data[56]/D
==========  =========  ==========================  =========================

Staging's endpoints are under u_write. The picture in the README is the
top's routed layout from this run.
