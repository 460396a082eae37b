#!/usr/bin/env python3
"""Subset table reads and write queues of the lanes against the free-cycle bound, for legal input traffic."""

import argparse
import json
import os
import random
import subprocess
import sys

import numpy

ROOT = os.path.normpath(os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", ".."))
sys.path.insert(0, os.path.join(ROOT, "model"))

import vd_model as vd
import gen_cases
from vd_traffic import Schedule, placeholders

# Any T lane cycles hold at least T/4 - 479.25 cycles without a table read
# (Naos-VD interface, Free table cycles).
BOUND_SLOPE = 0.25
BOUND_OFFSET = 479.25

QUEUE_DEPTH = 8
LANES = 4

LANE_KEYS = ("longest", "ending", "deepest", "dropped", "cleared", "landed", "landing_errors",
             "landing_first", "landing_last", "quiet_last")
TABLE_KEYS = ("offered", "taken", "quiet", "writes", "admission_errors")


def build(out, rtl):
    binary = os.path.join(out, "obj", "table_reads_tb")
    design = json.load(open(os.path.join(ROOT, "design.json")))
    names = [os.path.join("models", "ICGx1_ASAP7_75t_R.sv")]
    names += [os.path.relpath(name, "rtl") for name in design["files"]]
    sources = [os.path.join(rtl, name) for name in names]
    sources.append(os.path.join(ROOT, "tests", "table_reads", "table_reads_tb.sv"))
    subprocess.run(["verilator", "--binary", "--timing", "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint",
                    "-Wno-style", "-Wno-UNOPTFLAT", "--top-module", "table_reads_tb",
                    "--Mdir", os.path.join(out, "obj"), "-o", "table_reads_tb", "-j", "3"] + sources,
                   check=True, stdout=subprocess.DEVNULL)
    return binary


# free cycles against the bound

def fewest_free(reads):
    """Fewest cycles without a read in any T consecutive cycles, for T = 0 to len(reads)."""
    prefix = numpy.concatenate(([0], numpy.cumsum(1 - reads, dtype=numpy.int64)))
    fewest = numpy.zeros(len(reads) + 1, dtype=numpy.int64)
    for length in range(1, len(reads) + 1):
        fewest[length] = (prefix[length:] - prefix[:-length]).min()
    return fewest


def lowest_excess(reads):
    """Smallest 4 free - T over every interval, by a prefix scan, as a check of fewest_free."""
    steps = numpy.where(reads == 0, 3, -1).astype(numpy.int64)
    prefix = numpy.concatenate(([0], numpy.cumsum(steps)))
    highest_before = numpy.maximum.accumulate(prefix)[:-1]
    return int((prefix[1:] - highest_before).min())


def against_bound(reads, offset):
    """Worst margin of free(T) over the line T/4 - offset, its T, and the T that break the bound."""
    fewest = fewest_free(reads)
    lengths = numpy.arange(len(fewest))
    margin = fewest[1:] - (BOUND_SLOPE * lengths[1:] - offset)
    worst = int(numpy.argmin(margin)) + 1
    excess = int((4 * fewest[1:] - lengths[1:]).min())
    scanned = lowest_excess(reads)
    if excess != scanned:
        raise RuntimeError("the per-T scan and the prefix scan disagree (%d, %d)" % (excess, scanned))
    broken = lengths[1:][margin < 0]
    return {"margin": float(margin[worst - 1]), "length": worst, "free": int(fewest[worst]),
            "broken": len(broken), "first_broken": int(broken[0]) if len(broken) else None}


# probe

def parse_pairs(fields, keys, line):
    values = dict(zip(fields[0::2], fields[1::2]))
    if len(fields) % 2 or sorted(values) != sorted(keys):
        raise RuntimeError("unparsed probe line: %s" % line)
    return {key: int(values[key]) for key in keys}


def probe(binary, cycles, path, offset, before=None):
    """Figures of the probe bench on the cycles, with each lane's reads against the bound."""
    problems = vd.input_rule_violations(cycles)
    if problems:
        raise vd.ModelError("illegal traffic: %s" % problems[0])
    vd.write_stim(path, cycles)
    reads_path = path + ".reads"
    if os.path.exists(reads_path):
        os.remove(reads_path)
    command = [binary, "+stim=" + path, "+reads=" + reads_path, "+quiet=%d" % vd.QUIET_CYCLES,
               "+spacing=%d" % vd.TABLE_SPACING, "+landing_first=%d" % vd.LANDING_FIRST,
               "+landing_last=%d" % vd.LANDING_LAST]
    command += [] if before is None else ["+before=%d" % before]
    text = subprocess.run(command, check=True, capture_output=True, text=True).stdout

    lanes = {}
    table = None
    total = None
    notes = []
    for line in text.splitlines():
        fields = line.split()
        if line.startswith("lane "):
            lanes[int(fields[1])] = parse_pairs(fields[2:], LANE_KEYS, line)
        elif line.startswith("table "):
            table = parse_pairs(fields[1:], TABLE_KEYS, line)
        elif line.startswith("cycles "):
            total = int(fields[1])
        elif fields[:1] in (["dropped"], ["cleared"], ["landing"], ["admission"]):
            notes.append(line)
    if sorted(lanes) != list(range(LANES)) or table is None or total is None:
        raise RuntimeError("the probe printed %d lane lines and %s table line" % (len(lanes), "a" if table else "no"))

    with open(reads_path) as handle:
        words = handle.read().split()
    if len(words) != total or any(len(word) != 1 for word in words):
        raise RuntimeError("%s has %d words for %d cycles" % (reads_path, len(words), total))
    sequence = numpy.array([int(word, 16) for word in words], dtype=numpy.int64)
    for lane in range(LANES):
        lanes[lane].update(against_bound((sequence >> lane) & 1, offset))
        lanes[lane]["reads"] = int(((sequence >> lane) & 1).sum())
    model = vd.layout(cycles).taken
    table["model_taken"] = len(model)
    table["model_quiet"] = sum(beat.quiet for beat in model)
    return {"cycles": total, "lanes": lanes, "table": table, "notes": notes}


def failures(result):
    """Every breach in one probe's figures."""
    found = []
    table = result["table"]
    if table["admission_errors"]:
        found.append("%d cycles where the design's admission differs from the rule" % table["admission_errors"])
    if table["writes"] != table["taken"]:
        found.append("the top wrote %d beats, the rule takes %d" % (table["writes"], table["taken"]))
    if (table["model_taken"], table["model_quiet"]) != (table["taken"], table["quiet"]):
        found.append("the model takes %d beats (%d quiet), the probe %d (%d quiet)"
                     % (table["model_taken"], table["model_quiet"], table["taken"], table["quiet"]))
    for lane, figures in sorted(result["lanes"].items()):
        if figures["broken"]:
            found.append("lane %d: free(T) under the bound for %d values of T, first T=%d"
                         % (lane, figures["broken"], figures["first_broken"]))
        if figures["deepest"] > QUEUE_DEPTH:
            found.append("lane %d: queue held %d" % (lane, figures["deepest"]))
        if figures["dropped"] or figures["cleared"]:
            found.append("lane %d: %d writes dropped, %d cleared by reset" % (lane, figures["dropped"], figures["cleared"]))
        if figures["landed"] != table["taken"] or figures["landing_errors"]:
            found.append("lane %d: %d writes landed of %d taken, %d out of order or outside the landing window"
                         % (lane, figures["landed"], table["taken"], figures["landing_errors"]))
    return found


def report(result, offset):
    table = result["table"]
    print("cycles %d" % result["cycles"])
    print("table beats offered %d, taken %d (quiet %d), refused %d, top writes %d, model takes %d (quiet %d)"
          % (table["offered"], table["taken"], table["quiet"], table["offered"] - table["taken"], table["writes"],
             table["model_taken"], table["model_quiet"]))
    for lane, figures in sorted(result["lanes"].items()):
        line = BOUND_SLOPE * figures["length"] - offset
        print("lane %d reads %d longest %d ending %d worst margin %.2f at T=%d (free %d, T/4 - %g = %.2f) "
              "deepest %d dropped %d cleared %d landed %d landing %d..%d quiet %d"
              % (lane, figures["reads"], figures["longest"], figures["ending"], figures["margin"],
                 figures["length"], figures["free"], offset, line, figures["deepest"], figures["dropped"],
                 figures["cleared"], figures["landed"], figures["landing_first"], figures["landing_last"],
                 figures["quiet_last"]))
    for note in result["notes"][:20]:
        print(note)


# traffic

def pause(schedule, count, offer):
    """Cycles without data, each offering a table beat that rewrites a reference entry if offer is set."""
    for _ in range(count):
        if offer:
            address = schedule.now % 256
            schedule.table_write(address, vd.REFERENCE_TABLE[address])
        else:
            schedule.idle()


def traffic(streams, lead=0, offer=True):
    """streams: (beats, ((beat, idle cycles), ...), flush, timeout or reset, extra idle cycles)."""
    schedule = Schedule()
    schedule.reset(vd.RESET_MIN)
    schedule.load_table(vd.REFERENCE_TABLE)
    pause(schedule, 4, offer)
    for _ in range(lead):
        schedule.data(1)
        schedule.flush()
        pause(schedule, vd.RESTART_GAP - 1, offer)
    for beats, gaps, end, extra in streams:
        idle_after = dict(gaps)
        for beat in range(beats):
            schedule.data(1)
            pause(schedule, idle_after.get(beat, 0), offer)
        if end == "flush":
            schedule.flush()
            pause(schedule, vd.RESTART_GAP - 1 + extra, offer)
        elif end == "reset":
            pause(schedule, extra, offer)
            schedule.reset(vd.RESET_MIN + extra % 3)
            pause(schedule, 4, offer)
        else:
            pause(schedule, vd.FLUSH_GAP + extra, offer)
    pause(schedule, vd.PENDING_CYCLES, offer)
    return placeholders(schedule.cycles)


def random_stream(rng):
    beats = rng.randint(1, 420)
    gaps = ((rng.randrange(beats), rng.randint(1, vd.FLUSH_GAP - 1)),) if rng.random() < 0.3 else ()
    end = rng.choice(("flush", "timeout", "flush", "timeout", "flush", "timeout", "reset"))
    return (beats, gaps, end, rng.choice((0, 0, 1, 3, 10)))


def changed(rng, streams):
    streams = [list(stream) for stream in streams]
    stream = streams[rng.randrange(len(streams))]
    choice = rng.random()
    if choice < 0.4:
        stream[0] = max(1, stream[0] + rng.choice((-32, -3, -1, 1, 3, 32, rng.randint(-50, 50))))
    elif choice < 0.55:
        stream[2] = {"timeout": "flush", "flush": "timeout", "reset": "flush"}[stream[2]]
    elif choice < 0.7:
        stream[3] = max(0, stream[3] + rng.choice((-5, -1, 1, 5)))
    elif choice < 0.85:
        stream[1] = ((rng.randrange(stream[0]), rng.randint(1, vd.FLUSH_GAP - 1)),) if not stream[1] else ()
    elif choice < 0.93 and len(streams) < 14:
        streams.insert(rng.randrange(len(streams)), list(random_stream(rng)))
    elif len(streams) > 2:
        streams.remove(stream)
    return [(beats, tuple(gap for gap in gaps if gap[0] < beats), end, extra) for beats, gaps, end, extra in streams]


def worst_margin(result):
    return min(figures["margin"] for figures in result["lanes"].values())


def longest_run(result):
    return max(figures["longest"] for figures in result["lanes"].values())


def main():
    parser = argparse.ArgumentParser(description="Table reads of the lanes against the free-cycle bound.")
    parser.add_argument("mode", choices=("close", "stim", "random", "evolve"),
                        help="close: the close stretch of the test cases, with table beats in its idle cycles; "
                             "stim: a stimulus file; random: COUNT random traffics; "
                             "evolve: COUNT steps of a search for the traffic nearest the bound")
    parser.add_argument("count", nargs="?", default="100", help="steps, or the stimulus file")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--before", type=int, help="longest runs: count only runs that end before this cycle")
    parser.add_argument("--no-table", action="store_true", help="generated traffic without table beats")
    parser.add_argument("--out", default=os.path.join(ROOT, "build", "table_reads"))
    parser.add_argument("--rtl", default=os.path.join(ROOT, "rtl"), help="design sources, for a changed copy")
    parser.add_argument("--offset", type=float, default=BOUND_OFFSET, help=argparse.SUPPRESS)
    arguments = parser.parse_args()
    os.makedirs(arguments.out, exist_ok=True)
    binary = build(arguments.out, arguments.rtl)
    stim = os.path.join(arguments.out, "traffic.stim")
    offset = arguments.offset
    offer = not arguments.no_table
    if offset != BOUND_OFFSET:
        print("bound T/4 - %g, not the interface's T/4 - %g" % (offset, BOUND_OFFSET))

    if arguments.mode in ("close", "stim"):
        if arguments.mode == "close":
            cycles = traffic(gen_cases.CLOSE_STREAMS, lead=1, offer=offer)
        else:
            cycles = vd.read_stim(arguments.count)
        result = probe(binary, cycles, stim, offset, arguments.before)
        report(result, offset)
        found = failures(result)
        for line in found:
            print("FAIL %s" % line)
        print("FAIL" if found else "PASS")
        return 1 if found else 0

    rng = random.Random(arguments.seed)
    count = int(arguments.count)
    probes = 0
    illegal = 0
    summary = {"deepest": 0, "dropped": 0, "cleared": 0, "landing_last": 0, "taken": 0, "refused": 0}
    breaches = []
    nearest = None
    longest = None

    def evaluate(streams):
        nonlocal probes, nearest, longest
        result = probe(binary, traffic(streams, offer=offer), stim, offset)
        probes += 1
        lanes = result["lanes"].values()
        summary["deepest"] = max([summary["deepest"]] + [figures["deepest"] for figures in lanes])
        summary["dropped"] += sum(figures["dropped"] for figures in lanes)
        summary["cleared"] += sum(figures["cleared"] for figures in lanes)
        summary["landing_last"] = max([summary["landing_last"]] + [figures["landing_last"] for figures in lanes])
        summary["taken"] += result["table"]["taken"]
        summary["refused"] += result["table"]["offered"] - result["table"]["taken"]
        found = failures(result)
        if found:
            breaches.append((found, streams))
        if nearest is None or worst_margin(result) < worst_margin(nearest[0]):
            nearest = (result, streams)
        if longest is None or longest_run(result) > longest_run(longest[0]):
            longest = (result, streams)
        if probes % 100 == 0:
            print("after %d traffics: worst margin %.2f, longest run %d, deepest queue %d, %d failing"
                  % (probes, worst_margin(nearest[0]), longest_run(longest[0]), summary["deepest"], len(breaches)),
                  flush=True)
        return result

    if arguments.mode == "random":
        for _ in range(count):
            evaluate([random_stream(rng) for _ in range(rng.randint(3, 10))])
    else:
        # The close stretch of the test cases starts the search from the longest run known.
        kept = [(worst_margin(evaluate(gen_cases.CLOSE_STREAMS)), gen_cases.CLOSE_STREAMS)]
        for _ in range(11):
            streams = [random_stream(rng) for _ in range(rng.randint(3, 10))]
            kept.append((worst_margin(evaluate(streams)), streams))
        for _ in range(count):
            kept.sort(key=lambda item: item[0])
            streams = changed(rng, kept[rng.randrange(4)][1])
            try:
                result = evaluate(streams)
            except vd.ModelError:
                illegal += 1
                continue
            kept = sorted(kept + [(worst_margin(result), streams)], key=lambda item: item[0])[:12]

    print("traffics %d (%d illegal ones skipped), table beats taken %d, refused %d"
          % (probes, illegal, summary["taken"], summary["refused"]))
    print("deepest queue %d, writes dropped %d, cleared by reset %d, latest landing %d cycles after the pins"
          % (summary["deepest"], summary["dropped"], summary["cleared"], summary["landing_last"]))
    print("nearest the bound: worst margin %.2f" % worst_margin(nearest[0]))
    report(nearest[0], offset)
    print("streams %s" % (nearest[1],))
    print("longest run %d cycles" % longest_run(longest[0]))
    print("streams %s" % (longest[1],))
    for found, streams in breaches[:5]:
        for line in found:
            print("FAIL %s" % line)
        print("streams %s" % (streams,))
    print("FAIL in %d traffics" % len(breaches) if breaches else "PASS")
    return 1 if breaches else 0


if __name__ == "__main__":
    sys.exit(main())
