"""Bit-exact reference model of the Naos-VD detector slice.

API (integers throughout, records and beats as Python ints):
  encode(qs, state=0) -> ([(s, i)], state)         trellis encoder, 7-bit symbols q
  point_levels(s, i) -> (l0, l1, l2, l3)            levels of a point
  reference_table() -> [entry] * 256                label {s[2:1], i} in [6:0], levels in [14:7]
  channel(levels, alpha, sigma, rng, previous) -> samples    1+alpha D, noise, 8-bit saturation
  preslice_record(samples4, alpha4, clip) -> int    192-bit record, entry j = 8d + 4b + p
  record_entries(record) -> [(n, dist)] * 32        unpacked record
  acs_step(metrics, levels, record) -> (metrics, levels, word)    one add-compare-select step
  best_state(metrics) -> state                      scan of the last step
  traceback(words, best, table) -> [(s, i, label)]  one point per step, in step order
  acs_window(records, warm, decided=None, table=None) -> AcsResult
      (decisions, words, metrics, best, points) of one window
  layout(cycles, table=None, admit_all=False) -> Layout
      windows, closes, streams and table beats, no arithmetic on samples
      Window: g, lane, slot, buffer_slot, block, warm, k, decided (D), alpha, clip,
      open_cycle, end_cycle, end_reason (complete, flush, timeout, credit, reset, end)
      TableBeat: cycle, segment, address, entry, taken, quiet, changed
      Layout.table is the table that every lane holds at the end
  read_span(window) -> (first, last)                lane cycles of the window's table reads
  decode(cycles, table=None, admit_all=False) -> Decoded
      layout plus decisions and output segments; admit_all takes every table
      beat, as release 1.0 meant to, and resolves a beat that may land during
      a window's reads as new instead of failing
  decode_stream(cycles) -> [[beat]]                 expected output beats, one list per reset segment
  input_rule_violations(cycles) -> [str]            the plan's rules on the input stream
  latency_estimate(window) -> int                   worst latency of the window from the plan's stage budget
  Cycle(rst_n, valid, cfg, data), data_word(symbols), config_cycle(op, ...), idle_cycle(), reset_cycle()
  config_word(op, ...), pack_samples(symbols), unpack_samples(word)
  read_stim(path), write_stim(path, cycles), read_exp(path), write_exp(path, segments)

A cycle is the value of rst_n, in_valid, in_cfg and in_data at the input pins.
"""

import math
import re
from pathlib import Path
from dataclasses import dataclass, field
from typing import NamedTuple



def _package_bm_w():
    # the RTL package holds the one sizing parameter
    text = (Path(__file__).resolve().parent.parent / "rtl" / "vd_pkg.sv").read_text()
    found = re.search(r"localparam\s+int\s+BM_W\s*=\s*(\d+)\s*;", text)
    if not found:
        raise RuntimeError("BM_W not found in rtl/vd_pkg.sv")
    return int(found.group(1))


BM_W = _package_bm_w()
ENTRY_W = BM_W + 1
REC_W = 32 * ENTRY_W
PM_W = BM_W + 5
PM_MASK = (1 << PM_W) - 1
PM_HALF = 1 << (PM_W - 1)
CLIP_RESET = (1 << BM_W) - 1

WARM_STEPS = 16
BLOCK_SYMBOLS = 96
TAIL_STEPS = 16
WINDOW_STEPS = WARM_STEPS + BLOCK_SYMBOLS + TAIL_STEPS
SYMBOLS_PER_BEAT = 3

FLUSH_GAP = 37          # F, idle cycles that close the open windows
CREDIT_START = 40       # E
CREDIT_MAX = 511
RESTART_GAP = 38        # R, cycles from a flush beat to the next data beat
RESET_MIN = 10
LATENCY_LIMIT = 520

# admission of table beats
QUIET_CYCLES = 520      # no data beat in the cycles c-520 .. c-1: quiet, taken
TABLE_SPACING = 240     # else taken at least this many cycles after the last one taken

# landing of a taken table beat of pin cycle c, and the table reads of a decided symbol of pin cycle p
LANDING_FIRST = 5       # reads up to lane cycle c+4 see the old entry, and a quiet beat is in from c+5
LANDING_LAST = 1953     # every read from lane cycle c+1953 sees the new entry
READ_FIRST = 10         # the symbol is read in lane cycles p+10 .. p+511
READ_LAST = 511

