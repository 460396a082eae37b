=========================================
First full pass: partitions rebuilt, top
=========================================

Every level was built from a clean checkout by ``make signoff`` (the
release run), after the fixes that the first routed sign-off of the
partitions called for, and after trials of the top's clock in a work area
(runs/top_clock.rst). Setup is at SS and hold at FF with the flow
constraints unless a sign-off figure is named.

Fixes from the first routed sign-off
====================================

=================================  ==========================================  =======================
Miss                               Cause                                       Fix
=================================  ==========================================  =======================
27 lane and 896 staging port nets  output flops named after their port bit,   flops take ``_reg``
with partial parasitics, power     so the parasitics reader took the port      (flow/synth.tcl)
and IR stopped                     net's nodes ``NET:N`` for instance pins
M4.S.2 at the west record pins     M5 strap via pads 8 nm from the 0.24 um     first M5 strap at
(10 and 18 markers)                pin ends                                    0.6 um (flow/pdn.tcl)
lane setup -37 ps, scan_in to SI   flow gave scan_in 9 cycles, func 1, and     scan_in keeps one
through an HB4                     hold repair spent the difference            period in the flow
staging slew 177.5 ps, setup       no repair after routing                     margins at global
-4.6 ps, hold +2 to +3 ps                                                      route; post-route ECO
=================================  ==========================================  =======================

The post-route ECO (flow/eco.tcl and eco_apply.tcl) swaps cells to a
faster Vt of the same footprint only, on the extracted routing, with a
35 ps setup margin, because the flow's extraction read the lane's setup
25 ps better than sign-off's (+19 against -6.3 ps). Two earlier forms
failed. A repair that also sized and buffered had to route 89 nets again,
and the router restarted from 260,000 markers. The resizer's own swaps,
done in the session that finds them, dropped the wires of the swapped
cells' nets (332 partial nets on the lane), so a second session now swaps
the masters on the routed database and stops if any net lost its wires.
That session saves the database before extraction, which drops the
router's patches (7,600 min-area and corner markers on the trial top).

Partitions
==========

==========  ============  =========  ========  =========  ==========  ==========
Level       Stage         WNS (ps)   TNS (ps)  Hold (ps)  Hold cells  Area (um2)
==========  ============  =========  ========  =========  ==========  ==========
vd_lane     tree          -19.2      -41.6     +4.4       536         3106.5
vd_lane     global route  -3.2       -3.2      +1.6       647         3117.4
vd_lane     routed        +19.2      0         -8.7       647         3117.4
vd_lane     ECO, 166 Vt   +32.0      0         -8.7       647         3117.4
vd_staging  tree          -5.8       -53.7     +9.9       236         3019.0
vd_staging  global route  +5.9       0         -5.5       264         3032.8
vd_staging  routed        +47.2      0         -3.3       264         3032.8
vd_staging  ECO, none     +47.2      0         -3.3       264         3032.8
==========  ============  =========  ========  =========  ==========  ==========

Routed figures are the flow's own extraction, whose hold reads 10 to 16 ps
worse than sign-off's. Global route had no overflow (lane 19.7%, staging
21.2% of the M1 to M6 resources) and detailed route ended with no marker
(46 and 49 minutes at 4 threads).

Own checks on the rebuilt partitions: SLVT share 15.3% (lane) and 5.1%
(staging), hold buffers 2.00% and 0.98% of cell area, and clock slew at SS
69.1 ps in the lane. Staging's clock slew at SS is 85.2 ps at two SRAM
clock tap inputs (``sram_clock_tap_14/A`` and ``_15/A``, limit 80 ps): the
tap choice weighs wire at only 0.1 ps a micron, so these taps hang from a
level-2 tree net far away.

Top
===

The top was placed against the partitions' routed views and built with
the scripted clock of runs/top_clock.rst (two trunks, goal about 580 ps at
SS, items spread over 17 ps). Its flow stages:

=============  =========  ========  =========  ==========  ==========
Stage          WNS (ps)   TNS (ps)  Hold (ps)  Hold cells  Area (um2)
=============  =========  ========  =========  ==========  ==========
placed         +73        0         n/a        n/a         661
tree           +122       0         +12.7      178         646
global route   -6.0       -7.9      +9.9       207         700
routed, ECO    no swap    0         -10.1      207         700
=============  =========  ========  =========  ==========  ==========

Global route had no overflow: 12.8% of the M1 to M7 resources, M4 21.3%,
M6 12.1%, M7 0.5%. Detailed route took 30 minutes to no marker. A trial
that repaired the top's data slew to 110 ps in the flow, to cure the slew
of the nets that cross between the corridors, strung BUFx2 repeaters along
the corridor nets and took global route from +9 to -65 ps (TNS -1,547 ps),
so it was undone.

Sign-off
========

===========  ============  =========  =========  ===========================
Level        Verdict       Setup SS   Hold FF    Open
===========  ============  =========  =========  ===========================
vd_lane      OPEN          +7.1 ps    +7.4 ps    power, ir
vd_staging   OPEN          -17.1 ps   -18.8 ps   power, ir, slack, electrical
naos_vd      OPEN          +4.4 ps    +9.2 ps    power, ir, electrical, levels
===========  ============  =========  =========  ===========================

Staging's and the top's verdicts are from their runs made again after the
partitions' had ended (README, Status). DRC found no marker at any level in
the windows that the deck sampled (36 of 110, 36 of 120 and 144 of 720).

Worst paths at SS (setup) and FF (hold), mode func, from the sign-off runs'
timing/func/CORNER reports:

::

  vd_lane     setup  rec_slot to u_bm_acs.g_survivor[0].in_bank0           +7.1 ps
  vd_lane     hold   scan_in[2] to u_bm_acs.in_valid                       +7.4 ps
  vd_staging  setup  rec0_data_reg[37]/QN to rec0_data[37] (output)       -17.1 ps
  vd_staging  hold   cfg_alpha[22] to u_write.beat_alpha[22]/D            -18.8 ps
  naos_vd     setup  u_ingress.beat_cfg to cfg_clip[5]                     +4.4 ps
  naos_vd     hold   cfg_alpha[5] to u_staging                             +9.2 ps

Staging's output path, as sign-off times it::

     0.2181 ^ rec0_data_reg[37]/CLK (SDFHx1_ASAP7_75t_R)
     0.3431 v rec0_data_reg[37]/QN (SDFHx1_ASAP7_75t_R)
     0.3793 ^ _29619_/Y (INVx1_ASAP7_75t_R)
     0.4361 ^ output7266/Y (BUFx2_ASAP7_75t_R)
     0.4385 ^ rec0_data[37] (out)
    -0.8610    0.4213   output external delay, from the mean arrival 0.206
    -0.0171   slack (VIOLATED)

The register is clocked 12 ps after the mean and its output path is RVT. The
flow read this path at +47 ps, so the ECO swapped nothing; a Vt swap of the
inverter and output buffer would cover it. Why the flow's two-corner
session reads port paths so differently from sign-off's one-corner
sessions is not yet known.
