#!/usr/bin/env python3
"""Self-checks of the reference model. Exits non-zero on the first failing group."""

import os
import sys
import tempfile

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import vd_model as vd
import gen_cases
from vd_traffic import Schedule, transmit, beat_decisions, placeholders


class CheckFailed(Exception):
    pass


def expect(condition, message):
    if not condition:
        raise CheckFailed(message)


# trellis and table

def check_trellis():
    for state in range(8):
        for q in range(128):
            (point,), next_state = vd.encode([q], state)
            s, i = point
            matches = [p for p in range(4) if vd.branch(next_state, p) == (state, s)]
            expect(len(matches) == 1, "branch %d -> %d with subset %d not unique" % (state, next_state, s))
            label = vd.REFERENCE_TABLE[(s << 5) | i] & 0x7F
            expect(label == q, "reference label of q=%d is %d" % (q, label))
            levels = vd.point_levels(s, i)
            cosets = tuple(level & 1 for level in levels)
            expect(cosets in (vd.coset_bits(s, 0), vd.coset_bits(s, 1)), "point (%d, %d) outside its subset" % (s, i))
    points = {vd.point_levels(s, i) for s in range(8) for i in range(32)}
    expect(len(points) == 256, "subsets do not partition the 256 points")


# pre-slicer against a search over the coset's levels

def slow_entry(y, a, b, p, clip):
    z = y - (a * vd.amplitude(p)) // 64
    best = None
    for level in (b, b + 2):
        error = abs(z - vd.amplitude(level))
        if best is None or error < best[0] or (error == best[0] and level > best[1]):
            best = (error, level)
    error, level = best
    return (level >> 1, min((error * error) >> (9 - vd.BM_W), clip))


def check_preslicer():
    for clip in (0, 1, 7, (1 << vd.BM_W) - 1):
        for a in range(64):
            for y in range(-128, 128):
                entries = vd.preslice_entries((y, y, y, y), (a, a, a, a), clip)
                for b in range(2):
                    for p in range(4):
                        got = entries[8 * 2 + 4 * b + p]
                        want = slow_entry(y, a, b, p, clip)
                        expect(got == want, "pre-slicer y=%d a=%d b=%d p=%d clip=%d: %s, want %s"
                               % (y, a, b, p, clip, got, want))
    rng = vd.Random64(11)
    for _ in range(200):
        samples = tuple(rng.below(256) - 128 for _ in range(4))
        alpha = tuple(rng.bits(6) for _ in range(4))
        clip = rng.bits(vd.BM_W)
        entries = vd.preslice_entries(samples, alpha, clip)
        record = vd.preslice_record(samples, alpha, clip)
        expect(record < (1 << vd.REC_W), "record wider than %d bits" % vd.REC_W)
        expect(vd.record_entries(record) == entries, "record packing does not round-trip")
        for d in range(4):
            for b in range(2):
                for p in range(4):
                    expect(entries[8 * d + 4 * b + p] == slow_entry(samples[d], alpha[d], b, p, clip),
                           "pre-slicer entry d=%d b=%d p=%d of %s" % (d, b, p, samples))


# add-compare-select against a version with unbounded metrics

def reference_window(entries_list):
    metrics = [0] * 8
    levels = [(0, 0, 0, 0)] * 8
    words = []
    for entries in entries_list:
        options = {}
        for state in range(8):
            for s in range(8):
                if s & 1 != state & 1:
                    continue
                costs = []
                for chosen in (0, 1):
                    coset = vd.coset_bits(s, chosen)
                    picked = [entries[8 * d + 4 * coset[d] + levels[state][d]] for d in range(4)]
                    costs.append((sum(dist for _, dist in picked), [n for n, _ in picked], coset))
                chosen = 1 if costs[1][0] < costs[0][0] else 0
                options[state, s] = (chosen,) + costs[chosen]
        new_metrics, new_levels, word = [], [], 0
        for next_state in range(8):
            candidates = []
            for p in range(4):
                state = (p << 1) | (next_state >> 2)
                s = (((next_state & 3) ^ p) << 1) | (next_state >> 2)
                candidates.append((metrics[state] + options[state, s][1], p, state, s))
            metric, p, state, s = min(candidates)
            chosen, _, n, coset = options[state, s]
            index = chosen * 16 + n[3] * 8 + n[2] * 4 + n[1] * 2 + n[0]
            word += (index * 4 + p) << (7 * next_state)
            new_metrics.append(metric)
            new_levels.append(tuple(2 * n[d] + coset[d] for d in range(4)))
        metrics, levels = new_metrics, new_levels
        words.append(word)
    best = min(range(8), key=lambda state: (metrics[state], state))
    return words, metrics, best


