===========================
Naos-VD detector slice plan
===========================

Naos-VD is one slice of a coherent optical DSP. It takes three 4D symbols
per cycle at 900 MHz from carrier recovery on its west edge, detects them
with an 8-state rate-2/3 trellis decoder that does per-survivor processing
over a 1+αD channel, and hands three 7-bit decisions per cycle to the FEC on
its east edge. This document is the specification. The ports and registers
are in the interface specification, Naos-VD interface. The reference model
implements the function below bit for bit.

The single sizing parameter is ``BM_W``, the branch-metric width, set in
``vd_pkg``. It was set to 6 after trial synthesis, which brought the cell counts nearest
their planned sizes (the record of that trial is in runs/). Figures below are
given for ``BM_W = 6``.

Function
========

Symbols and samples
-------------------

A 4D symbol is a point of dual-polarization 16QAM. Each of its four
dimensions (XI, XQ, YI, YQ, numbered ``d = 0`` to ``3``) carries one of four
levels ``l = 0..3`` with the amplitude

.. math:: v(l) = 32 l - 48 \in \{-48, -16, 16, 48\}

so the level spacing is 32 sample units. A sample is an 8-bit two's
complement number. Symbol ``k`` of an input beat (``k = 0`` is the oldest)
sits in ``in_data[32k+31:32k]`` and its dimension ``d`` in bits
``[32k+8d+7:32k+8d]``.

Code and subsets
----------------

The 256 points are split into eight subsets of 32. The 1D coset of a level
is its low bit ``b = l mod 2``. A 4D coset is the vector ``c = (b0, b1, b2,
b3)`` of the four 1D cosets. Subset ``s`` (3 bits) is the union of the two
complementary 4D cosets

* ``c0(s) = (s[0], s[1], s[2], 0)``
* ``c1(s) = (not s[0], not s[1], not s[2], 1)``

A point of subset ``s`` is named by its 5-bit index ``i``. ``i[4]`` selects
the coset (0 for ``c0``, 1 for ``c1``) and ``i[d]`` for ``d = 0..3`` is the
high bit of the level in dimension ``d``, so that ``l_d = 2 i[d] + b_d``.

The encoder has eight states ``σ`` (3 bits) and takes seven information bits
per symbol, ``q[6:0]``. With ``u = q[6:5] xor σ[2:1]`` it sends subset
``s = {q[6:5], σ[0]}`` and index ``i = q[4:0]``, and moves to state
``σ' = {σ[0], u[1], u[0]}``. Each state has four successors and four
predecessors. The predecessors of ``σ'`` are ``{p[1], p[0], σ'[2]}`` for the
predecessor number ``p = 0..3``, and the branch from predecessor ``p`` carries
the subset ``{σ'[1:0] xor p, σ'[2]}``.

The detector's output for a decided point is its label from the subset
table, which maps the address ``{s, i}`` to a 32-bit entry. Bits ``[6:0]`` of
the entry are the label and bits ``[14:7]`` are the four levels (dimension
``d`` in ``[8+2d:7+2d]``) for use by the chip. Bits ``[31:15]`` are stored but
not used. The reference table gives each point the label ``{s[2:1], i}``, so
that the labels equal the information bits ``q``.

Channel
-------

The model's channel is ``y_d(t) = sat8(v(l_d(t)) + floor(a_d v(l_d(t-1)) / 64)
+ n)``, with Gaussian noise ``n``, per-dimension coefficient ``α_d = a_d / 64``
(``a_d`` 6 bits unsigned) and saturation to 8 bits. The detector assumes the
previous level 0 before the first symbol of every window.

Pre-slicer
----------

For every symbol, staging computes a record of 32 entries, one for each
dimension ``d``, 1D coset ``b`` and candidate previous level ``p``. The
window's α and clip level are used. With integer arithmetic:

#. ``t = (a_d (2p - 3)) >>> 2`` (arithmetic shift, so rounding is to minus
   infinity), the ISI of a previous level ``p``.
#. ``z = y_d - t`` (10 bits signed).
#. ``n = 1`` when ``z >= 32 b - 16``, else 0. This is the nearest point of
   coset ``b`` (``l = b + 2n``). A tie goes to the upper point.
#. ``e = z - v(b + 2n)`` and ``m = min(|e|, 63)``.
#. ``dist = min((m * m) >> (9 - BM_W), clip)``, ``BM_W`` bits.