# latency stages of the plan
LANE_DELAY = 10
OUTPUT_DELAY = 11

OP_NONE = 0
OP_ALPHA = 1
OP_CLIP = 2
OP_TABLE = 3
OP_FLUSH = 4

# a decision counts as pending this long after its data beat
PENDING_CYCLES = LATENCY_LIMIT + 20

# the traceback looks up labels after the table is resolved for each window
PLACEHOLDER_TABLE = (0,) * 256


class ModelError(Exception):
    pass


# points and code

def amplitude(level):
    return 32 * level - 48


def coset_bits(s, select):
    if select:
        return ((s & 1) ^ 1, ((s >> 1) & 1) ^ 1, ((s >> 2) & 1) ^ 1, 1)
    return (s & 1, (s >> 1) & 1, (s >> 2) & 1, 0)


def point_levels(s, i):
    bits = coset_bits(s, (i >> 4) & 1)
    return tuple(2 * ((i >> d) & 1) + bits[d] for d in range(4))


def encode(qs, state=0):
    points = []
    for q in qs:
        top = (q >> 5) & 3
        s = (top << 1) | (state & 1)
        u = top ^ (state >> 1)
        points.append((s, q & 31))
        state = ((state & 1) << 2) | u
    return points, state


def branch(next_state, p):
    """Predecessor and subset of the branch from predecessor number p."""
    predecessor = (p << 1) | (next_state >> 2)
    subset = (((next_state & 3) ^ p) << 1) | (next_state >> 2)
    return predecessor, subset


def table_entry(label, levels):
    entry = label & 0x7F
    for d in range(4):
        entry |= (levels[d] & 3) << (7 + 2 * d)
    return entry


def reference_table():
    table = []
    for address in range(256):
        s, i = address >> 5, address & 31
        table.append(table_entry(((s >> 1) << 5) | i, point_levels(s, i)))
    return table


# channel

class Random64:
    """splitmix64, so that the cases never depend on a library's generator."""

    def __init__(self, seed):
        self.state = seed & 0xFFFFFFFFFFFFFFFF

    def next(self):
        self.state = (self.state + 0x9E3779B97F4A7C15) & 0xFFFFFFFFFFFFFFFF
        z = self.state
        z = ((z ^ (z >> 30)) * 0xBF58476D1CE4E5B9) & 0xFFFFFFFFFFFFFFFF
        z = ((z ^ (z >> 27)) * 0x94D049BB133111EB) & 0xFFFFFFFFFFFFFFFF
        return z ^ (z >> 31)

    def bits(self, count):
        return self.next() >> (64 - count)

    def below(self, limit):
        return (self.next() * limit) >> 64

    def uniform(self):
        return (self.next() >> 11) / float(1 << 53)

    def gauss(self):
        u1 = 1.0 - self.uniform()
        u2 = self.uniform()
        return math.sqrt(-2.0 * math.log(u1)) * math.cos(2.0 * math.pi * u2)


def sat8(value):
    return max(-128, min(127, value))


def channel(levels, alpha, sigma=0.0, rng=None, previous=(0, 0, 0, 0)):
    """Samples of a sequence of level 4-tuples. The noise is rounded to the nearest integer."""
    samples = []
    previous = tuple(previous)
    for current in levels:
        symbol = []
        for d in range(4):
            noise = 0
            if sigma > 0.0:
                noise = math.floor(sigma * rng.gauss() + 0.5)
            value = amplitude(current[d]) + (alpha[d] * amplitude(previous[d])) // 64 + noise
            symbol.append(sat8(value))
        samples.append(tuple(symbol))
        previous = tuple(current)
    return samples


# beats

def pack_samples(symbols):
    word = 0
    for k, samples in enumerate(symbols):
        for d in range(4):
            word |= (samples[d] & 0xFF) << (32 * k + 8 * d)
    return word


def unpack_samples(word):
    symbols = []
    for k in range(SYMBOLS_PER_BEAT):
        symbol = []
        for d in range(4):
            byte = (word >> (32 * k + 8 * d)) & 0xFF
            symbol.append(byte - 256 if byte & 0x80 else byte)
        symbols.append(tuple(symbol))
    return symbols