def check_acs():
    rng = vd.Random64(23)
    ties = 0
    for trial in range(60):
        alpha = tuple(rng.bits(6) for _ in range(4))
        clip = (31, 31, 15, 3, 1, 0)[trial % 6]
        sigma = (4.0, 9.0, 14.0)[trial % 3]
        steps = 1 + rng.below(vd.WINDOW_STEPS)
        qs = [rng.bits(7) for _ in range(steps)]
        points, _ = vd.encode(qs, rng.bits(3))
        samples = vd.channel([vd.point_levels(s, i) for s, i in points], alpha, sigma, rng)
        entries = [vd.preslice_entries(sample, alpha, clip) for sample in samples]
        result = vd.acs_window([vd.pack_record(e) for e in entries], 0)
        words, metrics, best = reference_window(entries)
        expect(result.words == words, "trial %d: survivor words differ from the unbounded reference" % trial)
        expect(result.metrics[-1] == [m & vd.PM_MASK for m in metrics],
               "trial %d: path metrics differ from the unbounded reference" % trial)
        expect(result.best == best, "trial %d: best state %d, reference %d" % (trial, result.best, best))
        expect(max(metrics) - min(metrics) < vd.PM_HALF, "trial %d: metric spread reaches %d" % (trial, vd.PM_HALF))
        ties += sum(1 for state in range(8) for other in range(state) if metrics[state] == metrics[other])
    expect(ties > 0, "no tie between path metrics in the trials, so the tie rules are unchecked")


# streams through the whole model

def table_and_setup(schedule, alpha, clip=None, table=True):
    if table:
        schedule.load_table(vd.REFERENCE_TABLE)
    schedule.alpha(alpha)
    if clip is not None:
        schedule.clip(clip)
    schedule.idle(20)


def run_schedule(schedule, seed, alpha, sigma=0.0):
    rng = vd.Random64(seed)
    cycles, information = transmit(schedule.cycles, rng, lambda cycle: alpha, sigma)
    problems = vd.input_rule_violations(cycles)
    expect(not problems, "schedule %d breaks the input rules: %s" % (seed, "; ".join(problems[:3])))
    return cycles, information, vd.decode(cycles)


def check_decisions_cover(decoded, information, name, exact):
    lay = decoded.layout
    expect(not decoded.unfinished, "%s: windows still open at the end" % name)
    g_expected = {}
    for window in lay.windows:
        g = g_expected.get(window.segment, 0)
        expect(window.g == g, "%s: window G=%d where %d was due" % (name, window.g, g))
        g_expected[window.segment] = g + 1

    for segment, beats in enumerate(decoded.segments):
        streams = [s for s in lay.streams if s.segment == segment]
        wanted = []
        for stream in streams:
            closed = [w for w in stream.windows if w.closed]
            covered = []
            for window in closed:
                covered.extend(range(vd.BLOCK_SYMBOLS * window.block,
                                     vd.BLOCK_SYMBOLS * window.block + window.decided))
                expect(window.decided % 3 == 0, "%s: window G=%d decides %d symbols" % (name, window.g, window.decided))
            if len(closed) == len(stream.windows):
                total = vd.SYMBOLS_PER_BEAT * len(stream.beats)
                expect(covered == list(range(total)),
                       "%s: stream %d of segment %d is not decided exactly once in order" % (name, stream.index, segment))
            else:
                expect(covered == list(range(len(covered))),
                       "%s: stream %d of segment %d cut by reset is not a prefix" % (name, stream.index, segment))
            wanted.extend(information[segment, stream.index][:len(covered)])
        expect(len(beats) * 3 == len(wanted), "%s: segment %d has %d beats for %d decided symbols"
               % (name, segment, len(beats), len(wanted)))
        if exact:
            labels = beat_decisions(beats)
            errors = [j for j in range(len(labels)) if labels[j] != wanted[j]]
            expect(not errors, "%s: segment %d has %d decision errors without noise, the first at symbol %d"
                   % (name, segment, len(errors), errors[0] if errors else 0))