Entry ``j = 8d + 4b + p`` of the record holds ``{n, dist}`` in bits
``[(BM_W+1) j + BM_W : (BM_W+1) j]``, with ``n`` on top. The record has
``32 (BM_W + 1)`` bits, 224 at ``BM_W = 6``. The cap of 63 on ``|e|`` never
changes ``dist``, because ``63² >> (9 - BM_W)`` exceeds every clip level for
``BM_W`` from 4 to 6.

Add-compare-select
------------------

Each survivor ``σ`` keeps a path metric ``PM[σ]`` of ``W = BM_W + 5`` bits,
which wraps, and the levels ``L[σ][d]`` of the point last decided on its path.
A window starts with ``PM = 0`` and ``L = 0`` for every survivor. One step
takes one record:

#. For every survivor ``σ`` and 4D coset ``c``, the coset metric
   ``D_σ(c) = Σ_d dist(b_d, L[σ][d])`` of the entries in dimension ``d`` for
   coset bit ``b_d`` and previous level ``L[σ][d]``.
#. For the four subsets ``s`` with ``s[0] = σ[0]``, the subset metric is
   ``min(D_σ(c0(s)), D_σ(c1(s)))``. The select bit is 1 only when
   ``D_σ(c1) < D_σ(c0)``.
#. The candidate of the branch from ``σ`` to ``σ'`` is ``PM[σ]`` plus its
   subset metric, modulo ``2^W``.
#. Each state ``σ'`` compares its candidates from ``p = 0..3``. With the
   modular order ``x < y`` when ``(x - y) mod 2^W >= 2^(W-1)``, it takes the
   winner of ``p = 0`` against 1 and of 2 against 3, each keeping the lower
   ``p`` on a tie, and then the winner of those two, keeping the first on a
   tie. The smallest candidate with the lowest ``p`` wins.
