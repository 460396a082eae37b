#!/usr/bin/env python3
"""Cases of the staging unit bench, and the check of its record log against the model.

    staging_cases.py gen DIR           writes DIR/NAME.stim for every case
    staging_cases.py check DIR NAME    checks DIR/NAME.log, prints PASS or FAIL lines
    staging_cases.py list              names of the cases

The cases are written at the input pins with the model's helpers and turned
into staging port values the way the top delivers them: rst_n one cycle after
the pins, beats and configuration two cycles after. Expected windows and
records come from vd_model.layout() and vd_model.window_records().
"""

import os
import random
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))
sys.path.insert(0, os.path.join(ROOT, "model"))

import vd_model as vd          # noqa: E402
import vd_traffic as traffic   # noqa: E402

RESET_DELAY = 1      # pins to staging rst_n
BEAT_DELAY = 2       # pins to smp_* and cfg_*
DRAIN = 700          # idle cycles after a case, so that every window is read out
SETTLE = 600         # cycles a closed window needs, at most, to be read out
FIRST_RECORD = 7     # staging budget from the beat of symbol 0 to the first record
GRID = 7             # first record plus align, from that beat
RECORD_DELAY = 3     # issue of a step to its record at the ports


# cases at the pins

def random_data(rng):
    return rng.getrandbits(96)


def fill(schedule, rng):
    """Random samples in every data beat, garbage on idle cycles."""
    cycles = []
    for cycle in schedule.cycles:
        if cycle.valid and not cycle.cfg:
            cycles.append(vd.Cycle(cycle.rst_n, 1, 0, random_data(rng) if cycle.data is None else cycle.data))
        elif cycle.data is None:
            cycles.append(vd.Cycle(cycle.rst_n, cycle.valid, cycle.cfg, random_data(rng)))
        else:
            cycles.append(cycle)
    return cycles


def case_full(rng):
    s = traffic.Schedule()
    s.reset(10)
    s.alpha((rng.randrange(64), rng.randrange(64), rng.randrange(64), rng.randrange(64)))
    s.clip(23)
    s.idle(3)
    s.data(1400)
    s.idle(40)
    return s


def case_config(rng):
    s = traffic.Schedule()
    s.reset(10)
    s.data(26)          # block 1 opens in beat 26
    s.alpha((63, 0, 17, 40))
    s.data(32)
    s.clip(0)
    s.data(1)
    s.alpha((1, 2, 3, 4))
    s.data(60)
    s.clip(vd.CLIP_RESET)
    s.alpha((0, 63, 63, 0))
    s.data(5)
    s.clip(7)
    s.data(100)
    for _ in range(6):
        s.alpha(tuple(rng.randrange(64) for _ in range(4)))
        s.clip(rng.randrange(1 << vd.BM_W))
        s.data(rng.randrange(20, 70))
    s.idle(40)
    s.alpha((5, 6, 7, 8))
    s.idle(2)
    s.data(40)
    s.flush()
    s.idle(40)
    return s


def case_stops(rng):
    """Streams that stop at many beat positions, closed by timeout or flush."""
    s = traffic.Schedule()
    s.reset(10)
    lengths = [1, 2, 3, 5, 6, 7, 25, 26, 27, 28, 31, 32, 33, 36, 37, 38, 58, 59, 64, 69, 70, 90]
    for number, length in enumerate(lengths):
        s.data(length)
        if number % 2:
            s.flush()
            s.idle(vd.RESTART_GAP - 1)
        else:
            s.idle(vd.FLUSH_GAP + rng.randrange(3))
    s.idle(10)
    return s


def case_sparse(rng):
    """Gaps under F, so that the input credit closes the windows."""
    s = traffic.Schedule()
    s.reset(10)
    for gap in (25, 28, 31, 20):
        s.data(3)
        for _ in range(30):
            s.data(1)
            s.idle(gap)
        s.idle(40)
    s.data(40)
    s.idle(vd.FLUSH_GAP - 1)
    s.data(40)
    s.idle(vd.FLUSH_GAP)
    s.data(10)
    s.idle(40)
    return s