def check_latency(decoded, name):
    worst = 0
    for window in decoded.layout.windows:
        if not window.closed or not window.decided:
            continue
        estimate = vd.latency_estimate(window)
        worst = max(worst, estimate)
        last_step = estimate - (2 * (window.k - window.warm) + 4) - vd.OUTPUT_DELAY
        expect(last_step <= vd.latency_bound(window),
               "%s: window G=%d starts its last step %d cycles after its first decided symbol, bound %d"
               % (name, window.g, last_step, vd.latency_bound(window)))
        expect(estimate <= vd.LATENCY_LIMIT, "%s: window G=%d latency estimate %d" % (name, window.g, estimate))
    return worst


def check_long_stream():
    alpha = (12, 25, 31, 6)
    schedule = Schedule()
    schedule.reset()
    table_and_setup(schedule, alpha)
    schedule.data(32 * 60)
    schedule.idle(700)
    cycles, information, decoded = run_schedule(schedule, 101, alpha)
    check_decisions_cover(decoded, information, "long stream", exact=True)
    reasons = [close.reason for close in decoded.layout.closes]
    expect(reasons == ["timeout"], "long stream: closes %s, one timeout expected" % reasons)
    worst = check_latency(decoded, "long stream")
    expect(worst <= 500, "long stream at full rate: latency estimate %d over 500" % worst)


def random_schedule(rng, alpha):
    schedule = Schedule()
    schedule.reset(vd.RESET_MIN + rng.below(4))
    table_and_setup(schedule, alpha)
    for _ in range(40):
        choice = rng.below(10)
        if choice < 4:
            schedule.data(1 + rng.below(120))
        elif choice < 6:
            schedule.idle(1 + rng.below(70))
        elif choice == 6:
            for _ in range(rng.below(12)):
                schedule.data(1)
                schedule.idle(rng.below(30))
        elif choice == 7:
            schedule.flush()
            schedule.idle(vd.RESTART_GAP - 1 + rng.below(3))
        elif choice == 8:
            schedule.reset(vd.RESET_MIN + rng.below(3))
            table_and_setup(schedule, alpha, table=False)
        else:
            schedule.alpha(alpha)
            schedule.clip(8 + rng.below(24))
    schedule.idle(700)
    return schedule


def check_random_streams():
    rng = vd.Random64(31)
    reasons = set()
    resets = 0
    for trial in range(12):
        alpha = tuple(rng.below(33) for _ in range(4))
        schedule = random_schedule(rng, alpha)
        cycles, information, decoded = run_schedule(schedule, 200 + trial, alpha)
        name = "random schedule %d" % trial
        check_decisions_cover(decoded, information, name, exact=True)
        check_latency(decoded, name)
        reasons.update(close.reason for close in decoded.layout.closes)
        resets += decoded.layout.segments - 1
    for reason in ("flush", "timeout", "credit"):
        expect(reason in reasons, "random schedules never close by %s" % reason)
    expect(resets > 0, "random schedules have no reset")


