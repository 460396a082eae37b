==================================
B0 ECO on the partitions, grid run
==================================

flow/eco_b0.tcl ran on the grid run's routed A0 databases of the lane (the
closure run's) and of staging, with the B0 constraints (hold uncertainty
10 ps, data slew 100 ps). The top's B0 was not run. Figures in the step
table are the session's own, on the A0 extraction for unchanged nets and
global-route estimates for changed ones, until the "routed" step, which
reads the B0 layout's own extraction.

Changes to the script on the way
================================

- A 90 ps slew target took 984 cells in the lane (4.51%, over the 4%
  budget). The target is back at 97 ps, and a second round on the extracted
  routing sizes up the buffers and inverters that still drive a pin over
  97 ps, with their nets and their neighbours' routed again.
- That round first called the resizer, which stopped with RSZ-0074: it
  estimates the nets it changes from global routes that no longer match the
  routed pins. It now uses the driver sizing of flow/corners.tcl, which the
  top's post-route ECO also uses. Its first version looked instances up by
  escaped bus-bit names and stopped on them.
- Hold endpoints that the resizer leaves get a BUFx2 or delay cell in front,
  the fastest that meets both margins in the session's timing.

Lane
====

=============  ========  ========  ==========  ======
Step           Setup SS  Hold FF   Slew pins   Cells
=============  ========  ========  ==========  ======
A0             +15.7     +1.9      1259        23414
slew repair    -21.8     +1.9      0           23786
setup repair   +11.6     +1.9      0           23790
hold repair    +11.6     +3.3      0           23790
routed         +14.3     +1.9      60          23790
routed sizing  +14.3     +1.9      20          23790
=============  ========  ========  ==========  ======

The lane took 376 added and 58 resized cells (1.99% of 21,804) and moved 11
(0.05%). The routed round sized up 19 drivers, and left 15 nets whose
drivers are registers (up to 101.2 ps), which the script does not resize.

Staging
=======

=============  ========  ========  ==========  ======
Step           Setup SS  Hold FF   Slew pins   Cells
=============  ========  ========  ==========  ======
A0             +4.0      -3.8      1057        25468
slew repair    +4.0      -3.8      0           25876
setup repair   +10.1     -3.8      0           25908
hold repair    +10.1     -3.8      0           25918
hold mending   +10.1     -4.5      0           25937
legalized      +1.3      -4.5      0           25937
routed         -29.6     -3.2      27          25937
=============  ========  ========  ==========  ======

Staging took 532 added or resized cells (2.27% of 23,434) and moved 40
(0.17%) before routing. Hold at FF stays short on the cfg inputs, whose registers are
clocked about 23 ps after the mean at FF. The mending step put BUFx2 cells
in front of 19 of them and left five (u_write.beat_alpha[7], [15], [19],
[23] and beat_clip[0]) for want of setup room. Its trials split and rejoin
the endpoint's net, which drops that net's extraction, so the session's
hold and setup after it are estimates without that wire. The routed round
then sized nothing up (27 pins over 100 ps in the session) and rerouted 245
nets. Staging took 469 added and 69 resized cells in all (2.30%).

Sign-off's timing and electrical groups on staging's B0 layout
(``signoff run signoff/vd_staging_b0.toml --only slack,electrical``; the
other groups were not run):

=====================  ===========  ==========================================
Check                  Figure       Worst
=====================  ===========  ==========================================
setup, func, SS        -30.2 ps     cfg_alpha[13] to u_write.beat_alpha[13]/D,
                                    3 endpoints
output setup, SS       -13.3 ps     rec0_data_reg[199]/QN to rec0_data[199],
                                    11 endpoints
hold, FF               -3.6 ps      cfg_alpha[7] to u_write.beat_alpha[7]/D,
                                    5 endpoints (those the mending left)
data slew, SS          112.6 ps     _20029_/C, 28 pins over 100 ps
=====================  ===========  ==========================================

So the mending cells cost the cfg input paths far more setup once placed
and routed than the session's estimate gave, as the A0 flow's delay cells
had done there before, and the slew and setup repair of the routed round
reached neither the output ports nor the pins behind non-buffer drivers.
Staging's B0 is not signed off. What would close it is still to be found;
the cfg inputs' late registers are the common cause of the hold and setup
misses.
