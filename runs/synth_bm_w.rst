Trial synthesis and the choice of BM_W
======================================

The first synthesis of each level counted its cells at the planned
``BM_W = 5``, and two more runs of the same RTL and flow (``make synth-LEVEL``
with only ``BM_W`` changed in ``vd_pkg``) gave the counts at 4 and 6. Cells
are those of the mapped netlist: logic, flops, clock gates, buffers and ties,
macros not counted. The RTL was that of commit 322ce3a.

==========  =======  =======  =======  =======
Level       Target   BM_W 4   BM_W 5   BM_W 6
==========  =======  =======  =======  =======
vd_lane     22,000   16,186   17,471   19,859
vd_staging  19,000   18,755   19,256   20,465
naos_vd     10,000   1,772    1,772    1,772
slice       117,000  85,271   90,912   101,673
==========  =======  =======  =======  =======

``BM_W = 6`` comes nearest: the lane, which counts four times, is 2,141
cells under its target against 4,529 at 5, staging is 1,465 over against
256, and the slice is 15,327 under against 26,088. So ``BM_W`` is set to 6,
with 224-bit records and 11-bit path metrics. The top stays far under its
planned 10,000 cells because its function (input and output registers, the
configuration decoder, the merge and the reset) needs no more. Repeaters on
the long top-level nets and scan add to it after placement. Nothing was added
to reach a size.

SLVT shares at synthesis were 15 to 17% in the lane and 7 to 11% in staging,
under the limit of 35%, and are measured again after placement.