def credit_edges(cycles):
    """Credit closes in the cycle before a data beat, and those with two windows open."""
    lay = vd.layout(fill_placeholder(cycles))
    edge = sum(1 for c in lay.closes if c.reason == "credit" and c.cycle + 1 < len(cycles)
               and cycles[c.cycle + 1].valid and not cycles[c.cycle + 1].cfg)
    both = sum(1 for c in lay.closes if c.reason == "credit" and len(c.windows) == 2)
    return edge, both


def fill_placeholder(cycles):
    return [vd.Cycle(c.rst_n, c.valid, c.cfg, 0 if c.data is None else c.data) for c in cycles]


def case_credit(rng):
    """Credit closes on their last possible cycle, some with two windows open.

    The first stream is worked out by hand: credit 40 at its first beat, 9
    after 31 idle cycles, 14 after the next beat, 1 after 13 more idle cycles,
    6 after a beat, and 0 in the sixth idle cycle, just before the next beat.
    The rest are bursts and gaps picked from seeded draws for the most closes
    right before a beat and with both windows open.
    """
    s = traffic.Schedule()
    s.reset(10)
    s.data(1)
    s.idle(31)
    s.data(1)
    s.idle(13)
    s.data(1)
    s.idle(6)
    s.data(1)
    s.idle(40)
    best = None
    for seed in range(60):
        draw = random.Random(seed)
        trial = traffic.Schedule()
        for _ in range(90):
            trial.data(draw.choice((1, 2, 2, 3, 4)))
            trial.idle(draw.randrange(4, 32))
        trial.idle(40)
        score = credit_edges(s.cycles + trial.cycles)
        if best is None or score > best[0]:
            best = (score, trial)
    s.cycles.extend(best[1].cycles)
    return s


def case_stopblock(rng):
    s = traffic.Schedule()
    s.reset(10)
    s.data(32)
    s.idle(40)
    s.data(100)
    s.idle(40)
    return s


def case_restart(rng):
    s = traffic.Schedule()
    s.reset(10)
    for length in (40, 27, 64, 13, 100):
        s.data(length)
        s.flush()
        s.idle(vd.RESTART_GAP - 1)
    s.data(30)
    s.idle(40)
    return s


def case_dense(rng):
    """Short streams restarted as soon as allowed, the fastest reuse of window entries."""
    s = traffic.Schedule()
    s.reset(10)
    for length in [27, 37, 27, 59, 26, 37] * 8:
        s.data(length)
        s.flush()
        s.idle(vd.RESTART_GAP - 1)
    s.idle(10)
    return s


def case_reset(rng):
    s = traffic.Schedule()
    s.reset(10)
    s.data(150)
    s.reset(vd.RESET_MIN, beats=True)
    s.data(70)
    s.idle(3)
    s.data(20)
    s.reset(vd.RESET_MIN, beats=True)
    s.data(40)
    s.idle(40)
    s.reset(vd.RESET_MIN)
    s.idle(5)
    s.data(30)
    s.idle(40)
    return s


def case_random(rng):
    s = traffic.Schedule()
    s.reset(10)
    for _ in range(120):
        choice = rng.random()
        if choice < 0.55:
            s.data(rng.choice((1, 2, 3, 5, 8, 20, 33, 60)))
        elif choice < 0.85:
            s.idle(rng.choice((1, 2, 5, 12, 24, 31, 32, 33)))
        elif choice < 0.93:
            s.alpha(tuple(rng.randrange(64) for _ in range(4)))
            s.clip(rng.randrange(1 << vd.BM_W))
        else:
            s.flush()
            s.idle(vd.RESTART_GAP - 1)
    s.idle(40)
    return s