#. ``PM[σ']`` becomes the winning candidate. The survivor word records for
   ``σ'`` the predecessor ``p`` and the index ``{sel, n_3, n_2, n_1, n_0}`` of
   the winning branch, and ``L[σ'][d] = 2 n_d + b_d`` of the winning coset.

State ``σ'`` occupies bits ``[7σ'+6:7σ']`` of the 64-bit survivor word, the
predecessor in the low two bits. Bits ``[63:56]`` are 0.

The metric spread is at most two steps of the largest branch metric,
``8 (2^BM_W - 1)``, and candidates spread by one more branch metric, 756 at
``BM_W = 6``, under ``2^(W-1) = 1024``. So the modular order is exact.

Traceback
---------

At the last step of a window the best state is found by a scan: start with
``σ = 0`` and take each ``σ = 1..7`` whose metric is smaller in the modular
order. From there the traceback walks back one step per survivor word. At
step ``t`` with state ``σ`` it reads ``(p, i)`` of ``σ``, forms the subset
``{σ[1:0] xor p, σ[2]}``, looks up the label of ``{s, i}`` and moves to
``{p[1], p[0], σ[2]}``. Only steps in the decided part of the window give a
decision.

Blocks and windows
==================

A stream starts with the first data symbol after reset or after a close.
Its symbols are numbered from 0. Block ``n`` of the stream decides symbols
``96n`` to ``96n+95`` over a window of symbols ``96n-16`` to ``96n+111``.
Block 0 has no warm-up, so its window is symbols 0 to 111. A window opens
when its first symbol is sampled and is complete when its last symbol is.
A window has ``W`` warm-up steps (16, or 0 for block 0), and when complete
96 decided and 16 tail steps.

Windows are numbered across streams by a block counter ``G`` that counts
every window opened since reset. Window ``G`` goes to lane ``G mod 4`` and to
slot ``(G div 4) mod 2`` of that lane, its samples to window slot
``(G div 4) mod 4`` of the lane's buffers, and its decisions leave in order of
``G``.

Closing
-------

Staging closes every open window at its last received symbol when any of
these happens at the input pins:

* a flush configuration beat,
* ``F = 37`` consecutive cycles without a data beat while a window is open,
* a window runs out of input credit.

A window that has received ``k`` of its symbols then has ``S = k`` steps,
``D = max(0, min(k - W, 96))`` decided steps and ``k - W - D`` tail
steps. ``D`` can be zero, for a window closed inside its warm-up, and the
block is then empty: it still travels through its lane and the merge, with
no decision. Because every stream starts at a beat boundary and a close falls
between beats, ``D`` is always a multiple of 3. The next data symbol starts a
new stream, and its window is block 0 of that stream with the next ``G``.

Input credit keeps every decision within the latency limit however the
input is spaced. A window's credit starts at ``E = 40`` in the cycle in which
its first decided symbol is sampled. In every later cycle it loses 1 and
gains 2 for each symbol of the window in that cycle's beat. It saturates at
511. A window whose credit reaches 0 before it is complete is closed in that
cycle, together with every other open window. Because the add-compare-select
runs one step in two cycles, the credit is the number of cycles that the
window's last step can still wait for input, and ``E`` is the latency margin
derived below.

A full window holds its lane slot for 256 cycles, and a window closed early
holds it only for the steps it has. A window must not open before the window
eight openings earlier, which used the same slot, has run its remaining
steps, or it waits for its slot and the output of a full-rate stream loses
cycles. While a stream runs on, this means that any eight consecutive
openings span at least 256 cycles. After a credit close the span can be
shorter (226 cycles in the 1.1 simulations), because the closed window has
fewer steps to run, and only the rule in steps holds there. Simulation found
it kept in every case, and a proof of it did not converge (Naos-VD design
review, SR-7). Within a stream
blocks open 32 cycles apart, except blocks 0 and 1, which open 26 apart
because block 0 has no warm-up. A restart must make up those 6 cycles. So
after a flush beat the next data beat must come at least ``R = 38`` cycles
later, unless a reset comes between them. ``F`` is 37, so that the first
data beat after a timeout comes at least 38 cycles after the last opening
too. Every restart then adds at least 6 cycles to its eight-window span and
every stream start takes at most 6.
With ``R = 32`` a stream stopped two beats into a window's warm-up and
restarted at full rate left one block up to 4 cycles late (bench
``restart``). A credit close comes at least 40 cycles after the opening of a
stream's first window, and otherwise only when the input is too slow to open
windows faster than the lanes take them.

A gap shorter than ``F`` can still cost latency. At the worst position, just
after a block's first decided beat, a gap of ``g`` cycles stalls the
add-compare-select by ``g - 30`` cycles, 6 at ``g = 36``, well inside the
margin of 20.

Configuration
-------------

A beat with ``in_cfg`` high carries no symbol. ``in_data[95:92]`` is the
operation:

======  ===========  ===========================================
Code    Operation    Payload
======  ===========  ===========================================
0       none
1       α            ``a_d`` in ``in_data[6d+5:6d]``, ``d = 0..3``
2       clip         level in ``in_data[BM_W-1:0]``
3       table write  address ``in_data[39:32]``, entry ``in_data[31:0]``
4       flush
5-15    none         ignored
======  ===========  ===========================================

Bits outside an operation's payload are ignored. After reset α is 0 for
every dimension and the clip level is ``2^BM_W - 1``. A window uses the α
and clip level in force when its first symbol is sampled, so a change
applies from the next window opened after the beat. The subset table is
not cleared by reset and must be written before the first data beat.

Table writes go to all four lanes, and the top decides once for all of
them whether a table beat is taken, by its timing at the input alone. A
table beat is taken when no data beat came in the 520 cycles before it, or
when it comes at least 240 cycles after the last table beat taken, and is
otherwise refused by every lane. So the table can be loaded at full rate
after reset or after the data stops, and rewritten in traffic at one entry
in 240 cycles (a whole table in 61,440 cycles). The traceback keeps
priority on the table port. Each lane queues up to 8 writes and issues
them in cycles with no table read, and the spacing of 240 cycles keeps
every queue from filling, however the traffic runs and closes. A taken
write is in every lane's table within 1,953 cycles, and a decision of a
window in traceback meanwhile may use the old or the new entry. Naos-VD
interface, Table beats and Free table cycles, gives the exact rule and
derives the spacing and the landing bound. To change the whole table at
once, flush, let 520 cycles pass without data, write the entries back to
back and resume.

Reset
-----

``rst_n`` is active low and synchronous. The top registers it at the west
edge and hands that register's output to every partition and top unit, and
each partition registers it twice more before its own fan-out. The
partitions therefore leave reset 3 cycles after the pin, in the cycle in
which the first beat after reset reaches staging, so that beat is taken.
Another stage in the top would make staging leave reset one cycle after
that beat and lose it. ``rst_n`` must be held low for at least 10 cycles.
That covers these 3 stages, the 5-cycle path of a beat already in flight
from the pins to staging and from the lanes to the merge, and the table
writes still queued in the lanes, which go to the tables while reset holds
the tracebacks, one per cycle, before the queues clear after 9 cycles of
reset. A beat sampled while ``rst_n`` is low is ignored, and the beat
sampled with the first high ``rst_n`` is taken. Reset clears every window,
the block counter, α, the clip level, the admission of table beats and the
merge, and empties the write queues into the tables. It does not clear the
memories, whose contents are never read before they are written.
``out_valid`` may carry one more beat in the cycle after ``rst_n`` is first
sampled low, and none after it until decisions of data taken after the
reset. Scan shift leaves the subset table undefined, so it is written again
after scan as after power-up.

Pipeline and latency
====================

Latency is counted from the cycle a symbol is sampled at the input pins to
the cycle its decision is on the output pins.

=============================================================  ======
Stage                                                          Cycles
=============================================================  ======
input pins to the first record of the window in the lane       10
less the head start of the warm-up (96n-16 ahead of 96n)       -5
add-compare-select over 128 steps                              256
traceback to the decision of symbol 96n                        228
reorder buffer to output pins                                  10
slot alignment                                                 1
total                                                          500
=============================================================  ======

At full rate, that is with a stream's data beats in consecutive cycles
whatever came before it, every symbol's latency is at most 500 cycles and
the output has no gap.

Each lane releases a block's decisions on a fixed grid from its first
record (Naos-VD interface, Decisions). A block without warm-up, whose
traceback ends 26 cycles earlier than a full one, is held until its grid
cycle, so that the output of a stream has no gap at its second block. The
staging marks with ``recK_align`` the windows whose first record found its
slot's cycle without waiting, and those are released one cycle later, so
that blocks of the two slots stand on one grid (DR-4).

When input is late the last step of a window with ``k`` symbols can start no
later than ``E + 2 (k - W - 1)`` cycles after the first decided symbol plus
the 10 cycles to the lane. The traceback then takes ``2 (k - W) + 4``
cycles and the output 11 more. For ``k = 128`` and ``E = 40`` the worst case
is ``40 + 222 + 10 + 228 + 11 = 511`` cycles, inside the limit of 520.

Floorplan
=========

The slice is a strip of 561.6 by 112.32 um, five times as long as it is
high. Its height is set by the neighbouring slices, which abut on the long
edges, so no signal pin sits on the north or south edge. Input, clock, reset
and scan-in pins are on the west edge, and output and scan-out pins on the
east edge. The clock pin is in the middle of the west edge. Every other pin
sits at the height of one of the corridors, whose rows hold the port
registers at both ends of the strip.

Staging sits in the middle because the records are the widest traffic, 768
bits per cycle against 98 input bits. From west to east the strip holds the
input column, lane 0 and lane 1 (both mirrored, MY), staging, lane 2 and
lane 3 (R0) and the merge column. The end columns have no rows. Lanes 1 and
2 take their records straight from staging's edges across the gaps beside
it. Records for lanes 0 and 3 run in the 10.8 um corridors along the north
and south edges over lanes 1 and 2, and enter through 6.4 um channels, the
low half of the bits from the south corridor and the high half from the
north. Over lane 1 the corridors carry about 423 signals at
``BM_W = 6``, so each corridor is budgeted at about 215 signals on M4 and M6
(364 tracks, under 60%). Every crossing is registered at both ends. The
decisions of lanes 0 and 1 travel over 300 um to the merge and get a
register midway.

Inside the lane the two survivor memories are stacked at the outer edge with
their pins facing the logic, the add-compare-select cluster sits at the inner
edge next to the record pins, and the traceback, subset table and reorder
buffer lie between. Staging puts each lane's two buffers and pre-slicer on
the side of that lane's records.

Level sizes
-----------

The specification estimated about 22,000 cells for a lane, 19,000 for
staging and 10,000 for the top's own logic, or 117,000 for the slice with
its four lanes. The release run (build scripts of 3b399f4, ``BM_W = 6``)
gives the counts below. Synthesis counts the mapped netlist, and the routed
count is the final netlist less taps and fill, which is sign-off's
``placed_cells`` figure. Neither counts SRAMs or partitions. The columns
between them are what the physical flow adds: clock tree buffers, hold
cells, buffers beyond those of synthesis (port, repair and long-wire
buffers) and tie cells beyond synthesis's shared ones.

==========  ========  =========  =====  =====  =======  =====  =======
Level       Estimate  Synthesis  Clock  Hold   Buffers  Ties   Routed
==========  ========  =========  =====  =====  =======  =====  =======
vd_lane     22,000    20,027     306    647    458      86     21,524
vd_staging  19,000    20,356     345    264    1,619    510    23,094
naos_vd     10,000    1,771      315    207    3,408    -1     5,700
slice       117,000   102,235    1,884  3,059  6,859    853    114,890
==========  ========  =========  =====  =====  =======  =====  =======

The lane holds 2,235 flops. About 1,100 of them belong to the
add-compare-select with its path metrics and survivor words, 438 to the
traceback, 413 to the subset table's port, 213 to the reorder buffer and its
packer, and the rest to the decision outputs and window control. Its logic
is mostly the add-compare-select, which picks each survivor's record
entries, sums the coset metrics and compares four candidates for each of
eight states in each slot. Synthesis comes 9% under the estimate, and the
flow adds 7%, most of it hold cells and the clock tree.

Staging holds 2,822 flops: 1,604 in the four stage readers and pre-slicers,
296 in the write side, 920 in the record outputs (224 data and 6 control
bits for each lane) and two for the reset. Synthesis comes 7% over the
estimate, mostly because ``BM_W = 6`` widens every record to 224 bits. The
trial synthesis at ``BM_W = 5`` gave 19,256 cells (runs/synth_bm_w.rst).
The flow adds 13%, mostly the 924 output buffers at the record pins and
512 tie cells that hold the register files' write masks at one.

The top holds 508 flops: the input and sample registers and the
configuration decoder (about 270), the merge with its output registers
(238) and the two reset registers. That function takes 1,771 cells, and
the estimate of 10,000 was far above it. Nothing was added to reach a size.
The flow then adds 3,929 cells, nearly all of them repair buffers on the
corridor nets, which it cuts every 80 um, and the clock trunks with their
balancing chains.

The corrected sizes are therefore about 21,500 cells for a lane, 23,100 for
staging and 5,700 for the top, 114,900 for the slice, which is 2% under the
specification's 117,000. Staging is about 4,100 cells over its estimate,
and the top, even with its repeaters, about 4,300 under.

Main sizes
----------

The partitions are sized from their first placement, with scan flops in and
placement repair done, at 52% utilization in the lanes and 50% in staging,
counting standard cells, taps and macros over the core (DR-6). Both are
90.72 um high, which leaves the top its two 10.8 um corridors in a die of
112.32 um. The placed figures at ``BM_W = 6`` give:

==========  ==============  ============  =========  ============
Level       Standard cells  Macros (um²)  Core um²   Width (um)
==========  ==============  ============  =========  ============
vd_lane     2,959 um²       1,990         9,608      106.54
vd_staging  2,908 um²       2,247         10,431     115.67
==========  ==============  ============  =========  ============

The strip is five times its height, 561.6 um. Four lanes and staging take
541.84 um of it, which leaves 19.76 um for the columns, channels and gaps
below. Partitions sit on M5 tracks, so each space comes out up to 0.04 um
wider than its setting, and the merge column takes the rest.

============================  ==========  =====================================
Space, west to east           Width (um)  What crosses between the corridors
============================  ==========  =====================================
input column                  2.01        the clock from its pin, and two or
                                          three nets
channel, lanes 0 and 1        6.40        lane 0's records, about 115 from
                                          each corridor
gap, lane 1 and staging       2.04        about 30 nets of the configuration
                                          logic
gap, staging and lane 2       1.02        a few nets
channel, lanes 2 and 3        6.40        lane 3's records, about 115 from
                                          each corridor
merge column                  1.89        none
============================  ==========  =====================================

There are no rows between the corridors, and the global router sees no free
track over a partition on any layer, M7 included. Every net that crosses from
one corridor to the other therefore goes down one of these spaces on M5 or
M7. Staging's window parameter and scan pins are on its south edge at the
west end, and the configuration logic that drives them is placed in both
corridors, so the gap west of staging is the wider one. Routing adds 8 to 24% of cell area,
which the free area inside each partition takes. The partition sizes stand
in the flow's settings and the runs that fixed them in runs/, and the strip
in flow/strip_settings.tcl.

Clocking
========

There is one clock port, ``clk``, in the middle of the west edge. In mode
``func`` it runs at 1.111 ns and ``scan_en`` is 0. In mode ``shift`` it runs
at 10 ns and ``scan_en`` is free. A trunk placed by script runs in the north
corridor from the pin to the centre of staging and splits into equal east and
west branches, so lanes 0 and 3, and lanes 1 and 2, see the same delay. Each
partition builds its own tree from its clock pin, and the top balances the
partitions' insertion delays from their timing views. SRAM clock pins join
the register tree, tapped about 40 ps early, which gives their inputs hold
margin and their reads the same 40 ps. From release 1.2 every SRAM clock pin
but the survivor memories' is behind a clock gate on its port's enable, and
its tap feeds the gate (Power, Gated SRAM clocks).

The top's clock is built by script (flow/cts_top.tcl). The trunk runs from
the pin up the input column and along the north corridor to the split above
staging's centre, one BUFx16f every 75 um, and equal branches of BUFx16f at
most 50 um apart run from there to both ends of the strip. Each partition's clock
pin is fed from the split, and the top's registers are grouped by corridor
and 50 um of strip, each group with a root buffer and a subtree of its own
from its nearest branch buffer. Between tap and load, a chain of delay
stages and carrying buffers sets every item's arrival, so that the mean
arrival at the registers behind every partition pin (its pin arrival plus
the insertion delay that its views report) and behind every group is the
same at SS. The trunk, branches and carrying buffers are SLVT, which keeps
the common insertion short: the 5% derate on either side of a path grows
with it. The south corridor's groups hang from a second trunk, which leaves
the pin's first buffer along the south corridor to a split and branches of
its own, because there are no rows between the corridors and a clock wire
crossing there reached 100 ps of slew.

The port registers are balanced with every other register, like the
partitions. The port budgets count from the mean clock arrival, so their
insertion delay does not enter the 445 ps and 555 ps budgets, and the
sign-off port skew check holds a port register within 5% of the period of
that mean.

Every register is a scan flop. Each partition has four chains and the top two
of its own, 22 in all (``scan_in[21:0]``, ``scan_out[21:0]``). Clock gates
take ``scan_en`` as test enable, so that shift clocks every register.

The chains of lanes 2 and 3 start at the west edge and those of lanes 0 and
1 end at the east edge, so at the top ``scan_in`` and ``scan_out`` cross up
to 560 um, which one functional period does not carry. Mode ``func`` gives
them no setup check, and this is why it is safe. With ``scan_en`` at 0 every
scan flop loads D. ``scan_in`` drives only SI pins of chain heads, directly
at the top and through the partitions' ``scan_in`` pins inside them (the scan
stitch connects nothing else, and the scan shift simulation passes the
chains pin to pin), so no register captures anything from ``scan_in`` in
func. ``scan_out`` is read only in shift, and nothing inside the slice reads it.
Every run of the top-level testbench drives ``scan_in`` with a new random
value in every cycle, with ``scan_en`` at 0, and checks the decisions bit for
bit. In RTL ``scan_in`` reaches nothing, but in sign-off's gate-level runs on
the netlists of every level it reaches the chain heads, so those runs are
the testbench check of this false path. Mode ``shift`` times both at the
10 ns scan clock, and both keep their hold check in func. The partitions
time their scan ports in func at the crossing budget, which they meet.

