#!/usr/bin/env python3
"""Longest runs of subset table reads in the lanes, for legal input traffic.

  search.py close             the close stretch of the table run, without its table beats
  search.py stim FILE         a stimulus file of tests/cases
  search.py random N          N random streams of legal traffic
  search.py evolve N          N steps of a search that keeps the traffic with the longest run

Builds table_reads_tb.sv with Verilator into OUT (default build/table_reads).
"""

import argparse
import json
import os
import random
import subprocess
import sys

ROOT = os.path.normpath(os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", ".."))
sys.path.insert(0, os.path.join(ROOT, "model"))

import vd_model as vd
import gen_cases
from vd_traffic import Schedule, placeholders


def build(out):
    binary = os.path.join(out, "obj", "table_reads_tb")
    design = json.load(open(os.path.join(ROOT, "design.json")))
    sources = [os.path.join(ROOT, "rtl", "models", "ICGx1_ASAP7_75t_R.sv")]
    sources += [os.path.join(ROOT, name) for name in design["files"]]
    sources.append(os.path.join(ROOT, "tests", "table_reads", "table_reads_tb.sv"))
    subprocess.run(["verilator", "--binary", "--timing", "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint",
                    "-Wno-style", "-Wno-UNOPTFLAT", "--top-module", "table_reads_tb",
                    "--Mdir", os.path.join(out, "obj"), "-o", "table_reads_tb", "-j", "3"] + sources,
                   check=True, stdout=subprocess.DEVNULL)
    return binary


def probe(binary, cycles, path, before=None):
    """Longest run of table reads of each lane, and the writes that found a full queue."""
    problems = vd.input_rule_violations(cycles)
    if problems:
        raise vd.ModelError("illegal traffic: %s" % problems[0])
    vd.write_stim(path, cycles)
    command = [binary, "+stim=" + path] + ([] if before is None else ["+before=%d" % before])
    text = subprocess.run(command, check=True, capture_output=True, text=True).stdout
    lanes = [line.split() for line in text.splitlines() if line.startswith("lane ")]
    if len(lanes) != 4:
        raise RuntimeError("the probe printed %d lane lines" % len(lanes))
    return [int(fields[3]) for fields in lanes], sum(int(fields[9]) for fields in lanes), text


def traffic(streams, lead=0):
    """streams: (beats, ((beat, idle cycles), ...), flush or timeout, extra idle cycles)."""
    schedule = Schedule()
    schedule.reset(10)
    schedule.idle(4)
    for _ in range(lead):
        schedule.data(1)
        schedule.flush()
        schedule.idle(vd.RESTART_GAP - 1)
    for beats, gaps, end, extra in streams:
        idle_after = dict(gaps)
        for beat in range(beats):
            schedule.data(1)
            schedule.idle(idle_after.get(beat, 0))
        if end == "flush":
            schedule.flush()
            schedule.idle(vd.RESTART_GAP - 1 + extra)
        else:
            schedule.idle(vd.FLUSH_GAP + extra)
    schedule.idle(vd.PENDING_CYCLES)
    return placeholders(schedule.cycles)


def random_stream(rng):
    beats = rng.randint(1, 420)
    gaps = ((rng.randrange(beats), rng.randint(1, vd.FLUSH_GAP - 1)),) if rng.random() < 0.3 else ()
    return (beats, gaps, rng.choice(("flush", "timeout")), rng.choice((0, 0, 1, 3, 10)))


def changed(rng, streams):
    streams = [list(stream) for stream in streams]
    stream = streams[rng.randrange(len(streams))]
    choice = rng.random()
    if choice < 0.4:
        stream[0] = max(1, stream[0] + rng.choice((-32, -3, -1, 1, 3, 32, rng.randint(-50, 50))))
    elif choice < 0.55:
        stream[2] = "flush" if stream[2] == "timeout" else "timeout"
    elif choice < 0.7:
        stream[3] = max(0, stream[3] + rng.choice((-5, -1, 1, 5)))
    elif choice < 0.85:
        stream[1] = ((rng.randrange(stream[0]), rng.randint(1, vd.FLUSH_GAP - 1)),) if not stream[1] else ()
    elif choice < 0.93 and len(streams) < 14:
        streams.insert(rng.randrange(len(streams)), list(random_stream(rng)))
    elif len(streams) > 2:
        streams.remove(stream)
    return [(beats, tuple(gap for gap in gaps if gap[0] < beats), end, extra) for beats, gaps, end, extra in streams]


def main():
    parser = argparse.ArgumentParser(description="Longest runs of subset table reads in the lanes.")
    parser.add_argument("mode", choices=("close", "stim", "random", "evolve"))
    parser.add_argument("count", nargs="?", default="100", help="steps, or the stimulus file")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--before", type=int, help="count only runs that end before this cycle")
    parser.add_argument("--out", default=os.path.join(ROOT, "build", "table_reads"))
    arguments = parser.parse_args()
    os.makedirs(arguments.out, exist_ok=True)
    binary = build(arguments.out)
    stim = os.path.join(arguments.out, "traffic.stim")

    if arguments.mode in ("close", "stim"):
        if arguments.mode == "close":
            cycles = traffic(gen_cases.CLOSE_STREAMS, lead=1)
        else:
            cycles = vd.read_stim(arguments.count)
        runs, dropped, text = probe(binary, cycles, stim, arguments.before)
        print(text.strip())
        return 0

    rng = random.Random(arguments.seed)
    best = (0, None)
    count = int(arguments.count)
    if arguments.mode == "random":
        for _ in range(count):
            streams = [random_stream(rng) for _ in range(rng.randint(3, 10))]
            runs, _, _ = probe(binary, traffic(streams), stim)
            best = max(best, (max(runs), streams), key=lambda item: item[0])
    else:
        kept = []
        for _ in range(12):
            streams = [random_stream(rng) for _ in range(rng.randint(3, 10))]
            kept.append((max(probe(binary, traffic(streams), stim)[0]), streams))
        for _ in range(count):
            kept.sort(key=lambda item: -item[0])
            streams = changed(rng, kept[rng.randrange(4)][1])
            try:
                runs, _, _ = probe(binary, traffic(streams), stim)
            except vd.ModelError:
                continue
            kept = sorted(kept + [(max(runs), streams)], key=lambda item: -item[0])[:12]
        best = kept[0]
    print("longest run %d cycles" % best[0])
    print("streams %s" % (best[1],))
    return 0


if __name__ == "__main__":
    sys.exit(main())
