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
gated-clocks-probe CHECK_STAGE=4_cts``)::

  probe: u_reorder.u_ram/wclk moved onto sram_clock_tap_net_2, the gate's clock net
  FAIL gated_clocks: u_reorder.u_ram/wclk shares its buffer sram_clock_tap_2 with other loads
  FAIL gated_clocks: 2 gated SRAM clock pins, 3 expected
  FAIL gated_clocks: 3 free SRAM clock pins, 2 expected
  PASS gated-clocks-probe: the check fails the probed lane