Power
=====

Supply grid
-----------

Partitions route signals and supply on M1 to M6, with rails on M1 and M2 and
straps on M5 and M6, and have their supply pins on the M6 straps. The top
adds M7 straps over the whole die that join the partitions' pins, 0.544 um
wide (the widest M7 width that the technology allows) with a VDD and a VSS
strap every 2.7 um. The pitch is set by the partitions' pins. A 0.288 um M6
pin has 1.3 ohm per micron, and the IR analysis draws a partition's current
at the middle and both ends of each pin, so the distance from those points
to the nearest M7 via counts. At a 10.8 um pitch it was up to 4.8 um and
the top read 1.75% of drop over staging, while a 2.7 um pitch read 0.86%
on the same placed database. The chip's
M8 grid feeds the slice where its straps cross ours, one VDD and one VSS strap
every 21.6 um, and the static drop is computed with feeds at those points
only. The drop limit of 3% per rail is shared as 2% inside each partition and
1% in the top. The SRAMs draw 2.5 mW (256x64, 128x64) or 1.5 mW (256x32,
64x64).

Consumption
-----------

Sign-off's power check (TT, activity of the workload run, extracted
parasitics) read release 1.1 as below, in mW. The first figure of each level
is over the whole run, the second over its full-rate part, from the first
output beat (856.026 ns) to the last data beat (4855.626 ns), which is 3600
cycles. The whole run also holds reset, 256 table beats and about 765 idle
cycles at its end, where a gated clock costs nothing, so it would credit
gating with cycles the chip does not have in service. Power is judged in the
full-rate window from release 1.2 on. Leakage is also counted in the groups.

