=====================================
Flow against sign-off timing
=====================================

The flow judged its routed databases on figures that sign-off did not
share. On the release databases of 3b399f4 the flow's last report (the
post-route ECO session, SS and FF loaded together) and sign-off read:

==========  ==============  ==============  ==============  ==============
Level       Setup SS, flow  Setup SS, so    Hold FF, flow   Hold FF, so
==========  ==============  ==============  ==============  ==============
vd_lane     +32.0 ps        +7.1 ps         -8.7 ps         +7.4 ps
vd_staging  +47.2 ps        -17.1 ps        -3.3 ps         -18.8 ps
naos_vd     +276.6 ps       +4.4 ps         -10.1 ps        +9.2 ps
==========  ==============  ==============  ==============  ==============

Cause
=====

The port budgets count from the mean register clock, and the SDC's
``at_mean_arrival`` picks the register nearest that mean at the moment the
SDC is read. The flow read its SDC right after the database, before the
wire RC was set and before any parasitics, so the reference register was
chosen on bare clock cells. Sign-off reads the SPEF first. With everything
else equal (staging's routed database, sign-off's own SS SPEF, the func
SDC, one corner) the worst output path gave:

=====================================  ==========================  =========
Order in the session                   Reference register          Slack
=====================================  ==========================  =========
SDC, then SPEF                         ``...g_coset[0].above[7]``  -5.7 ps
SPEF, then SDC (as sign-off)           ``...g_pick[3].pick[3]``    -17.2 ps
=====================================  ==========================  =========

The flow's own extraction gave the same -17.15 ps as sign-off's SPEF, so
extraction is not part of the gap.

Fix
===

Every session that judges or repairs routed timing now reads the
parasitics first and the SDC after them (``read_constraints_after_tree``
after each extraction or global-route estimate, the wire RC before the
first SDC read, and the partitions' views read their SPEF first). The
post-route Vt ECO times SS alone, and ``flow/final_timing.tcl`` writes the
final setup at SS and hold at FF, one corner a session, with the func SDC.

Run on the same release databases, the new final report equals sign-off to
the tenth of a picosecond:

==========  ==================  ==================
Level       Setup SS, flow/so   Hold FF, flow/so
==========  ==================  ==================
vd_lane     +7.1 / +7.1 ps      +7.4 / +7.4 ps
vd_staging  -17.1 / -17.1 ps    -18.8 / -18.8 ps
naos_vd     +4.4 / +4.4 ps      +9.2 / +9.2 ps
==========  ==================  ==================

ECO margin
==========

The post-route ECO carried 35 ps of setup margin to cover the old gap. It
now carries 5 ps. What remains between the ECO session and sign-off is
the fill, which adds no signal parasitics, and the router's patches,
which the extraction drops, so the gap on the same routing is nil and the
5 ps only covers those patches.

Not checked
===========

The CTS and global-route sessions still load SS and FF together, since
they repair setup and hold in one pass. Their port paths now use a
reference chosen on the estimated parasitics, which the routed figures
above do not measure.
