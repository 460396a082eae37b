=========================
Naos-VD interface
=========================

Every level has one clock, ``clk``, rising edge, and one synchronous
active-low reset, ``rst_n``. Every port between partitions is registered at
both ends, so a signal driven from a register in cycle ``t`` is registered by
the receiver at the end of cycle ``t``. ``BM_W`` is 6 and ``R_W = 32 (BM_W +
1) = 224``.

naos_vd
=======

=================  ===  =====  ===============================================
Port               Dir  Width  Function
=================  ===  =====  ===============================================
clk                in   1      clock, 900 MHz (func) or 100 MHz (shift)
rst_n              in   1      synchronous reset, active low
in_valid           in   1      a beat is present
in_cfg             in   1      the beat is a configuration beat
in_data            in   96     three symbols, or a configuration word
out_valid          out  1      a beat of three decisions is present
out_data           out  21     decisions, the oldest in ``[6:0]``
scan_en            in   1      scan shift enable
scan_in            in   22     scan chain inputs
scan_out           out  22     scan chain outputs, read only in shift
=================  ===  =====  ===============================================

A beat is sampled when ``in_valid`` is high. ``in_cfg`` selects a
configuration beat (Naos-VD detector slice plan, Configuration). The output carries each
input data beat's three decisions as one beat, in input order. Output beats
of one block come in consecutive cycles. Scan chains 0 to 19 run through the
partitions (chains ``4k`` to ``4k+3`` through staging for ``k = 0`` and lane
``k - 1`` for ``k = 1..4``), and chains 20 and 21 through the top's own
registers.

Table beats
-----------

A table beat sampled in cycle ``c`` is taken when no data beat was sampled
in cycles ``c - 520`` to ``c - 1``, or when no table beat was taken in
cycles ``c - 239`` to ``c - 1``. Both count only cycles since the last
reset, so every table beat between a reset and the first data beat is
taken, the one in the first cycle after reset included. Any other table
beat is refused: no lane writes it and the slice gives no sign of it. The
rule reads only the input, so software and the reference model know
exactly which beats are taken, and every lane takes the same ones.

A taken beat changes its entry in every lane's table. Table reads issued up
to cycle ``c + 4`` return the old entry and reads issued from ``c + 1953``
the new one, or from ``c + 5`` when no data beat came in the 520 cycles
before the beat. A symbol's table read is issued between 10 and 511 cycles
after it is sampled, so the decisions of symbols sampled from ``c - 506``
to ``c + 1942`` may use either entry, and all others use the entry in force
by this rule. The spacing and the landing bound are derived under vd_lane,
Free table cycles.

Every table beat sampled while ``rst_n`` is high is taken or refused by
this rule, and a taken one lands in every lane, also when ``rst_n`` falls
in the next cycle. Beats sampled while ``rst_n`` is low are ignored.

vd_staging
==========

=================  ===  =====  ===============================================
Port               Dir  Width  Function
=================  ===  =====  ===============================================
clk, rst_n         in   1      clock and reset from the top
smp_valid          in   1      a data beat
smp_flush          in   1      a close from the top (flush beat)
smp_data           in   96     three samples, as ``in_data``
cfg_load           in   1      load ``cfg_alpha`` and ``cfg_clip``
cfg_alpha          in   24     ``a_d`` in ``[6d+5:6d]``
cfg_clip           in   6      clip level
recK_valid         out  1      a record for lane K (K = 0..3)
recK_slot          out  1      the slot of the record
recK_first         out  1      the first step of a window
recK_last          out  1      the last step of a window
recK_warm          out  1      with first: the window has 16 warm-up steps
recK_align         out  1      with first: delay the block's ready by a cycle
recK_data          out  224    the record
scan_en            in   1
scan_in            in   4
scan_out           out  4
=================  ===  =====  ===============================================

The top passes the input beat to staging one cycle after its own input
register. ``smp_valid`` and ``smp_flush`` are never high together. The F
timeout and the input credit are counted in staging from ``smp_valid``, one
beat per cycle, and give the same closes as counted at the pins.

vd_lane
=======

