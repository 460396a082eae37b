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
  probes.txt  cycles in which the bench looks inside the lane: cycle, then
              the queue count, table read and lane reset expected there
  summary.txt the number of cycles and a line per block

Slot s has the cycles of parity s. The expected ready cycle is the later of
the block's grid cycle (484 cycles after its first record, 6 fewer without
warm-up, one more with align) and its traceback's last write, taken from the
lane's own schedule: the traceback of a window starts 3 cycles after its last
record, or when its slot's previous traceback ends, and takes two cycles a step.

The run has two reset segments. The first ends with two windows whose
tracebacks read the table in every cycle, eight table writes queued behind
them, and a reset of the minimum length in the worst cycle. The windows of
the second segment decide every point that those writes changed.
"""

import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "model"))
import vd_model as vd  # noqa: E402

RELEASE = 484
LEAD_NO_WARM = 6

# four regions a lane; a window's first record takes its region this many
# cycles after it reaches the ports
REGIONS = 4
REUSE = 3

# reset at the lane's ports, and the lane's own two stages behind them
RESET_CYCLES = 10
RESET_STAGES = 2
CLEAR_CYCLE = 10
QUEUE_DEPTH = 8

# Rewrites in traffic come far closer than the top's admission allows, to
# keep the queue busy, but never overflow it: the longest run of reads
# before the burst is 154 cycles, and 8 writes span 192.
REWRITE_SPACING = 24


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
        self.cut = False


def queue(writes, reads, resets, until, settle=True):
    """The lane's table write queue, cycle by cycle.

    A write at the ports in cycle t enters the queue in cycle t + 1, and the
    oldest goes to the table in every cycle without a traceback read. The
    lane's reset comes RESET_STAGES cycles after the ports; the queue keeps
    draining in it and is cleared in its tenth cycle, after that cycle's write.
    Returns the cycle in which each write leaves for the table, keyed by its
    port cycle, and the count of the queue in every cycle. A write that finds
    the queue full or is cleared before it leaves stops the generator, because
    the lane's contract excludes it.
    """
    held = []
    landing = {}
    counts = []
    in_reset = 0
    for cycle in range(until):
        in_reset = in_reset + 1 if (cycle - RESET_STAGES) in resets else 0
        counts.append(len(held))
        push = (cycle - 1) in writes
        if push and len(held) == QUEUE_DEPTH:
            raise SystemExit("write of port cycle %d finds the queue full" % (cycle - 1))
        if held and cycle not in reads:
            landing[held.pop(0)] = cycle
        if push:
            held.append(cycle - 1)
        if in_reset >= CLEAR_CYCLE and held:
            raise SystemExit("writes of port cycles %s cleared at reset" % held)
    if held and settle:
        raise SystemExit("writes of port cycles %s never leave the queue" % held)
    return landing, counts


def plan():
    """The blocks of the run by reset segment, in lane order (slots alternate)."""
    first = [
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
        Block(20, 16, 128),                      # both in traceback at the reset
        Block(21, 16, 128),
    ]
    second = [
        Block(22, 0, 112),                       # a new stream after the reset
        Block(23, 16, 128),
        Block(24, 16, 128, delay=5),
        Block(25, 16, 70),
        Block(26, 16, 1, spacing=600),           # one record, sent at its close
        Block(27, 16, 128, spacing=91),          # a new stream at full rate
        Block(28, 16, 128),
        Block(29, 16, 128),
        Block(30, 16, 128),                      # takes block 26's region
        Block(31, 16, 22, spacing=600),          # closed short, decided early
        Block(32, 16, 128, spacing=64),
        Block(33, 16, 40, spacing=64),
        Block(34, 16, 128, spacing=64),
        Block(35, 16, 128, spacing=64),          # takes block 31's region before its grid
    ]
    return [first, second]


def schedule(blocks, start):
    """Record cycles, traceback reads and ready cycles of one reset segment."""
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

    engine_last = {0: -10, 1: -10}
    previous_ready = 0
    for number, block in enumerate(blocks):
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
        block.done = done
        block.grid = grid
        # a block without decisions leaves once closed, and any block leaves
        # when the lane's next window takes its region
        hold = done if block.decided == 0 else grid
        if number + REGIONS < len(blocks):
            taken = blocks[number + REGIONS].first_cycle + REUSE
            if taken < done:
                raise SystemExit("block %d: its region is taken before its last decision" % block.number)
            hold = min(hold, taken)
        block.ready = max(done, hold, previous_ready + 1)
        previous_ready = block.ready
        block.decided_reads = block.extractions[len(block.extractions) - block.decided:]


def pick(wanted, count):
    """count different addresses spread over wanted."""
    chosen = []
    for j in range(len(wanted)):
        address = wanted[(7 * j) % len(wanted)]
        if address not in chosen:
            chosen.append(address)
    chosen.extend(a for a in wanted if a not in chosen)
    if len(chosen) < count:
        raise SystemExit("too few table addresses to change")
    return chosen[:count]


def new_entry(rng, old):
    """A random entry whose label differs from the old one."""
    while True:
        entry = rng.bits(32)
        if (entry & 0x7F) != (old & 0x7F):
            return entry


def main():
    out = sys.argv[1] if len(sys.argv) > 1 else "build/units/lane/vectors"
    os.makedirs(out, exist_ok=True)
    rng = vd.Random64(0x1A4E)

    # random subset table, written through the ports after reset
    table = [rng.bits(32) for _ in range(256)]

    # samples and records of every window
    segments = plan()
    blocks = [block for segment in segments for block in segment]
    for block in blocks:
        alpha = tuple(rng.below(64) for _ in range(4))
        clip = (31, 24, 13)[rng.below(3)]
        levels = [tuple(rng.below(4) for _ in range(4)) for _ in range(block.symbols)]
        samples = vd.channel(levels, alpha, 7.0, rng)
        block.records = [vd.preslice_record(s, alpha, clip) for s in samples]
        result = vd.acs_window(block.records, block.warm, block.decided, table)
        decided_points = result.points[block.warm:block.warm + block.decided]
        block.points = {(s << 5) | i for s, i, _ in decided_points}

    table_start = RESET_CYCLES + 3
    schedule(segments[0], table_start + 256 + 20)
    first = segments[0]

    # table load after reset, then rewrites of current contents in traffic,
    # one in REWRITE_SPACING cycles
    writes = {}
    for address in range(256):
        writes[table_start + address] = (address, table[address])
    for j, address in enumerate(range(0, 256, 5)):
        writes[first[2].first_cycle + REWRITE_SPACING * j] = (address, table[address])

    reads = set()
    for block in first:
        reads.update(block.decided_reads)

    # Eight new entries while both slots read the table in every cycle: all
    # of them wait in the queue, which then holds 8.
    burst = None
    for cycle in range(max(writes) + 12, first[19].last_cycle):
        spare = all(c not in writes for c in range(cycle - 1, cycle + 12))
        busy = all(c in reads for c in range(cycle + 1, cycle + QUEUE_DEPTH + 2))
        if spare and busy and queue(writes, reads, set(), cycle + 1, False)[1][cycle] == 0:
            burst = cycle
            break
    if burst is None:
        raise SystemExit("no cycle with both tracebacks reading the table")
    burst_end = burst + QUEUE_DEPTH + 200
    spanning = [b for b in first if b.decided_reads and b.decided_reads[-1] >= burst and b.decided_reads[0] <= burst_end]
    later = [b for b in first if b.decided_reads and b.decided_reads[0] > burst_end]
    avoid = set().union(*(b.points for b in spanning))
    wanted = sorted(set().union(*(b.points for b in later)) - avoid)
    burst_table = list(table)
    for j, address in enumerate(pick(wanted, QUEUE_DEPTH)):
        entry = new_entry(rng, table[address])
        writes[burst + j] = (address, entry)
        burst_table[address] = entry

    # Reset in the worst cycle: the eighth write reaches the ports in the
    # first cycle of the reset, the last in which the top can still send
    # one, and the tracebacks read in every cycle up to the lane's first
    # reset cycle, so the queue holds 8 when it starts to drain.
    cut_blocks = first[-2:]
    overlap = range(cut_blocks[1].decided_reads[0], cut_blocks[0].decided_reads[-1])
    reset_at = None
    for port in overlap:
        if all(c in reads for c in range(port - QUEUE_DEPTH + 2, port + RESET_STAGES + 1)) \
           and all(c not in writes for c in range(port - QUEUE_DEPTH - 12, port + 1)) \
           and port - QUEUE_DEPTH - 12 > max(b.ready + b.delay + b.decided // 3 + 4 for b in first[:-2]):
            reset_at = port
            break
    if reset_at is None:
        raise SystemExit("no reset cycle with both tracebacks reading the table")
    resets = set(range(reset_at, reset_at + RESET_CYCLES))
    lane_reset = reset_at + RESET_STAGES
    for block in cut_blocks:
        block.cut = True
        block.decided_reads = [c for c in block.decided_reads if c <= lane_reset]
    reads = set()
    for block in first:
        reads.update(block.decided_reads)

    # the windows after the reset
    second = segments[1]
    schedule(second, reset_at + RESET_CYCLES + 30)
    for block in second:
        reads.update(block.decided_reads)
    wanted = sorted(set().union(*(b.points for b in second)))
    for j, address in enumerate(pick(wanted, QUEUE_DEPTH)):
        writes[reset_at - QUEUE_DEPTH + 1 + j] = (address, new_entry(rng, burst_table[address]))

    # where each write lands, and the table that each traceback reads
    until = max(max(reads), max(writes)) + 20
    landing, counts = queue(writes, reads, resets, until)
    if max(counts[burst:burst + 20]) != QUEUE_DEPTH:
        raise SystemExit("the burst does not fill the queue")
    if counts[lane_reset] != QUEUE_DEPTH or lane_reset not in reads:
        raise SystemExit("the queue is not full with a read in the lane's first reset cycle")
    history = sorted((landing[cycle], writes[cycle]) for cycle in writes)

    def table_at(cycle):
        """The table seen by a traceback read in the cycle: writes that left before it."""
        current = [None] * 256
        for leave, (address, entry) in history:
            if leave < cycle:
                current[address] = entry
        return current

    for block in blocks:
        if block.cut:
            continue
        use = table_at(block.decided_reads[0] if block.decided_reads else block.last_cycle)
        if block.decided_reads:
            for leave, (address, entry) in history:
                if block.decided_reads[0] <= leave < block.decided_reads[-1] and address in block.points \
                   and use[address] != entry:
                    raise SystemExit("block %d decides 0x%02x across its change" % (block.number, address))
        block.decisions = vd.acs_window(block.records, block.warm, block.decided, use).decisions
    if any(landing[cycle] >= second[0].decided_reads[0] for cycle in writes):
        raise SystemExit("a write lands after the first read of the new stream")
    listed = [block for block in blocks if not block.cut]

    # stimulus
    total = max(b.ready for b in listed) + 200
    lines = []
    record_at = {}
    for block in blocks:
        for k, cycle in enumerate(block.cycles):
            record_at[cycle] = (block, k)
    for cycle in range(total):
        word = 0
        if cycle >= RESET_CYCLES and cycle not in resets:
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
        if cycle in writes:
            address, entry = writes[cycle]
            word |= (1 << 40) | (address << 32) | entry
        lines.append("%0*x" % ((vd.REC_W + 48) // 4, word))

    with open(os.path.join(out, "stim.hex"), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    with open(os.path.join(out, "blocks.txt"), "w") as handle:
        handle.write("%d\n" % total)
        for block in listed:
            handle.write("%d %d %d\n" % (block.ready, block.decided // 3, block.delay))
    with open(os.path.join(out, "beats.hex"), "w") as handle:
        for block in listed:
            labels = block.decisions
            for j in range(0, len(labels), 3):
                handle.write("%06x\n" % (labels[j] | (labels[j + 1] << 7) | (labels[j + 2] << 14)))
    with open(os.path.join(out, "probes.txt"), "w") as handle:
        handle.write("%d %d 1 0\n" % (burst + QUEUE_DEPTH + 1, QUEUE_DEPTH))
        handle.write("%d %d 1 1\n" % (lane_reset, QUEUE_DEPTH))
        handle.write("%d 0 0 0\n" % (lane_reset + CLEAR_CYCLE))
    with open(os.path.join(out, "summary.txt"), "w") as handle:
        handle.write("cycles %d blocks %d burst %d reset %d\n" % (total, len(listed), burst, reset_at))
        for block in blocks:
            handle.write("block %d slot %d warm %d symbols %d decided %d first %d last %d ready %d%s\n"
                         % (block.number, block.slot, block.warm, block.symbols, block.decided,
                            block.first_cycle, block.last_cycle, block.ready,
                            " cut by the reset" if block.cut else ""))
        for cycle in sorted(writes):
            if cycle >= first[2].first_cycle:
                address, entry = writes[cycle]
                handle.write("write %d 0x%02x %08x leaves %d\n" % (cycle, address, entry, landing[cycle]))
    print("cycles %d blocks %d burst at %d reset at %d" % (total, len(listed), burst, reset_at))


if __name__ == "__main__":
    main()
