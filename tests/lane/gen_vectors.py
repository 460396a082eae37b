#!/usr/bin/env python3
"""Vectors for the lane unit bench, from the reference model.

Writes into the given folder:
  stim.hex    one line per cycle of the lane's inputs, R = REC_W:
              [R+47] rst_n, [R+46] rec_valid, [R+45] rec_slot, [R+44] rec_first,
              [R+43] rec_last, [R+42] rec_warm, [R+41] rec_align,
              [R+40:41] rec_data, [40] tbl_we, [39:32] tbl_addr, [31:0] tbl_data
  blocks.txt  the number of cycles, then a line per block in release order:
              ready cycle, beats, pull delay
  beats.hex   the expected beats of all blocks in order, 21 bits each
  summary.txt the number of cycles and a line per block

Slot s has the cycles of parity s. The expected ready cycle is the later of
the block's grid cycle (484 cycles after its first record, 6 fewer without
warm-up, one more with align) and its traceback's last write, taken from the
lane's own schedule: the traceback of a window starts 3 cycles after its last
record, or when its slot's previous traceback ends, and takes two cycles a step.
"""

import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "model"))
import vd_model as vd  # noqa: E402

RELEASE = 484
LEAD_NO_WARM = 6


class Block:
    def __init__(self, number, warm, symbols, align=0, spacing=128, gaps=(), delay=2):
        self.number = number
        self.slot = number % 2
        self.warm = warm
        self.symbols = symbols
        self.align = align
        self.spacing = spacing
        self.gaps = set(gaps)
        self.delay = delay
        self.decided = max(0, min(symbols - warm, vd.BLOCK_SYMBOLS))


def queue(writes, busy, until):
    """Count of the lane's table write queue at cycle until, and the port cycles of dropped writes.

    A write at the ports in cycle t is pushed in cycle t + 1 unless the queue
    holds 8; the oldest goes to the table in every cycle without a traceback read.
    """
    count = 0
    dropped = []
    for cycle in range(until):
        push = (cycle - 1) in writes
        pop = count != 0 and cycle not in busy
        if push and count == 8:
            dropped.append(cycle - 1)
            push = False
        count += int(push) - int(pop)
    return count, dropped


def plan():
    """The blocks of the run, in lane order (slots alternate)."""
    blocks = [
        Block(0, 0, 112),                        # block 0 of a stream, no warm-up
        Block(1, 16, 128),                       # complete windows
        Block(2, 16, 128, delay=3),
        Block(3, 16, 61, delay=7),               # closed short, pad 3
        Block(4, 16, 22),                        # closed while slot 0 still traces back
        Block(5, 16, 128, align=1),
        Block(6, 16, 10),                        # closed in its warm-up: no decision
        Block(7, 16, 117, delay=30),             # closed in its tail
        Block(8, 16, 128, gaps=(5, 40, 41, 90)),  # late records
        Block(9, 16, 25),                        # 9 decisions, a beat across two words
        Block(10, 0, 3, spacing=160),            # one beat
        Block(11, 16, 34, delay=4),
        Block(12, 16, 16),                       # warm-up only
        Block(13, 16, 128),
        Block(14, 16, 128, align=1, delay=2),
        Block(15, 0, 96),
        Block(16, 16, 128),
        Block(17, 16, 1),                        # one record
        Block(18, 16, 128),
        Block(19, 16, 112),
    ]
    return blocks