.. list-table::
   :header-rows: 1

   * - Level
     - Total, whole run
     - Total, window
     - Macros
     - Combinational
     - Sequential
     - Clock
     - Leakage
   * - vd_lane
     - 31.5
     - 33.46
     - 20.70
     - 8.74
     - 2.61
     - 1.41
     - 0.55
   * - vd_staging
     - 71.3
     - 72.86
     - 59.85
     - 7.25
     - 3.87
     - 1.89
     - 1.06
   * - naos_vd, own logic
     - 5.7
     - 6.33
     - 0
     - 3.86
     - 0.76
     - 1.72
     - 0.02
   * - naos_vd
     - 203.0
     - 213.04
     - staging and 4 lanes
     -
     -
     -
     -

The window figures come from ``signoff run --only power`` on the 1.1
databases with the window set (runs/power_1_2.rst). The top's window total is
the sum of its own figure, staging's and four lanes', since a ``--only`` run
of a partition is not one that the top takes its partitions' power from.

Most of the power is in the SRAMs. The macro group of a level is the fixed
allowance of the limits (2.5 mW for a 256x64 or 128x64 macro, 1.5 mW for a
256x32 or 64x64 one: 8.0 mW in a lane, 20.0 mW in staging), which nothing
here moves, plus what the kit's views charge. Those views charge 1.345 pJ on
each edge of each clock pin whatever the enables, and almost nothing per
access. Each clock pin of a 1.1 macro read 2.43 mW of internal power in the
window (4.85 mW for a register file with its two pins), leakage 0.13 mW a
macro and switching under 0.02 mW. So 12.70 mW of a lane's macro group and
39.85 mW of staging's are clock edges and leakage. The clock tree itself is
1.4 mW in a lane and 1.9 mW in staging.