def check_noisy_streams():
    alpha = (20, 40, 8, 50)
    schedule = Schedule()
    schedule.reset()
    table_and_setup(schedule, alpha)
    for length in (700, 5, 97, 33, 320):
        schedule.data(length)
        schedule.idle(40)
    schedule.idle(700)
    cycles, information, decoded = run_schedule(schedule, 301, alpha, sigma=8.0)
    check_decisions_cover(decoded, information, "noisy streams", exact=False)
    wanted = [q for key in sorted(information) for q in information[key]]
    labels = beat_decisions(decoded.segments[0])
    errors = sum(1 for a, b in zip(labels, wanted) if a != b)
    expect(0 < errors < len(wanted) // 10, "noisy streams: %d errors in %d symbols" % (errors, len(wanted)))


def close_reasons(pattern, beats, seed):
    alpha = (10, 10, 10, 10)
    schedule = Schedule()
    schedule.reset()
    table_and_setup(schedule, alpha)
    position = 0
    while position < beats:
        for step in pattern:
            if step:
                schedule.data(1)
                position += 1
            else:
                schedule.idle(1)
    schedule.idle(700)
    cycles, information, decoded = run_schedule(schedule, seed, alpha)
    name = "pattern %s" % "".join(str(s) for s in pattern[:12])
    check_decisions_cover(decoded, information, name, exact=True)
    check_latency(decoded, name)
    return [close.reason for close in decoded.layout.closes]


def check_credit():
    full = close_reasons([1], 32 * 40, 401)
    expect(full == ["timeout"], "full rate closes by %s" % full)
    one_in_80 = close_reasons([1] * 79 + [0], 32 * 40, 402)
    expect(one_in_80 == ["timeout"], "one idle beat in 80 closes by %s" % one_in_80)
    for gap in (7, 12, 20, 31):
        sparse = close_reasons([1] + [0] * gap, 200, 403 + gap)
        expect("credit" in sparse, "one beat in %d never closes by credit" % (gap + 1))
    steady = close_reasons([1] + [0] * 5, 320, 409)
    expect("credit" not in steady, "one beat in 6 closes by credit: %s" % steady)
    bursty = close_reasons([1, 1, 1] + [0] * 28, 300, 410)
    expect("credit" in bursty, "three beats in 31 never close by credit")


def check_config_timing():
    # a change lands in the window opened after it
    alpha_a, alpha_b, alpha_c = (1, 2, 3, 4), (5, 6, 7, 8), (9, 10, 11, 12)
    schedule = Schedule()
    schedule.reset()
    table_and_setup(schedule, alpha_a)
    schedule.data(26)          # beats 0..25, window 1 opens at beat 26
    schedule.alpha(alpha_b)
    schedule.data(1)           # beat 26
    schedule.alpha(alpha_c)
    schedule.clip(9)
    schedule.data(32 + 27)
    schedule.idle(700)
    cycles, information, decoded = run_schedule(schedule, 501, alpha_a)
    windows = decoded.layout.windows
    got = [(w.block, w.alpha, w.clip) for w in windows]
    want = [(0, alpha_a, vd.CLIP_RESET), (1, alpha_b, vd.CLIP_RESET), (2, alpha_c, 9)]
    expect(got == want, "configuration per window %s, expected %s" % (got, want))

    # an empty block still takes a G, and a new stream starts at block 0
    schedule = Schedule()
    schedule.reset()
    table_and_setup(schedule, alpha_a)
    schedule.data(32)
    schedule.idle(vd.FLUSH_GAP)
    schedule.data(32 * 2 + 6)
    schedule.flush()
    schedule.idle(vd.RESTART_GAP - 1)
    schedule.data(3)
    schedule.idle(700)
    cycles, information, decoded = run_schedule(schedule, 502, alpha_a)
    got = [(w.g, w.block, w.warm, w.k, w.decided, w.end_reason) for w in decoded.layout.windows]
    want = [(0, 0, 0, 96, 96, "timeout"), (1, 1, 16, 16, 0, "timeout"),
            (2, 0, 0, 112, 96, "complete"), (3, 1, 16, 128, 96, "complete"), (4, 2, 16, 34, 18, "flush"),
            (5, 0, 0, 9, 9, "timeout")]
    expect(got == want, "windows %s, expected %s" % (got, want))
    expect([(w.lane, w.slot, w.buffer_slot) for w in decoded.layout.windows][4:] == [(0, 1, 1), (1, 1, 1)],
           "lane and slot of G=4 and G=5")
    check_decisions_cover(decoded, information, "empty block", exact=True)


def check_rules():
    # a short reset and a restart too soon after a flush; table beats at any spacing are no breach
    schedule = Schedule()
    schedule.reset(vd.RESET_MIN - 1)
    schedule.load_table(vd.REFERENCE_TABLE)
    schedule.data(10)
    schedule.flush()
    schedule.idle(30)
    schedule.data(1)
    schedule.table_write(0, vd.REFERENCE_TABLE[0])
    schedule.idle(3)
    schedule.table_write(1, vd.REFERENCE_TABLE[1])
    schedule.table_write(2, vd.REFERENCE_TABLE[2])
    schedule.reset(vd.RESET_MIN)
    cycles, _ = transmit(schedule.cycles, vd.Random64(1), lambda cycle: (0, 0, 0, 0))
    problems = vd.input_rule_violations(cycles)
    expect(len(problems) == 2, "input rule check found %d of 2 breaches: %s" % (len(problems), problems))


def beats_of(cycles):
    return {beat.cycle: beat for beat in vd.layout(placeholders(cycles)).table_beats}


def check_admission():
    # every beat before the first data beat of a segment is quiet, at any spacing
    schedule = Schedule()
    schedule.reset()
    schedule.load_table(vd.REFERENCE_TABLE)
    schedule.idle(700)
    quiet = schedule.now
    schedule.table_write(7, 1)
    schedule.table_write(7, 2)
    schedule.data(1)

    # spacing, counted from the last beat taken, quiet or not, and not from a refused one
    schedule.idle_until(quiet + 1 + 239)
    schedule.table_write(8, 1)
    schedule.table_write(8, 2)
    spaced = schedule.now - 1
    schedule.idle_until(spaced + 239)
    schedule.table_write(9, 1)
    schedule.table_write(9, 2)
    taken = schedule.now - 1
    schedule.data(1)
    schedule.idle_until(taken + 101)
    schedule.table_write(10, 1)
    data = schedule.now
    schedule.data(1)
    schedule.idle_until(taken + 240)
    schedule.table_write(10, 2)
    schedule.idle_until(taken + 480)
    schedule.table_write(10, 3)

    # quiet: no data beat in the 520 cycles before the beat
    schedule.idle_until(data + 520)
    schedule.table_write(11, 1)
    schedule.table_write(11, 2)

    # a reset restarts both conditions
    schedule.data(1)
    schedule.table_write(12, 1)
    schedule.reset()
    schedule.data(1)
    schedule.table_write(12, 2)
    schedule.table_write(13, 1)
    schedule.reset()
    schedule.table_write(13, 2)
    schedule.idle(700)

    beats = list(beats_of(schedule.cycles).values())
    got = [(beat.address, beat.entry & 0x7F, beat.taken, beat.quiet) for beat in beats[256:]]
    want = [(7, 1, True, True), (7, 2, True, True), (8, 1, False, False), (8, 2, True, False),
            (9, 1, False, False), (9, 2, True, False), (10, 1, False, False), (10, 2, True, False),
            (10, 3, True, False), (11, 1, False, False), (11, 2, True, True), (12, 1, False, False),
            (12, 2, True, False), (13, 1, False, False), (13, 2, True, True)]
    expect(got == want, "table beats (address, label, taken, quiet) %s, expected %s" % (got, want))
    expect(all(beat.taken and beat.quiet for beat in beats[:256]), "the load after reset is not quiet and taken")
    final = [entry & 0x7F for entry in vd.layout(placeholders(schedule.cycles)).table[7:14]]
    expect(final == [2, 2, 2, 3, 2, 2, 2], "final table entries 7 to 13 are %s" % final)


def landing_case(write_at, quiet_gap=False, same_value=False):
    """A stream, a table beat that changes a point which the stream decides, and a second stream."""
    alpha = (0, 0, 0, 0)
    schedule = Schedule()
    schedule.reset()
    schedule.load_table(vd.REFERENCE_TABLE)
    first = schedule.now
    schedule.data(32 * 3)
    schedule.idle(vd.QUIET_CYCLES + 1 if quiet_gap else write_at)
    cycles, _ = transmit(schedule.cycles, vd.Random64(5), lambda cycle: alpha)
    decoded = vd.decode(cycles)
    window = decoded.layout.windows[0]
    address = min(gen_cases.decided_points(window))
    entry = vd.REFERENCE_TABLE[address] if same_value else vd.REFERENCE_TABLE[address] ^ 0x55
    beat = vd.config_cycle(vd.OP_TABLE, address=address, entry=entry)
    written = list(cycles) + [beat]
    after = Schedule()
    after.data(32 * 3)
    after.idle(700)
    tail, _ = transmit([vd.reset_cycle()] + after.cycles, vd.Random64(5), lambda cycle: alpha)
    return written + tail[1:], len(written) - 1, window, address


def check_landing():
    # a beat taken 200 cycles after the stream may land while its windows read
    cycles, at, window, address = landing_case(200)
    first, last = vd.read_span(window)
    expect(first <= at + vd.LANDING_LAST - 1 and last >= at + vd.LANDING_FIRST,
           "the beat of cycle %d does not fall in the reads %d to %d" % (at, first, last))
    try:
        vd.decode(cycles)
    except vd.ModelError as error:
        expect("0x%02x" % address in str(error), "the ambiguity error names another entry: %s" % error)
    else:
        raise CheckFailed("a table change during the reads of a window that uses the entry is not refused")
    decoded = vd.decode(cycles, admit_all=True)
    expect(decoded.ambiguous and decoded.ambiguous[0][1] == address, "admit_all does not record the ambiguity")

    # the same beat with the old value is no change, and a reset lands it before later windows
    cycles, at, window, address = landing_case(200, same_value=True)
    vd.decode(cycles)

    # after the last read of the stream the beat is old for it and new for the later windows
    cycles, at, window, address = landing_case(vd.READ_LAST + 30)
    decoded = vd.decode(cycles)
    windows = decoded.layout.windows
    expect(vd.read_span(window)[1] < at + vd.LANDING_FIRST, "the late beat still meets the reads")
    expect(windows[0].table[address] == vd.REFERENCE_TABLE[address], "a window before the beat sees the new entry")
    expect(all(w.table[address] == vd.REFERENCE_TABLE[address] ^ 0x55 for w in windows if w.segment == 1),
           "a window after the reset does not see the new entry")
    labels = [label for w in windows if w.segment == 1 for s, i, label in w.result.points
              if (s << 5) | i == address]
    old = [label for w in windows[:3] for s, i, label in w.result.points if (s << 5) | i == address]
    expect(old and all(label == vd.REFERENCE_TABLE[address] & 0x7F for label in old), "old label not used")
    expect(all(label == (vd.REFERENCE_TABLE[address] ^ 0x55) & 0x7F for label in labels), "new label not used")

    # a quiet beat is new for every window whose reads start after it
    cycles, at, window, address = landing_case(0, quiet_gap=True)
    expect(beats_of(cycles)[at].quiet, "the beat after %d idle cycles is not quiet" % (vd.QUIET_CYCLES + 1))
    vd.decode(cycles)

    # a reset lands the beat for every window after it, however soon they read
    schedule = Schedule()
    schedule.reset()
    schedule.load_table(vd.REFERENCE_TABLE)
    schedule.data(1)
    schedule.idle(vd.TABLE_SPACING)
    schedule.table_write(0x10, vd.REFERENCE_TABLE[0x10] ^ 0x22)
    schedule.reset()
    first = schedule.now
    schedule.data(gen_cases.READOUT_BEATS)
    schedule.idle(700)
    cycles, _ = transmit(schedule.cycles, vd.Random64(4), lambda cycle: (0, 0, 0, 0),
                         chosen={first: gen_cases.readout_bits})
    labels = {label for w in vd.decode(cycles).layout.windows if w.segment == 1
              for s, i, label in w.result.points[w.warm:w.warm + w.decided] if (s << 5) | i == 0x10}
    expect(labels == {(vd.REFERENCE_TABLE[0x10] ^ 0x22) & 0x7F}, "labels of entry 0x10 after the reset %s" % labels)

    # Within one segment the first read of the new entry comes 1953 cycles after the beat. The
    # figures are typed in, so that the check does not move with the model's constants.
    bound = 1953 - 10
    schedule = Schedule()
    schedule.reset()
    schedule.load_table(vd.REFERENCE_TABLE)
    schedule.data(1)
    schedule.idle(vd.TABLE_SPACING)
    written = schedule.now
    schedule.table_write(0x10, vd.REFERENCE_TABLE[0x10] ^ 0x11)
    for gap in (bound - 1, bound):
        trial = Schedule()
        trial.cycles = list(schedule.cycles)
        trial.idle_until(written + gap)
        trial.data(32 * 4)
        trial.idle(700)
        cycles, _ = transmit(trial.cycles, vd.Random64(9), lambda cycle: (0, 0, 0, 0),
                             chosen={written + gap: lambda state, symbols: [16] * symbols})
        try:
            decoded = vd.decode(cycles)
        except vd.ModelError:
            expect(gap < bound, "a read at the landing bound is refused")
        else:
            expect(gap == bound, "a read one cycle inside the landing bound is taken")
            labels = {label for w in decoded.layout.windows if w.open_cycle > written for label in w.decisions}
            expect(labels == {(vd.REFERENCE_TABLE[0x10] ^ 0x11) & 0x7F}, "labels after the bound %s" % labels)


def check_case_checks():
    # the generator's readout covers every lane, and its checks fail a short readout and a repeated label
    for state in range(8):
        qs = gen_cases.readout_bits(state, 3 * gen_cases.READOUT_BEATS)
        points, _ = vd.encode(qs, state)
        for lane in range(4):
            seen = {(s << 5) | i for j, (s, i) in enumerate(points) if (j // vd.BLOCK_SYMBOLS) % 4 == lane}
            expect(len(seen) == 256, "readout from state %d shows lane %d %d entries" % (state, lane, len(seen)))
    for beats, fails in ((gen_cases.READOUT_BEATS, False), (32 * 8, True)):
        schedule = Schedule()
        schedule.reset()
        schedule.load_table(vd.REFERENCE_TABLE)
        readouts = []
        gen_cases.readout(schedule, readouts)
        schedule.cycles = schedule.cycles[:readouts[0] + beats] + [vd.idle_cycle()] * 700
        cycles, _ = transmit(schedule.cycles, vd.Random64(3), lambda cycle: (0, 0, 0, 0),
                             chosen={readouts[0]: gen_cases.readout_bits})
        decoded = vd.decode(cycles)
        try:
            gen_cases.check_readouts(decoded, readouts)
        except vd.ModelError:
            expect(fails, "a readout of %d beats fails" % beats)
        else:
            expect(not fails, "a readout of %d beats passes" % beats)
    schedule = Schedule()
    schedule.reset()
    schedule.load_table(vd.REFERENCE_TABLE)
    schedule.table_write(3, vd.REFERENCE_TABLE[3] ^ (1 << 20))
    try:
        gen_cases.check_labels("check", vd.layout(placeholders(schedule.cycles)))
    except vd.ModelError:
        pass
    else:
        raise CheckFailed("a table beat that keeps the label of its entry passes")


def check_files():
    alpha = (3, 30, 17, 44)
    schedule = Schedule()
    schedule.reset()
    table_and_setup(schedule, alpha)
    schedule.data(50)
    schedule.reset(vd.RESET_MIN)
    schedule.data(40)
    schedule.idle(700)
    cycles, information, decoded = run_schedule(schedule, 601, alpha)
    expect(len(decoded.segments) == 2, "reset run has %d segments" % len(decoded.segments))
    with tempfile.TemporaryDirectory() as folder:
        vd.write_stim(os.path.join(folder, "x.stim"), cycles)
        vd.write_exp(os.path.join(folder, "x.exp"), decoded.segments)
        expect(vd.read_stim(os.path.join(folder, "x.stim")) == cycles, "stimulus file does not round-trip")
        expect(vd.read_exp(os.path.join(folder, "x.exp")) == decoded.segments, "expected file does not round-trip")
        with open(os.path.join(folder, "x.stim")) as handle:
            lines = handle.read().split()
        expect(all(len(line) == 25 for line in lines), "stimulus lines are not 25 digits")


CHECKS = [
    ("trellis and reference table", check_trellis),
    ("pre-slicer", check_preslicer),
    ("add-compare-select and tie rules", check_acs),
    ("noiseless long stream", check_long_stream),
    ("closes, restarts and resets", check_random_streams),
    ("noisy streams", check_noisy_streams),
    ("input credit", check_credit),
    ("configuration per window", check_config_timing),
    ("input rules", check_rules),
    ("admission of table beats", check_admission),
    ("landing of table beats", check_landing),
    ("readout and label checks of the case generator", check_case_checks),
    ("case files", check_files),
]


def main():
    failed = 0
    for name, check in CHECKS:
        try:
            check()
        except CheckFailed as error:
            print("FAIL %s: %s" % (name, error))
            failed += 1
            continue
        except vd.ModelError as error:
            print("FAIL %s: model error: %s" % (name, error))
            failed += 1
            continue
        print("pass %s" % name)
    if failed:
        print("model check FAILED: %d of %d groups" % (failed, len(CHECKS)))
        return 1
    print("model check passed: %d groups" % len(CHECKS))
    return 0


if __name__ == "__main__":
    sys.exit(main())