def case_channel(rng):
    """Channel samples with ISI and noise, the detector's normal input."""
    s = traffic.Schedule()
    s.reset(10)
    alpha = (20, 35, 8, 50)
    s.alpha(alpha)
    s.clip(18)
    s.idle(2)
    s.data(300)
    s.idle(40)
    return s


CASES = {
    "full": case_full,
    "config": case_config,
    "stops": case_stops,
    "sparse": case_sparse,
    "credit": case_credit,
    "stopblock": case_stopblock,
    "restart": case_restart,
    "dense": case_dense,
    "reset": case_reset,
    "random": case_random,
    "channel": case_channel,
}


def pins_cycles(name):
    rng = random.Random("staging-" + name)
    schedule = CASES[name](rng)
    if name == "channel":
        model_rng = vd.Random64(7)
        cycles, _ = traffic.transmit(schedule.cycles, model_rng, lambda cycle: (20, 35, 8, 50), 3.0)
        return cycles
    return fill(schedule, rng)


# staging ports

def staging_ports(cycles):
    """Port values of staging for every cycle, as the top delivers them."""
    total = len(cycles) + BEAT_DELAY + DRAIN
    rng = random.Random(1)
    ports = []
    alpha = 0
    clip = vd.CLIP_RESET
    for n in range(total):
        reset_source = n - RESET_DELAY
        rst_n = cycles[reset_source].rst_n if 0 <= reset_source < len(cycles) else (0 if reset_source < 0 else 1)
        source = n - BEAT_DELAY
        valid = flush = load = 0
        data = rng.getrandbits(96)
        if 0 <= source < len(cycles):
            c = cycles[source]
            data = c.data
            if c.rst_n and c.valid:
                op = (c.data >> 92) & 0xF
                if not c.cfg:
                    valid = 1
                elif op == vd.OP_FLUSH:
                    flush = 1
                elif op == vd.OP_ALPHA:
                    load = 1
                    alpha = c.data & 0xFFFFFF
                elif op == vd.OP_CLIP:
                    load = 1
                    clip = c.data & ((1 << vd.BM_W) - 1)
            if not c.rst_n:
                alpha = 0
                clip = vd.CLIP_RESET
        ports.append((rst_n, valid, flush, load, clip, alpha, data))
    return ports


def write_stim(path, ports):
    with open(path, "w") as out:
        for rst_n, valid, flush, load, clip, alpha, data in ports:
            word = (rst_n << 130) | (valid << 129) | (flush << 128) | (load << 127)
            word |= (clip << 120) | (alpha << 96) | data
            out.write("%033x\n" % word)
        out.write("%033x\n" % (1 << 131))


def generate(directory):
    os.makedirs(directory, exist_ok=True)
    for name in CASES:
        cycles = pins_cycles(name)
        problems = vd.input_rule_violations(cycles)
        if problems:
            raise SystemExit("case %s breaks the input rules: %s" % (name, problems[0]))
        write_stim(os.path.join(directory, name + ".stim"), staging_ports(cycles))
        print("case %s: %d cycles" % (name, len(cycles)))


# check

class Record:
    def __init__(self, fields):
        self.cycle = int(fields[1])
        self.lane = int(fields[2])
        self.slot = int(fields[3])
        self.first = int(fields[4])
        self.last = int(fields[5])
        self.warm = int(fields[6])
        self.align = int(fields[7])
        self.data = None if any(c in fields[8] for c in "xXzZ") else int(fields[8], 16)


def read_log(path):
    records = []
    unknown = []
    gated = []
    accesses = None
    end = None
    with open(path) as log:
        for line in log:
            fields = line.split()
            if not fields:
                continue
            if fields[0] == "R":
                records.append(Record(fields))
            elif fields[0] == "X":
                unknown.append(int(fields[1]))
            elif fields[0] == "G":
                gated.append((int(fields[1]), fields[2], int(fields[3])))
            elif fields[0] == "A":
                accesses = [int(field) for field in fields[1:]]
            elif fields[0] == "E":
                end = int(fields[1])
    return records, unknown, gated, accesses, end


