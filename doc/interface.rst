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
order of the blocks it received, in the later of two cycles: the cycle after
the traceback has written the block's last decision, and the block's release
cycle. The release cycle is a fixed number of cycles ``H`` after the block's
first record, where ``H`` is the ready cycle of a complete window with
warm-up (128 steps), less 6 for a window without warm-up, plus 1 when the
first record carried ``rec_align``. A complete window with warm-up is ready
exactly at its release cycle. So every block is released on the same grid,
6 cycles (the time by which a warm-up precedes its first decided beat) being the
difference between a window with and without warm-up, and the output has
no gap at full rate. A block with no decision still gives ``dec_ready`` with
``dec_beats = 0``. The merge pulls a block's beats one per cycle with
``dec_pull``, never more than ``dec_beats`` and only after ``dec_ready``.
Each pull gives ``dec_valid`` with the next beat exactly 3 cycles later, at
the lane's ports.

Table writes
------------

``tbl_we`` with ``tbl_addr`` and ``tbl_data`` writes one entry. The lane
queues 8 writes. A write that finds the queue full is dropped. Queued writes
go to the table in cycles in which the traceback does not read it, oldest
first.

Table-beat spacing
------------------

The traceback reads the subset table once for every decided symbol, in the
cycles of its own slot only, so one traceback leaves every other cycle free
and a queued write goes to the table within two cycles. The queue can only
fill while both slots trace back decided steps, because then the table is
read in every cycle. A write that arrives while 8 are queued is dropped, also
in a cycle that frees an entry. With table beats ``S`` cycles apart at the
lane's port, a run of ``L`` cycles with a table read in every cycle drops no
write when ``8 S >= L + 2``. With ``8 S <= L + 1`` a beat is dropped if it
falls at the wrong place in the run. Two runs with only a few free cycles
between them act nearly as one, because the queue frees one entry per free
cycle.

Without a close, every window ends with its 16 tail steps, so a slot reads
the table for at most 96 decisions in a row. The add-compare-select of the
lane's next window, in the other slot, ends at least 128 cycles after that of
the previous one, because its data comes 128 beats later and its 128 steps
take 256 cycles. Their reads then overlap by 64 cycles on the grid. A close
changes this in two ways. A window closed before its tail starts its
traceback at once, and a slot that is still tracing back starts the next
window from its pending job in the cycle in which the first one ends, so one
slot can read for two or more windows in a row while the other slot does the
same.

=====================================  ==========  =========================
Traffic                                Longest     Spacing that drops no
                                       run         write in it
=====================================  ==========  =========================
full rate, and after a drop in the     66 cycles   9 cycles
input rate without a close
after closes, longest run found        366 cycles  46 cycles
=====================================  ==========  =========================

So table beats at least 9 cycles apart are never dropped in traffic without a
close, and beats 8 apart can lose a write there. The 66 cycles are measured
in every lane before the close of the workload run
(``tests/table_reads/search.py stim tests/cases/workload.stim --before
4407``). After closes no spacing is guaranteed. The 366 cycles come from a
search of legal traffic, which ``search.py close`` replays, and no bound has
been derived. A dropped beat leaves the old entry in that lane
only, because every lane has its own queue and its own reads, so the lanes
can then disagree on an entry until it is written again. A write that must
land is therefore made by the clean sequence of the plan (flush, wait for
the last output beat, write, resume).

The bench's ``table`` run checks both rows: beats 9 apart across lane 0's
overlaps of 64 and 66 cycles after a drop to one beat in two cycles, and
beats 46 apart across the closes of the 366-cycle run (258 and 106 cycles
with the beats in the traffic). With beats 8 and 36 apart, the same run
drops a write in lane 0 and fails.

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
subset table write queue, full             the new write is dropped
reorder buffer, traceback write and merge  different regions: four regions of
read                                       16 words, one per block of a lane
configuration beat against windows         α and clip apply from the next
                                           window opened
merge pull order                           strictly by ``G``, one block at a
                                           time
=========================================  =================================