Port duties
-----------

The share of window cycles in which each SRAM port is enabled, from the RTL
on the workload run (the same in every lane within 0.3%):

.. list-table::
   :header-rows: 1

   * - Level
     - Macro
     - Port
     - Enabled cycles
     - Duty
   * - vd_staging
     - 8 x fakeregfile_128x64 (sample buffers)
     - write (``wen_in``)
     - 896 to 908 of 3600
     - 25%
   * - vd_staging
     - 8 x fakeregfile_128x64
     - read (``ren_in``)
     - 1800 of 3600
     - 50%
   * - vd_lane
     - fakeregfile_64x64 (reorder buffer)
     - write and read
     - 336 to 342 of 3600
     - 9.4%
   * - vd_lane
     - fakeram7_256x32 (subset table)
     - ``ce_in``
     - 2696 to 2704 of 3600
     - 75%
   * - vd_lane
     - 2 x fakeram_256x64 (survivor memories)
     - ``ce_in``
     - 3354 to 3362 of 3600, ACS and traceback alternating
     - 93%

Measures
--------

Gating each SRAM clock pin with a clock gate on that port's own enable saves
2.43 mW times the port's idle share. The survivor memories are used in
nearly every cycle and stay on the free clock.

.. list-table::
   :header-rows: 1

   * - Level
     - Gated pins
     - Expected saving
     - Target
   * - vd_lane
     - reorder write and read, subset table
     - 2 x 2.43 x 0.906 + 2.43 x 0.251 = 5.0 mW
     - 4.0 mW
   * - vd_staging
     - 8 writes, 8 reads
     - 8 x 2.43 x (0.75 + 0.50) = 24.3 mW
     - 20.0 mW
   * - naos_vd
     - those of staging and four lanes
     - 24.3 + 4 x 5.0 = 44.3 mW
     - 36.0 mW