=================  ===  =====  ===============================================
Port               Dir  Width  Function
=================  ===  =====  ===============================================
clk, rst_n         in   1      clock and reset from the top
rec_valid          in   1      a record
rec_slot           in   1      its slot
rec_first          in   1      first step of a window
rec_last           in   1      last step of a window
rec_warm           in   1      window with warm-up
rec_align          in   1      ready one cycle later
rec_data           in   224    the record
tbl_we             in   1      a subset table write
tbl_addr           in   8      its address ``{s, i}``
tbl_data           in   32     its entry
dec_ready          out  1      a block's decisions are complete
dec_beats          out  6      with ready: the block's beats, ``D / 3``
dec_pull           in   1      send the next beat of the oldest ready block
dec_valid          out  1      a beat of decisions
dec_data           out  21     three decisions, the oldest in ``[6:0]``
scan_en            in   1
scan_in            in   4
scan_out           out  4
=================  ===  =====  ===============================================

Records
-------

A lane runs slot 0 and slot 1 on alternate cycles. A record with
``rec_slot = s`` is never followed by another record of slot ``s`` in the next
cycle, and records of one slot alternate with the other slot's cycles: the
lane's phase follows ``rec_slot`` and toggles every cycle. A window's records
come in step order. The first carries ``rec_first``, ``rec_warm`` and
``rec_align``, and the last carries ``rec_last`` (one record may carry both).
A window has 1 to 128 records. A lane never receives the first record of a
window in a slot before the last record of that slot's previous window.

Decisions
---------

The lane pulses ``dec_ready`` with ``dec_beats`` once per block, in the
order of the blocks it received. A block with decisions is released in the
later of two cycles: the cycle after the traceback has written the block's
last decision, and the block's release cycle. The release cycle is a fixed
number of cycles ``H`` after the block's first record, where ``H`` is the
ready cycle of a complete window with warm-up (128 steps), less 6 for a
window without warm-up, plus 1 when the first record carried ``rec_align``.
A complete window with warm-up is ready exactly at its release cycle. So
every block is released on the same grid, 6 cycles (the time by which a
warm-up precedes its first decided beat) being the difference between a
window with and without warm-up, and the output has no gap at full rate
(Naos-VD detector slice plan, Pipeline and latency). A block with no
decision is released with ``dec_beats = 0`` in the cycle after its close, or
once the blocks before it are out, without waiting for its release cycle.

The lane holds four blocks, each in a region of its own (its bookkeeping and
16 words of the reorder buffer), and every first record takes the next
region in rotation. A region is taken only from a released block. When a
first record finds the block four windows back still unreleased, that block
is released in the same cycle, ahead of its release cycle. Its last decision
must be written by then, and its beats pulled before the new block's first
decision word. The top's pace of openings provides both, since the fourth
window of a lane after a block is the sixteenth opening of the slice after
it.
The merge pulls a block's beats one per cycle with ``dec_pull``, never more
than ``dec_beats`` and only after ``dec_ready``.
Each pull gives ``dec_valid`` with the next beat exactly 3 cycles later, at
the lane's ports.

Table writes
------------

``tbl_we`` with ``tbl_addr`` and ``tbl_data`` writes one entry. The lane
queues up to 8 writes, and the oldest goes to the table in every cycle in
which the traceback does not read it. The top admits table beats so that
no queue ever holds more than 8 (naos_vd, Table beats), so no write is
dropped and every lane writes the same entries.

Reset does not drop queued writes. While the lane's reset holds, the
traceback reads nothing and the queue goes on draining, one write per
cycle. Once reset has held for 9 cycles the queue is cleared, which also
repairs a count or pointer left by scan shift. A read may still be issued
in the lane's first reset cycle, so 8 queued writes need the next 8 cycles,
and the plan's minimum reset of 10 cycles covers them.

Free table cycles
-----------------

The admission rule rests on a lower bound for the cycles in which a lane
does not read its table. A lane reads its table at most once a cycle, for
one decided symbol, and the read for a symbol sampled at the pins in cycle
``p`` comes after ``p`` and before the symbol's decision leaves, so by
``p + 511`` at the latest (plan, Pipeline and latency). Reads after a reset
come only from symbols sampled after it.

We first bound the decided symbols of one lane. Every data beat belongs to
the decided range of exactly one window, because blocks decide 96 symbols
(32 beats) and streams start at beat boundaries. Take a window ``G`` of
the lane with ``b`` decided beats (at most 32), the first in cycle ``y``
and the last in cycle ``L``, and let the lane's next window with decided
beats start them in cycle ``y'``. The decided ranges of ``G + 1`` to ``G +
3`` come in between, and these facts bound the cycles they take:

* A window that is not its stream's last with decided beats has 32
  decided beats.