def segment_bounds(cycles):
    """Staging cycles that hold each reset segment's records."""
    starts = []
    ends = []
    low = True
    for n, c in enumerate(cycles):
        if c.rst_n and low:
            starts.append(n)
        if not c.rst_n and not low:
            # records in flight when the reset reaches staging's logic
            ends.append(n + RESET_DELAY + 2)
        low = not c.rst_n
    ends.append(len(cycles) + BEAT_DELAY + DRAIN)
    return list(zip(starts, ends[len(ends) - len(starts):]))


def check(directory, name):
    cycles = pins_cycles(name)
    lay = vd.layout(cycles)
    records, unknown, gated, accesses, end = read_log(os.path.join(directory, name + ".log"))

    # The bench stops at the first gated access, so the records after it are missing.
    if gated:
        cycle, kind, buffer = min(gated)
        print("ERROR %s: %s port of buffer %d enabled in cycle %d with its clock gate closed"
              % (name, kind, buffer, cycle))
        print("FAIL %s: stopped at a gated access" % name)
        return False

    errors = []
    if end is None:
        errors.append("log has no end line")
    if accesses is None or len(accesses) != 16:
        errors.append("log has no access counts of the 16 gated ports")
        accesses = [0] * 16
    used = set()
    if unknown:
        errors.append("unknown control outputs in %d cycles, first %d" % (len(unknown), unknown[0]))

    streams = {(s.segment, s.index): s for s in lay.streams}
    bounds = segment_bounds(cycles)
    if len(bounds) != lay.segments:
        errors.append("bench found %d reset segments, model %d" % (len(bounds), lay.segments))

    checked_latency = []
    last_issue = {}
    grid_misses = 0
    windows_seen = 0
    for segment, (start, stop) in enumerate(bounds):
        seg_records = [r for r in records if start + BEAT_DELAY <= r.cycle <= stop]
        parities = {(r.cycle + r.slot) % 2 for r in seg_records}
        if len(parities) > 1:
            errors.append("segment %d: record slots do not follow one phase" % segment)
        for lane in range(4):
            lane_records = [r for r in seg_records if r.lane == lane]
            cycles_used = [r.cycle for r in lane_records]
            if len(set(cycles_used)) != len(cycles_used):
                errors.append("segment %d lane %d: two records in one cycle" % (segment, lane))
            for slot in range(2):
                observed = [r for r in lane_records if r.slot == slot]
                expected = [w for w in lay.windows if w.segment == segment and w.lane == lane and w.slot == slot]
                position = 0
                previous_last = None
                truncated = False
                for window in expected:
                    stream = streams[window.segment, window.stream]
                    want = [vd.pack_record(e) for e in vd.window_records(window, stream)]
                    # A reset may cut the read-out of a window closed shortly before it.
                    exact = window.closed and window.end_cycle + BEAT_DELAY + SETTLE < stop
                    got = []
                    while position < len(observed) and len(got) < len(want):
                        record = observed[position]
                        if got and record.first:
                            break
                        got.append(record)
                        position += 1
                        if record.last:
                            break
                    label = "segment %d lane %d G=%d" % (segment, lane, window.g)
                    if got and truncated:
                        errors.append("%s: records after an unfinished window" % label)
                    if exact and len(got) != len(want):
                        errors.append("%s: %d records, expected %d (%s)" % (label, len(got), len(want),
                                                                              window.end_reason))
                    for number, record in enumerate(got):
                        if record.data is None:
                            errors.append("%s step %d: record data unknown" % (label, number))
                            break
                        if record.data != want[number]:
                            errors.append("%s step %d: record data differs" % (label, number))
                            break
                        if record.first != (number == 0):
                            errors.append("%s step %d: first flag %d" % (label, number, record.first))
                        is_last = exact and number == len(want) - 1
                        if record.last != is_last:
                            errors.append("%s step %d: last flag %d" % (label, number, record.last))
                        if number == 0 and record.warm != (window.warm == vd.WARM_STEPS):
                            errors.append("%s: warm flag %d" % (label, record.warm))
                    if not exact and len(got) < len(want):
                        truncated = True
                    # word j of a window sits in buffer j mod 2
                    for buffer in range(2):
                        if window.k > 2 * buffer:
                            used.add(2 * lane + buffer)
                            if exact:
                                used.add(8 + 2 * lane + buffer)
                    if got:
                        windows_seen += 1
                        first = got[0]
                        t0 = stream.beats[window.first_symbol // 3] + BEAT_DELAY
                        lookahead = None
                        if window.k >= 2:
                            lookahead = stream.beats[(window.first_symbol + 1) // 3] + BEAT_DELAY - t0
                        prompt = lookahead == (1 if window.warm else 0)
                        free = previous_last is None or previous_last <= t0 + 5
                        if prompt and free:
                            checked_latency.append(first.cycle - t0)
                            if first.cycle - t0 > FIRST_RECORD:
                                errors.append("%s: first record %d cycles after its first beat"
                                              % (label, first.cycle - t0))
                            if first.cycle + first.align - t0 != GRID:
                                grid_misses += 1
                                errors.append("%s: first record plus align at %d, not %d"
                                              % (label, first.cycle + first.align - t0, GRID))
                        previous_last = got[-1].cycle
                        last_issue[segment, window.g] = got[-1].cycle - RECORD_DELAY
                if position != len(observed):
                    errors.append("segment %d lane %d slot %d: %d records beyond the expected windows"
                                  % (segment, lane, slot, len(observed) - position))

    # A window entry is reused 16 windows later. The read-out of the old
    # window must be over when the new one opens, or its words are overwritten.
    reuse_margin = None
    for window in lay.windows:
        older = last_issue.get((window.segment, window.g - 16))
        if older is None:
            continue
        margin = window.open_cycle + BEAT_DELAY + 1 - older
        reuse_margin = margin if reuse_margin is None else min(reuse_margin, margin)
        if margin < 1:
            errors.append("segment %d G=%d opens %d cycles after the last read of G=%d"
                          % (window.segment, window.g, margin, window.g - 16))

    for port in sorted(used):
        if accesses[port] == 0:
            errors.append("%s port of buffer %d used by the case, no access checked at its gate"
                          % ("write" if port < 8 else "read", port % 8))

    reasons = {}
    for close in lay.closes:
        reasons[close.reason] = reasons.get(close.reason, 0) + 1
    if name == "credit":
        edge, both = credit_edges(cycles)
        reasons["credit_before_beat"] = edge
        reasons["credit_two_open"] = both
    summary = "%s: %d windows, %d records, closes %s, first-record latency %s" % (
        name, windows_seen, len(records),
        " ".join("%s=%d" % item for item in sorted(reasons.items())) or "none",
        ("%d..%d over %d windows" % (min(checked_latency), max(checked_latency), len(checked_latency)))
        if checked_latency else "not measured")
    if reuse_margin is not None:
        summary += ", entry reuse margin %d" % reuse_margin
    summary += ", gated accesses checked: %d writes and %d reads on %d ports" % (
        sum(accesses[:8]), sum(accesses[8:]), sum(1 for count in accesses if count))
    for error in errors[:20]:
        print("ERROR " + name + ": " + error)
    print(("PASS " if not errors else "FAIL ") + summary)
    return not errors


def main():
    if len(sys.argv) == 3 and sys.argv[1] == "gen":
        generate(sys.argv[2])
    elif len(sys.argv) == 4 and sys.argv[1] == "check":
        sys.exit(0 if check(sys.argv[2], sys.argv[3]) else 1)
    elif len(sys.argv) == 2 and sys.argv[1] == "list":
        print(" ".join(CASES))
    else:
        sys.exit(__doc__)


if __name__ == "__main__":
    main()