def config_word(op, alpha=None, clip=None, address=None, entry=None):
    word = (op & 0xF) << 92
    if op == OP_ALPHA:
        for d in range(4):
            word |= (alpha[d] & 0x3F) << (6 * d)
    elif op == OP_CLIP:
        word |= clip & ((1 << BM_W) - 1)
    elif op == OP_TABLE:
        word |= ((address & 0xFF) << 32) | (entry & 0xFFFFFFFF)
    return word


class Cycle(NamedTuple):
    rst_n: int
    valid: int
    cfg: int
    data: int


def data_word(symbols):
    return Cycle(1, 1, 0, pack_samples(symbols))


def idle_cycle():
    return Cycle(1, 0, 0, 0)


def reset_cycle():
    return Cycle(0, 0, 0, 0)


def config_cycle(op, **fields):
    return Cycle(1, 1, 1, config_word(op, **fields))


# pre-slicer

def preslice_entries(samples, alpha, clip):
    entries = [None] * 32
    for d in range(4):
        y = samples[d]
        a = alpha[d]
        for p in range(4):
            z = y - ((a * (2 * p - 3)) >> 2)
            for b in range(2):
                n = 1 if z >= 32 * b - 16 else 0
                m = min(abs(z - amplitude(b + 2 * n)), 63)
                entries[8 * d + 4 * b + p] = (n, min((m * m) >> (9 - BM_W), clip))
    return entries


def pack_record(entries):
    record = 0
    for j, (n, dist) in enumerate(entries):
        record |= ((n << BM_W) | dist) << (ENTRY_W * j)
    return record


def record_entries(record):
    mask = (1 << BM_W) - 1
    entries = []
    for j in range(32):
        value = (record >> (ENTRY_W * j)) & ((1 << ENTRY_W) - 1)
        entries.append((value >> BM_W, value & mask))
    return entries


def preslice_record(samples, alpha, clip):
    return pack_record(preslice_entries(samples, alpha, clip))


# add-compare-select

def less(x, y):
    """Modular order of path metrics."""
    return ((x - y) & PM_MASK) >= PM_HALF


def select(candidates):
    """Winner of four candidates: 0 against 1, 2 against 3, then the two winners."""
    low = 1 if less(candidates[1], candidates[0]) else 0
    high = 3 if less(candidates[3], candidates[2]) else 2
    return high if less(candidates[high], candidates[low]) else low


BRANCHES = [[branch(next_state, p) for p in range(4)] for next_state in range(8)]
COSETS = [[coset_bits(s, 0), coset_bits(s, 1)] for s in range(8)]


def acs_step(metrics, levels, entries):
    """One step. metrics[8], levels[8] of 4-tuples, entries of the record (int or list)."""
    if isinstance(entries, int):
        entries = record_entries(entries)

    # subset metrics of every survivor
    branch_metric = {}
    for state in range(8):
        last = levels[state]
        rows = [(entries[8 * d + last[d]], entries[8 * d + 4 + last[d]]) for d in range(4)]
        for s in range(state & 1, 8, 2):
            c0, c1 = COSETS[s]
            d0 = rows[0][c0[0]][1] + rows[1][c0[1]][1] + rows[2][c0[2]][1] + rows[3][c0[3]][1]
            d1 = rows[0][c1[0]][1] + rows[1][c1[1]][1] + rows[2][c1[2]][1] + rows[3][c1[3]][1]
            chosen = 1 if d1 < d0 else 0
            coset = c1 if chosen else c0
            n = tuple(rows[d][coset[d]][0] for d in range(4))
            branch_metric[state, s] = (d1 if chosen else d0, chosen, n, coset)

    # compare and select per state
    new_metrics = [0] * 8
    new_levels = [None] * 8
    word = 0
    for next_state in range(8):
        candidates = []
        for predecessor, s in BRANCHES[next_state]:
            candidates.append((metrics[predecessor] + branch_metric[predecessor, s][0]) & PM_MASK)
        p = select(candidates)
        predecessor, s = BRANCHES[next_state][p]
        _, chosen, n, coset = branch_metric[predecessor, s]
        index = (chosen << 4) | (n[3] << 3) | (n[2] << 2) | (n[1] << 1) | n[0]
        new_metrics[next_state] = candidates[p]
        new_levels[next_state] = tuple(2 * n[d] + coset[d] for d in range(4))
        word |= ((index << 2) | p) << (7 * next_state)
    return new_metrics, new_levels, word