def main():
    out = sys.argv[1] if len(sys.argv) > 1 else "build/lane_dev/vectors"
    os.makedirs(out, exist_ok=True)
    rng = vd.Random64(0x1A4E)

    # random subset table, written through the ports after reset
    table = [rng.bits(32) for _ in range(256)]

    # samples and records of every window
    blocks = plan()
    for block in blocks:
        alpha = tuple(rng.below(64) for _ in range(4))
        clip = (31, 24, 13)[rng.below(3)]
        levels = [tuple(rng.below(4) for _ in range(4)) for _ in range(block.symbols)]
        samples = vd.channel(levels, alpha, 7.0, rng)
        block.records = [vd.preslice_record(s, alpha, clip) for s in samples]

    # record cycles: slot s on parity s, windows of a slot in sequence
    reset_cycles = 8
    table_start = reset_cycles + 3
    start = table_start + 256 + 20
    last_of_slot = {0: -10, 1: -10}
    previous_start = None
    for block in blocks:
        cycle = start if previous_start is None else previous_start + block.spacing
        cycle = max(cycle, last_of_slot[block.slot] + 2)
        if cycle % 2 != block.slot:
            cycle += 1
        block.first_cycle = cycle
        block.cycles = []
        for k in range(block.symbols):
            if k in block.gaps:
                cycle += 6
            block.cycles.append(cycle)
            cycle += 2
        block.last_cycle = block.cycles[-1]
        last_of_slot[block.slot] = block.last_cycle
        previous_start = block.first_cycle

    # traceback schedule of the lane
    engine_last = {0: -10, 1: -10}
    previous_ready = 0
    for block in blocks:
        steps = block.symbols
        close = block.last_cycle + 3
        if block.decided == 0:
            done = block.last_cycle + 5
            block.extractions = []
        else:
            begin = max(close, engine_last[block.slot] + 1)
            walk = steps - block.warm
            block.extractions = [begin + 1 + 2 * j for j in range(walk)]
            engine_last[block.slot] = block.extractions[-1]
            done = block.extractions[-1] + 4
        grid = block.first_cycle + RELEASE - (0 if block.warm else LEAD_NO_WARM) + block.align
        block.ready = max(done, grid, previous_ready + 1)
        previous_ready = block.ready
        block.decided_reads = block.extractions[len(block.extractions) - block.decided:]

    # table writes in traffic: rewrites of current contents, one in 8 cycles
    writes = {}
    for j, address in enumerate(range(0, 256, 5)):
        writes[blocks[2].first_cycle + 8 * j] = (address, table[address])

    # then a burst of 10 new entries while both slots read the table every
    # cycle: the first 8 wait in the queue, the last 2 find it full and are dropped
    busy = set()
    for block in blocks:
        busy.update(block.decided_reads)
    burst = None
    for cycle in range(blocks[4].first_cycle, blocks[-1].last_cycle):
        quiet = all(c not in writes for c in range(cycle - 1, cycle + 12))
        if quiet and all(c in busy for c in range(cycle + 1, cycle + 12)) and queue(writes, busy, cycle + 1)[0] == 0:
            burst = cycle
            break
    if burst is None:
        raise SystemExit("no cycle with both tracebacks reading the table")

    points = {}
    for block in blocks:
        block.result = vd.acs_window(block.records, block.warm, block.decided, table)
        decided_points = block.result.points[block.warm:block.warm + block.decided]
        points[block.number] = {(s << 5) | i for s, i, _ in decided_points}
    drain = burst + 400
    overlapping = [b for b in blocks if b.decided_reads and b.decided_reads[-1] >= burst and b.decided_reads[0] <= drain]
    later = [b for b in blocks if b.decided_reads and b.decided_reads[0] > drain]
    avoid = set().union(*(points[b.number] for b in overlapping)) if overlapping else set()
    wanted = sorted(set().union(*(points[b.number] for b in later)) - avoid)
    if len(wanted) < 10:
        raise SystemExit("too few table addresses for the burst")
    chosen = [wanted[(j * 7) % len(wanted)] for j in range(10)]
    chosen = list(dict.fromkeys(chosen))
    while len(chosen) < 10:
        chosen.append(next(a for a in wanted if a not in chosen))
    for j, address in enumerate(chosen):
        writes[burst + j] = (address, rng.bits(32))
    dropped = queue(writes, busy, max(busy) + 2)[1]
    if [c for c in dropped if burst <= c < burst + 10] != [burst + 8, burst + 9]:
        raise SystemExit("the burst does not fill the queue as planned")
    new_table = list(table)
    for cycle in sorted(writes):
        if cycle not in dropped:
            address, entry = writes[cycle]
            new_table[address] = entry

    # decisions, from the table in force during each traceback
    for block in blocks:
        use = new_table if block.decided_reads and block.decided_reads[0] > drain else table
        block.decisions = vd.acs_window(block.records, block.warm, block.decided, use).decisions

    # stimulus
    total = max(b.ready for b in blocks) + 200
    lines = []
    record_at = {}
    for block in blocks:
        for k, cycle in enumerate(block.cycles):
            record_at[cycle] = (block, k)
    for cycle in range(total):
        word = 0
        if cycle >= reset_cycles:
            word |= 1 << (vd.REC_W + 47)
        if cycle in record_at:
            block, k = record_at[cycle]
            word |= 1 << (vd.REC_W + 46)
            word |= block.slot << (vd.REC_W + 45)
            word |= int(k == 0) << (vd.REC_W + 44)
            word |= int(k == block.symbols - 1) << (vd.REC_W + 43)
            word |= int(k == 0 and block.warm > 0) << (vd.REC_W + 42)
            word |= int(k == 0 and block.align > 0) << (vd.REC_W + 41)
            word |= block.records[k] << 41
        if table_start <= cycle < table_start + 256:
            address = cycle - table_start
            word |= (1 << 40) | (address << 32) | table[address]
        elif cycle in writes:
            address, entry = writes[cycle]
            word |= (1 << 40) | (address << 32) | entry
        lines.append("%0*x" % ((vd.REC_W + 48) // 4, word))

    with open(os.path.join(out, "stim.hex"), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    with open(os.path.join(out, "blocks.txt"), "w") as handle:
        handle.write("%d\n" % total)
        for block in blocks:
            handle.write("%d %d %d\n" % (block.ready, block.decided // 3, block.delay))
    with open(os.path.join(out, "beats.hex"), "w") as handle:
        for block in blocks:
            labels = block.decisions
            for j in range(0, len(labels), 3):
                handle.write("%06x\n" % (labels[j] | (labels[j + 1] << 7) | (labels[j + 2] << 14)))
    with open(os.path.join(out, "summary.txt"), "w") as handle:
        handle.write("cycles %d blocks %d burst %d dropped %s\n" % (total, len(blocks), burst, dropped))
        for block in blocks:
            handle.write("block %d slot %d warm %d symbols %d decided %d first %d last %d ready %d\n"
                         % (block.number, block.slot, block.warm, block.symbols, block.decided,
                            block.first_cycle, block.last_cycle, block.ready))
    print("cycles %d blocks %d burst at %d" % (total, len(blocks), burst))


if __name__ == "__main__":
    main()