* The stream's last window with decided beats is followed by its close.
  After a flush beat the next data beat comes at least ``R = 38`` cycles
  later, and a timeout needs ``F = 37`` cycles without data. A credit close
  comes at least ``E = 40`` cycles after the first decided symbol of the
  window whose credit ran out, plus 2 cycles for every later symbol of that
  window. That window is the last one with decided beats or its
  predecessor, which then has all 96 of its decided symbols, so that the
  close comes at least 226 cycles after the predecessor's first decided
  beat.
* A window with no decided beat was closed in its warm-up, so its
  predecessor is the stream's last window with decided beats and has at
  least 81 decided symbols (27 beats).

Taking the cases in turn gives ``y' - y >= b + 96`` and ``y' - L >= 65``.
In a stream that goes on, the three windows take 32 beats each, which
gives 128 and 97. Each close costs at least the 32 cycles of the window it
ends, except where a predecessor's credit runs out, and there the two
windows span at least 226 cycles.

So the cycles from ``y`` to ``y'`` hold the window's ``b`` beats and at
least 96 others, and the last 64 of them hold no beat of the lane. In any
``X`` consecutive cycles, the groups that lie wholly inside have at most a
quarter of their cycles as the lane's beats, the group that ends the span
adds at most 24 beats above a quarter, and the group that begins it at most
8, since 64 of its cycles inside the span are empty. A lane therefore has
at most ``X / 4 + 32`` decided beats, or ``0.75 X + 96`` decided symbols,
in any ``X`` cycles.

The reads of a lane in any ``T`` consecutive cycles are of symbols sampled
in the ``T + 511`` cycles that end with them. They number at most ``0.75 (T
+ 511) + 96``, so at least ``T / 4 - 479.25`` of the ``T`` cycles have no
read. The bound says nothing below 1,917 cycles, where a lane might read in
every cycle. The longest such run found by search is 366 cycles (after
closes), and ``tests/table_reads/search.py`` checks the bound for every
``T`` on the traffic it drives.

Now let writes reach a lane at least ``S`` cycles apart, and suppose one
finds its queue full. Take the last cycle before it that left the queue
empty. Every later cycle without a read removed an entry, so the ``m``
writes that arrived in between exceed those cycles by 8. They span at least
``m S - 1`` cycles, which hold at least ``(m S - 1) / 4 - 479.25`` free
cycles, and that is below ``m - 8`` for some ``m >= 8`` only when ``S <=
239.75``. A spacing of 240 cycles therefore never fills a queue, whatever
the traffic and however many closes it has. The same bound gives the
landing time, which does not depend on ``S``. A write enters the queue 4
cycles after its beat, behind at most 7 others, and 1,949 cycles hold at
least 8 free cycles, so it goes to the table by 1,952 cycles after its
beat. Every read issued from 1,953 cycles after the beat returns the new
entry, and none issued before 5 cycles after it does.

A beat sampled when no data beat has come for 520 cycles needs no spacing.
The reads of the earlier symbols have ended 511 cycles after them, at least
9 cycles before the write reaches the queue, so the queue is empty and the
write goes to the table in the next cycle. Back-to-back beats of this kind
keep one entry queued, and reads resume no sooner than 10 cycles after the
next data beat, when the queue is empty again.

Top units
=========

=================  ===============================================
Unit               Function
=================  ===============================================
vd_ingress         input register, split of data and configuration
vd_config          decoder of configuration beats
vd_merge           block order, output register
vd_reset           west-edge reset register, one stage to every partition
=================  ===============================================

The merge takes blocks in order of ``G``, starting with lane 0 after reset.
It waits for the block's ``dec_ready``, skips a block with no beats, and
pulls the others' beats in consecutive cycles. The return paths of lanes 0
and 1 carry a register midway, and the merge delays lanes 2 and 3 by the
same two cycles, so that beats of consecutive blocks follow without a gap
or an overlap.

Requests that meet
==================

=========================================  =================================
Place                                      Outcome
=========================================  =================================
sample buffer, write and read of one       never: a word is read only after
address in a cycle                         the cycle it is written
survivor memory, ACS write and traceback   never: the traceback reads on the
read                                       cycles of the other phase
survivor half, next window against         never: a slot's half is rewritten
traceback                                  two windows later, after its
                                           traceback
subset table, traceback read and queued    the read wins, the write waits
write
subset table write queue, full             never: the top refuses table
                                           beats that could fill it
reorder buffer, traceback write and merge  different regions: four regions of
read                                       16 words, one per block of a lane,
                                           each taken only after its previous
                                           block is released and fetched
configuration beat against windows         α and clip apply from the next
                                           window opened
merge pull order                           strictly by ``G``, one block at a
                                           time
=========================================  =================================