def best_state(metrics):
    best = 0
    for state in range(1, 8):
        if less(metrics[state], metrics[best]):
            best = state
    return best


def traceback(words, best, table=None):
    if table is None:
        table = REFERENCE_TABLE
    points = [None] * len(words)
    state = best
    for step in range(len(words) - 1, -1, -1):
        value = (words[step] >> (7 * state)) & 0x7F
        p = value & 3
        i = value >> 2
        s = (((state & 3) ^ p) << 1) | (state >> 2)
        entry = table[(s << 5) | i]
        if entry is None:
            raise ModelError("subset table entry 0x%02x read before it was written" % ((s << 5) | i))
        points[step] = (s, i, entry & 0x7F)
        state = (p << 1) | (state >> 2)
    return points


class AcsResult(NamedTuple):
    decisions: list     # labels of the decided steps, in symbol order
    words: list         # survivor word of every step
    metrics: list       # path metrics after every step
    best: int           # best state at the last step
    points: list        # traceback (s, i, label) of every step


def acs_window(records, warm, decided=None, table=None):
    """One window: records in step order, warm = number of warm-up steps (16 or 0)."""
    metrics = [0] * 8
    levels = [(0, 0, 0, 0)] * 8
    words = []
    history = []
    for record in records:
        metrics, levels, word = acs_step(metrics, levels, record)
        words.append(word)
        history.append(metrics)
    if not records:
        return AcsResult([], [], [], 0, [])
    best = best_state(metrics)
    points = traceback(words, best, table)
    if decided is None:
        decided = max(0, min(len(records) - warm, BLOCK_SYMBOLS))
    decisions = [label for _, _, label in points[warm:warm + decided]]
    return AcsResult(decisions, words, history, best, points)


REFERENCE_TABLE = reference_table()


# windows and closing