Against this, each gated pin adds a gate and a BUFx12f. The gate's clock pin
toggles in every cycle and the buffer only in enabled ones, while the tap
buffer ahead of the gate now drives a small gate pin in place of the 25 fF
macro pin, so the tree's own power should stay about the same. The gains
meet every target, the lane's with the least margin (1.0 mW). Other
measures are not taken in this release, and the report shows where they
would come from: the lane's combinational group (8.7 mW), where records and
metric buses toggle when not valid, register banks that share an enable and
that synthesis left ungated, Vt and size recovery on paths with slack after
routing (leakage is only 0.55 mW in a lane at TT), and the clock tree
(1.4 mW). The gain rests on the kit's views. A production SRAM's views,
which charge mainly per access, would give a smaller one.

Each measure is judged after the clock tree by the project's script
scripts/stage_power.sh (TT, the same window, activity from the workload run
on that stage's netlist, parasitics estimated from placement), named as that
script's figure, and confirmed on the routed database by sign-off (review
PR-4).

Gated SRAM clocks
-----------------

Each gated pin is driven by the chain tap, gate, buffer. The gate is the
project's clock gate wrapper (vd_clock_gate, an ICGx1 with ``scan_en`` as
test enable, so scan shift clocks every macro as before). Its enable is the
port's own (``wen_in``, ``ren_in`` or the registered ``ce_in``), which a
register drives in the cycle before the access. An ICGx1 into the 25 fF pin
would give about 330 ps of slew at SS and 170 ps of delay (review PR-2), so
it drives a BUFx12f placed 3 um from the macro's edge at the pin's height,
which drives the pin. The gate sits 2 um further out, and the tap buffer
beside it.