@dataclass
class Window:
    g: int
    segment: int
    stream: int
    block: int
    warm: int
    alpha: tuple
    clip: int
    open_cycle: int
    first_symbol: int
    table: tuple
    k: int = 0
    arrivals: list = field(default_factory=list)
    end_cycle: int = None
    end_reason: str = None
    first_decided_cycle: int = None
    credit: int = None
    decisions: list = None
    result: AcsResult = None

    @property
    def lane(self):
        return self.g % 4

    @property
    def slot(self):
        return (self.g // 4) % 2

    @property
    def buffer_slot(self):
        return (self.g // 4) % 4

    @property
    def last_symbol(self):
        return BLOCK_SYMBOLS * self.block + BLOCK_SYMBOLS + TAIL_STEPS - 1

    @property
    def closed(self):
        """Complete or closed, so that its decisions will come out."""
        return self.end_reason in ("complete", "flush", "timeout", "credit")

    @property
    def decided(self):
        return max(0, min(self.k - self.warm, BLOCK_SYMBOLS))

    @property
    def tail(self):
        return max(0, self.k - self.warm - self.decided)


@dataclass
class Stream:
    segment: int
    index: int
    beats: list = field(default_factory=list)      # cycle of every data beat
    data: list = field(default_factory=list)       # in_data of every data beat
    windows: list = field(default_factory=list)


class TableBeat(NamedTuple):
    cycle: int
    segment: int
    address: int
    entry: int
    taken: bool
    quiet: bool
    changed: bool       # differs from the model's table of the beats taken before it


class Close(NamedTuple):
    cycle: int
    reason: str
    segment: int
    windows: tuple      # G of the windows closed


@dataclass
class Layout:
    windows: list = field(default_factory=list)
    streams: list = field(default_factory=list)
    closes: list = field(default_factory=list)
    segments: int = 1
    table_beats: list = field(default_factory=list)
    initial_table: tuple = (None,) * 256
    table: tuple = (None,) * 256        # after every taken beat
    admit_all: bool = False

    @property
    def taken(self):
        return [beat for beat in self.table_beats if beat.taken]

    @property
    def refused(self):
        return [beat for beat in self.table_beats if not beat.taken]


class _Segment:
    def __init__(self, index, layout):
        self.index = index
        self.layout = layout
        self.alpha = (0, 0, 0, 0)
        self.clip = CLIP_RESET
        self.g = 0
        self.stream = None
        self.open = []
        self.idle = 0
        self.streams = 0
        self.last_data = None
        self.last_taken = None

    def data(self, cycle, word):
        if self.stream is None:
            self.stream = Stream(self.index, self.streams)
            self.streams += 1
            self.layout.streams.append(self.stream)
        stream = self.stream
        base = SYMBOLS_PER_BEAT * len(stream.beats)
        self.last_data = cycle
        stream.beats.append(cycle)
        stream.data.append(word)
        started = set()
        received = {}
        for k in range(SYMBOLS_PER_BEAT):
            j = base + k
            if j == 0 or j % BLOCK_SYMBOLS == BLOCK_SYMBOLS - WARM_STEPS:
                block = 0 if j == 0 else (j + WARM_STEPS) // BLOCK_SYMBOLS
                window = Window(self.g, self.index, stream.index, block, 0 if j == 0 else WARM_STEPS,
                                self.alpha, self.clip, cycle, j, None)
                self.g += 1
                self.open.append(window)
                stream.windows.append(window)
                self.layout.windows.append(window)
            for window in list(self.open):
                window.k += 1
                window.arrivals.append(cycle)
                received[window.g] = received.get(window.g, 0) + 1
                if j == BLOCK_SYMBOLS * window.block:
                    window.first_decided_cycle = cycle
                    window.credit = CREDIT_START
                    started.add(window.g)
                if j == window.last_symbol:
                    window.end_cycle = cycle
                    window.end_reason = "complete"
                    self.open.remove(window)
        self.idle = 0
        for window in self.open:
            if window.credit is not None and window.g not in started:
                window.credit = min(CREDIT_MAX, window.credit - 1 + 2 * received.get(window.g, 0))
        if any(w.credit is not None and w.credit <= 0 for w in self.open):
            self.close(cycle, "credit")

    def no_data(self, cycle):
        if not self.open:
            return
        self.idle += 1
        for window in self.open:
            if window.credit is not None:
                window.credit = min(CREDIT_MAX, window.credit - 1)
        if self.idle >= FLUSH_GAP:
            self.close(cycle, "timeout")
        elif any(w.credit is not None and w.credit <= 0 for w in self.open):
            self.close(cycle, "credit")

    def close(self, cycle, reason):
        for window in self.open:
            window.end_cycle = cycle
            window.end_reason = reason
        if self.open or reason in ("flush", "timeout", "credit"):
            self.layout.closes.append(Close(cycle, reason, self.index, tuple(w.g for w in self.open)))
        self.open = []
        self.stream = None
        self.idle = 0

    def config(self, cycle, word):
        op = (word >> 92) & 0xF
        if op == OP_ALPHA:
            self.alpha = tuple((word >> (6 * d)) & 0x3F for d in range(4))
        elif op == OP_CLIP:
            self.clip = word & ((1 << BM_W) - 1)
        elif op == OP_TABLE:
            self.table_beat(cycle, (word >> 32) & 0xFF, word & 0xFFFFFFFF)
        if op == OP_FLUSH:
            self.close(cycle, "flush")
        else:
            self.no_data(cycle)

    def table_beat(self, cycle, address, entry):
        # Admission counts only cycles of this reset segment, so reset restarts both conditions.
        quiet = self.last_data is None or cycle - self.last_data > QUIET_CYCLES
        spaced = self.last_taken is None or cycle - self.last_taken >= TABLE_SPACING
        taken = quiet or spaced or self.layout.admit_all
        changed = self.layout.table[address] != entry
        if taken:
            self.last_taken = cycle
            if changed:
                table = list(self.layout.table)
                table[address] = entry
                self.layout.table = tuple(table)
        self.layout.table_beats.append(TableBeat(cycle, self.index, address, entry, taken, quiet, changed))

    def end(self, cycle, reason):
        for window in self.open:
            window.end_cycle = cycle
            window.end_reason = reason
        self.open = []
        self.stream = None


def layout(cycles, table=None, admit_all=False):
    """Windows, closes, streams and table beats of a cycle stream. No arithmetic on samples."""
    result = Layout(admit_all=admit_all)
    if table is not None:
        result.initial_table = tuple(table)
        result.table = tuple(table)
    segment = None
    running = False
    for cycle, (rst_n, valid, cfg, data) in enumerate(cycles):
        if not rst_n:
            if running:
                segment.end(cycle, "reset")
                result.segments += 1
                running = False
            segment = None
            continue
        if segment is None:
            segment = _Segment(result.segments - 1, result)
        running = True
        if valid and not cfg:
            segment.data(cycle, data)
        elif valid:
            segment.config(cycle, data)
        else:
            segment.no_data(cycle)
    if segment is not None:
        segment.end(len(cycles), "end")
    return result


# decisions

@dataclass
class Decoded:
    layout: Layout
    segments: list          # expected output beats per reset segment
    beat_cycles: list       # input cycle of every expected beat, per segment
    unfinished: list        # windows still open at the end of the cycles
    ambiguous: list = field(default_factory=list)   # (G, address, beat cycle), admit_all only


def read_span(window):
    """First and last lane cycle in which the window may read the table: its decided symbols only."""
    decided = window.arrivals[window.warm:window.warm + window.decided]
    return decided[0] + READ_FIRST, decided[-1] + READ_LAST


def window_table(lay, window, addresses, ambiguous=None):
    """The table that every read of the window sees, for the entries it reads.

    A taken beat of cycle c is old for reads up to c+4 and new for reads from
    c+1953, or from c+5 if quiet, and a reset lands every beat taken before
    it. A beat that changes an entry the window reads, with reads on both
    sides of its landing, has no single outcome: the model fails, or with a
    list given (admit_all), records it and takes the new entry.
    """
    table = list(lay.initial_table)
    first, last = read_span(window)
    for beat in lay.table_beats:
        if not beat.taken:
            continue
        if beat.segment > window.segment:
            break
        if beat.segment == window.segment:
            if last < beat.cycle + LANDING_FIRST:
                break
            landed = beat.cycle + (LANDING_FIRST if beat.quiet else LANDING_LAST)
            if first < landed and beat.address in addresses and beat.entry != table[beat.address]:
                if ambiguous is None:
                    raise ModelError("window G=%d of segment %d reads table entry 0x%02x in cycles %d to %d, "
                                     "where the table beat of cycle %d lands in cycles %d to %d"
                                     % (window.g, window.segment, beat.address, first, last, beat.cycle,
                                        beat.cycle + LANDING_FIRST, landed))
                ambiguous.append((window.g, beat.address, beat.cycle))
        table[beat.address] = beat.entry
    return table


def resolve_window(lay, window, records, ambiguous=None):
    """Survivors and traceback of a closed window, then its labels from the table it sees."""
    result = acs_window(records, window.warm, window.decided, PLACEHOLDER_TABLE)
    decided = result.points[window.warm:window.warm + window.decided]
    addresses = {(s << 5) | i for s, i, _ in decided}
    table = window_table(lay, window, addresses, ambiguous) if decided else list(lay.initial_table)
    for address in sorted(addresses):
        if table[address] is None:
            raise ModelError("window G=%d of segment %d reads table entry 0x%02x before it is written"
                             % (window.g, window.segment, address))
    points = [(s, i, None if table[(s << 5) | i] is None else table[(s << 5) | i] & 0x7F)
              for s, i, _ in result.points]
    decisions = [label for _, _, label in points[window.warm:window.warm + window.decided]]
    window.table = tuple(table)
    return result._replace(decisions=decisions, points=points)


def window_records(window, stream):
    records = []
    for j in range(window.first_symbol, window.first_symbol + window.k):
        samples = unpack_samples(stream.data[j // SYMBOLS_PER_BEAT])[j % SYMBOLS_PER_BEAT]
        records.append(preslice_entries(samples, window.alpha, window.clip))
    return records


def decode(cycles, table=None, admit_all=False):
    lay = layout(cycles, table, admit_all)
    segments = [[] for _ in range(lay.segments)]
    beat_cycles = [[] for _ in range(lay.segments)]
    ambiguous = [] if admit_all else None
    for stream in lay.streams:
        for window in stream.windows:
            if window.closed:
                window.result = resolve_window(lay, window, window_records(window, stream), ambiguous)
                window.decisions = window.result.decisions
        by_block = {w.block: w for w in stream.windows}
        finished = False
        for index, cycle in enumerate(stream.beats):
            j = SYMBOLS_PER_BEAT * index
            window = by_block[j // BLOCK_SYMBOLS]
            if not window.closed:
                finished = True
                continue
            if finished:
                raise ModelError("stream %d of segment %d has a decided beat after an undecided one"
                                 % (stream.index, stream.segment))
            offset = j - BLOCK_SYMBOLS * window.block
            labels = window.decisions[offset:offset + SYMBOLS_PER_BEAT]
            if len(labels) != SYMBOLS_PER_BEAT:
                raise ModelError("window G=%d lacks decisions for symbol %d" % (window.g, j))
            segments[stream.segment].append(labels[0] | (labels[1] << 7) | (labels[2] << 14))
            beat_cycles[stream.segment].append(cycle)
    unfinished = [w for w in lay.windows if w.end_reason == "end"]
    return Decoded(lay, segments, beat_cycles, unfinished, ambiguous or [])


def decode_stream(cycles, table=None):
    return decode(cycles, table).segments


# input rules and latency

def input_rule_violations(cycles):
    """Breaches of the plan's rules on the input stream, as messages."""
    problems = []
    low = 0
    started = False
    last_flush = None
    for cycle, (rst_n, valid, cfg, data) in enumerate(cycles):
        if not rst_n:
            low += 1
            last_flush = None
            continue
        if low:
            if low < RESET_MIN:
                problems.append("cycle %d: reset held %d cycles, under %d" % (cycle, low, RESET_MIN))
            started = True
        elif not started and cycle == 0:
            problems.append("cycle 0: the stream does not begin with a reset")
            started = True
        low = 0
        if not valid:
            continue
        if not cfg:
            if last_flush is not None and cycle - last_flush < RESTART_GAP:
                problems.append("cycle %d: data beat %d cycles after a flush beat" % (cycle, cycle - last_flush))
            continue
        if (data >> 92) & 0xF == OP_FLUSH:
            last_flush = cycle
    return problems


def latency_estimate(window):
    """Worst latency of the window's decisions from the plan's stage budget.

    A step starts no earlier than LANE_DELAY cycles after its symbol and two
    cycles after the previous step, and the last one no earlier than the
    close reaches the lane. The traceback takes 2 (k - W) + 4 cycles and the
    output OUTPUT_DELAY more.
    """
    start = None
    for arrival in window.arrivals:
        ready = arrival + LANE_DELAY
        start = ready if start is None else max(ready, start + 2)
    if window.end_reason != "complete":
        start = max(start, window.end_cycle + LANE_DELAY)
    traceback_cycles = 2 * (window.k - window.warm) + 4
    return start + traceback_cycles + OUTPUT_DELAY - window.first_decided_cycle


def latency_bound(window):
    """The plan's bound on the last step: E + 2 (k - W - 1) after the first decided symbol."""
    return CREDIT_START + 2 * (window.k - window.warm - 1) + LANE_DELAY


# files

END_MARK = 1 << 99
SEGMENT_MARK = 0x400000
FILE_MARK = 0x800000


def stim_word(cycle):
    rst_n, valid, cfg, data = cycle
    return ((rst_n & 1) << 98) | ((valid & 1) << 97) | ((cfg & 1) << 96) | (data & ((1 << 96) - 1))


def write_stim(path, cycles):
    with open(path, "w") as handle:
        for cycle in cycles:
            handle.write("%025x\n" % stim_word(cycle))
        handle.write("%025x\n" % END_MARK)


def read_stim(path):
    cycles = []
    with open(path) as handle:
        for line in handle:
            word = int(line, 16)
            if word == END_MARK:
                return cycles
            cycles.append(Cycle((word >> 98) & 1, (word >> 97) & 1, (word >> 96) & 1, word & ((1 << 96) - 1)))
    raise ModelError("%s has no end marker" % path)


def write_exp(path, segments):
    with open(path, "w") as handle:
        for number, beats in enumerate(segments):
            if number:
                handle.write("%06x\n" % SEGMENT_MARK)
            for beat in beats:
                handle.write("%06x\n" % beat)
        handle.write("%06x\n" % FILE_MARK)


def read_exp(path):
    segments = [[]]
    with open(path) as handle:
        for line in handle:
            word = int(line, 16)
            if word == FILE_MARK:
                return segments
            if word == SEGMENT_MARK:
                segments.append([])
            else:
                segments[-1].append(word)
    raise ModelError("%s has no end marker" % path)