flow/cts.tcl used to take every SRAM clock pin off its net before the tree
and feed it from an early tap, which would have left each gate driving
nothing (review PR-1). A gated pin now stays behind its gate, and the gate's
clock pin leaves the net in its place. After the register tree is built, the
tap passes choose, for each tap, the tree net that brings the macro pin
nearest 40 ps before the registers' mean arrival at SS, as in release 1.1,
with the measured delay from the tap through gate and buffer to the pin. The
tap so moves up the tree by the gate's and buffer's delay (about 60 ps), and
hold at the SRAM inputs (DR-7) and the read paths keep their 1.1 margins.
The enable is timed against the gate's early clock, so it has about a cycle
less 100 ps from its register, which drives it directly.

scripts/gated_clocks.tcl checks after the tree, where a fault stops the
flow, and on the final databases of both steppings that every gated pin
(16 in staging, 3 in a lane) is driven by a buffer whose input comes from
its own gate, that the gate's clock pin hangs on the ungated tree and that
its enables are driven, and that the survivor memories' pins are on the
ungated tree. It is seen to fail on a lane database with one pin moved onto
its tap net (``make gated-clocks-probe``). scripts/clock_slew.tcl follows
the clock through every gate, so the worst slew at each gate output and
gated pin is read at SS, TT and FF in both modes.

Timing budget and margins
=========================

The slow corner is SS 0.63 V 100 C, with 35 ps setup and 5 ps hold
uncertainty and 5% on-chip derate. The SRAMs have a typical view only and
take 10%. Inputs arrive 445 ps after the clock and outputs must leave 555 ps
before it, so ports are registered at the edges. Data-net slew is at most
160 ps in A0 and clock-net slew 80 ps (60 ps at register clock pins at the
typical corner, DR-11). SLVT cells are at most 35% of a level's cells, and
hold buffers at most 8% of its cell area.

A crossing between partitions is split between the sender's output register,
the wire and the receiver's input register. B0 later tightens hold
uncertainty to 10 ps and data slew to 100 ps by an ECO on each routed
database, with at most 4% of instances added or resized and 1% moved, so the
early SRAM clocks and 4 to 6 ps of hold margin for flat timing are built into
A0.

RTL freeze
==========

The RTL is frozen as of commit d72fc3b, the last change to rtl/. The first
full pass (clock trees, routing, post-route repair and sign-off of every
level) called for no further change to it. Two faults that it found were
mended in the flow instead. Synthesis had merged the reset's two edge
registers, because the front end drops ``(* keep *)`` inside instances, and
the one register missed by 44 ps at the top's global route (``merge_rst_n``
to ``u_lane3/rst_n``): the copies are now kept by name in synthesis. Flops
named after an output bit made 27 of the lane's port nets partial in
sign-off's parasitics: they now take the ``_reg`` suffix. A later change to
rtl/ needs a reason from a report, a review or a failing test, named in its
commit.

Release 1.1 changes the RTL once, in 816cfa3, for the review's SR-5: the
admission of table beats in vd_config (fed by vd_ingress) and the write
queue's reset in vd_subset_table. Staging's netlist comes out the same, so
staging keeps its release 1.0 layouts. The lane and the top are built
again.

Release 1.2 changes the RTL once, in bab3e48, for power (Power,
Consumption): a clock gate on each SRAM clock pin but the survivor
memories', in vd_sample_buffer, vd_reorder and vd_subset_table. Synthesis
gives 19,781 cells for the lane (1.1: 19,945), 20,281 for staging (20,356)
and an unchanged top netlist of 1,886 cells. Every level is built again,
the top for its partitions' new views.
