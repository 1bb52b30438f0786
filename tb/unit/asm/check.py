#!/usr/bin/env python3
"""Run the header assembler testbench scenarios and check every packet."""

import argparse
import collections
import os
import random
import subprocess
import sys
import time

import golden

SCENARIOS = [
    # name, walks, drop rate, testbench options
    ("directed", 0, 0.0, {"in_order": 1}),
    ("random", 3000, 0.15, {"info_ready": 0.7, "hdr_ready": 0.6, "entry_rate": 0.7, "done_rate": 0.7,
                            "start_rate": 0.5}),
    ("stall", 1000, 0.15, {"info_ready": 0.2, "hdr_ready": 0.15, "entry_rate": 0.5}),
    ("flush", 3000, 0.15, {"info_ready": 0.8, "hdr_ready": 0.7, "entry_rate": 0.8, "flush_rate": 0.01,
                           "reset_rate": 0.003}),
    ("stream", 2000, 0.0, {"in_order": 1}),
    ("paced-1", 1000, 0.0, {"in_order": 1, "loop": 4}),
    ("paced-max", 1000, 0.0, {"in_order": 1, "loop": 4}),
    ("stream-shifter", 2000, 0.0, {"in_order": 1, "shifter": 1}),
    ("paced-1-shifter", 1000, 0.0, {"in_order": 1, "loop": 4, "shifter": 1}),
    ("paced-max-shifter", 1000, 0.0, {"in_order": 1, "loop": 4, "shifter": 1}),
    ("random-shifter", 3000, 0.15, {"info_ready": 0.7, "hdr_ready": 0.6, "entry_rate": 0.7, "done_rate": 0.7,
                                    "start_rate": 0.5, "shifter": 1}),
]

VARIANT_NAMES = {golden.LABEL: "label", golden.OVERLAY: "overlay"}

# Least delay in cycles from an info's first cycle to its packet's first
# beat, as measured here with nothing ahead. A header is built only once its
# info is loaded, so an info taken with the last beat ahead is judged for a
# gap only if it was shown at least this long before the next cycle.
BEAT_LAG = {golden.LABEL: 2, golden.OVERLAY: 4}


def coverage_arguments(name):
    """Name a run's line coverage file when COVERAGE_DIR is set, and list it."""
    folder = os.environ.get("COVERAGE_DIR")
    if not folder:
        return []
    path = os.path.join(folder, f"{name}.dat")
    if os.path.exists(path):
        os.remove(path)
    with open(os.path.join(folder, "manifest"), "a") as manifest:
        manifest.write(path + "\n")
    return [f"+verilator+coverage+file+{path}"]


class Tally:
    def __init__(self):
        self.passed = 0
        self.failed = 0
        self.messages = []

    def good(self):
        self.passed += 1

    def bad(self, message):
        self.failed += 1
        if len(self.messages) < 30:
            self.messages.append(message)
        print(f"  FAIL {message}", flush=True)


def write_stimulus(path, walks):
    with open(path, "w") as out:
        for walk in walks:
            entries = " ".join(int.from_bytes(e, "little").to_bytes(64, "big").hex() for e in walk.entries)
            out.write(f"walk {walk.cause} {walk.depth} {walk.desc:016x} {len(walk.entries)} {entries}\n")


def ipv4_sums_ok(header, offsets):
    for offset in offsets:
        if golden.ones_sum(header[offset:offset + 20]) != 0xFFFF:
            return False
    return True


def self_test(tally):
    # The checksum check must reject a header with one flipped bit
    rng = random.Random(7)
    entry = golden.random_overlay_entry(rng, 0, True, {"ipv6": 0, "tag": 1})
    walk = golden.Walk(golden.DROP_NONE, [entry], 1, golden.random_descriptor(rng))
    header = bytearray(walk.expected_header(golden.OVERLAY))
    offsets = golden.ipv4_offsets(walk.entries)
    good = ipv4_sums_ok(bytes(header), offsets)
    header[offsets[0] + 3] ^= 0x10
    bad = ipv4_sums_ok(bytes(header), offsets)
    if good and not bad:
        tally.good()
        print("self-test: IPv4 checksum check accepts a good header and rejects a corrupted one", flush=True)
    else:
        tally.bad("self-test of the IPv4 checksum check")


def check_log(path, walks, variant, tally, label):
    """Match the logged transfers against the expected packets."""
    expected = {}
    epoch = collections.deque()
    pending = collections.deque()
    stats = {}
    takes = []
    checked = flushed = 0
    ended = False
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        tally.bad(f"{label}: no log ({error})")
        return stats

    def expect(index):
        if index not in expected:
            expected[index] = walks[index].expected_header(variant)
        return expected[index]

    for number, line in enumerate(lines, 1):
        fields = line.split()
        if not fields:
            tally.bad(f"{label}: empty log line {number}")
            continue
        kind = fields[0]
        try:
            if kind == "W":
                epoch.append(int(fields[2]))
            elif kind == "F":
                flushed += len(pending) + len(epoch)
                pending.clear()
                epoch.clear()
            elif kind == "I":
                cycle, cause, length, desc = int(fields[1]), int(fields[2]), int(fields[3]), int(fields[4], 16)
                if not epoch:
                    tally.bad(f"{label}: info at cycle {cycle} with no walk left")
                    continue
                index = epoch.popleft()
                walk = walks[index]
                header = expect(index)
                if (cause, length, desc) != (walk.cause, len(header), walk.desc):
                    tally.bad(f"{label}: walk {index} info is cause {cause} length {length} desc {desc:016x}, "
                              f"expected cause {walk.cause} length {len(header)} desc {walk.desc:016x}")
                    if cause == golden.DROP_NONE:
                        pending.append([index, cycle, bytearray(), True])
                    continue
                if cause == golden.DROP_NONE:
                    pending.append([index, cycle, bytearray(), False])
                else:
                    tally.good()
                    checked += 1
            elif kind == "B":
                cycle, data, count, last = int(fields[1]), bytes.fromhex(fields[2]), int(fields[3]), int(fields[4])
                if not pending:
                    tally.bad(f"{label}: header beat at cycle {cycle} with no info before it")
                    continue
                packet = pending[0]
                index, info_cycle, received, failed = packet
                if cycle <= info_cycle:
                    tally.bad(f"{label}: walk {index} beat at cycle {cycle} not after its info at {info_cycle}")
                    packet[3] = failed = True
                if not 1 <= count <= 16 or (count != 16 and not last):
                    tally.bad(f"{label}: walk {index} beat of {count} bytes, last {last}")
                    packet[3] = failed = True
                received += data[::-1][:count]
                if last:
                    pending.popleft()
                    header = expect(index)
                    problems = []
                    if bytes(received) != header:
                        where = next((i for i in range(min(len(received), len(header)))
                                      if received[i] != header[i]), min(len(received), len(header)))
                        problems.append(f"header differs at byte {where} "
                                        f"({len(received)} bytes, expected {len(header)})")
                    if (variant == golden.OVERLAY and len(received) == len(header)
                            and not ipv4_sums_ok(received, golden.ipv4_offsets(walks[index].entries))):
                        problems.append("an IPv4 header sum is not 0xFFFF")
                    if failed and not problems:
                        problems.append("header right but its transfer broke a rule")
                    if problems:
                        tally.bad(f"{label}: walk {index} " + ", ".join(problems))
                    else:
                        tally.good()
                    checked += 1
            elif kind == "N":
                if len(fields) != 5:
                    raise ValueError("expected four fields")
                takes.append(tuple(int(field) for field in fields[1:]))
            elif kind == "E":
                tally.bad(f"{label}: testbench: {' '.join(fields[2:])} (cycle {fields[1]})")
            elif kind == "S":
                if fields[1] == "end":
                    ended = True
                else:
                    stats[fields[1]] = fields[2:]
            else:
                tally.bad(f"{label}: unparsed log line {number}: {line[:60]}")
        except (IndexError, ValueError) as error:
            tally.bad(f"{label}: unparsed log line {number}: {line[:60]} ({error})")

    if not ended:
        tally.bad(f"{label}: log has no end record")
    for packet in pending:
        tally.bad(f"{label}: walk {packet[0]} header never finished")
    for index in epoch:
        tally.bad(f"{label}: walk {index} never reported")
    started = int(stats.get("walks", ["0"])[0])
    if started != len(walks):
        tally.bad(f"{label}: {started} of {len(walks)} walks started")
    stats["checked"] = [str(checked)]
    stats["flushed"] = [str(flushed)]
    stats["takes"] = takes
    return stats


def judge_order(stats, tally, label):
    """Fail on any beat shown before its packet's info was shown."""
    try:
        count, first = (int(field) for field in stats["early_beats"])
    except (KeyError, ValueError):
        tally.bad(f"{label}: no count of beats shown before their info")
        return
    if count:
        tally.bad(f"{label}: a beat was shown before its packet's info at cycle {first} "
                  f"and in {count - 1} more cycles")
    else:
        tally.good()


def judge_gaps(stats, variant, tally, label):
    """Fail on a gap after an info taken with the last beat of the packet ahead."""
    judged = [take for take in stats["takes"] if take[0] + 1 - take[1] >= BEAT_LAG[variant]]
    late = [take for take in stats["takes"] if take[0] + 1 - take[1] < BEAT_LAG[variant]]
    gaps = [take for take in judged if not take[3]]
    late_gaps = [take for take in late if not take[3]]
    if not judged:
        tally.bad(f"{label}: no info taken at a packet end to judge for a gap")
    elif gaps:
        tally.bad(f"{label}: {len(gaps)} of {len(judged)} infos taken at a packet end left a gap, "
                  f"first at cycle {gaps[0][0] + 1}")
    else:
        tally.good()
    walk_ends = [take[0] - take[2] for take in late_gaps if take[2] >= 0]
    print(f"{label}: {len(judged)} infos taken at a packet end judged, {len(gaps)} gaps; {len(late)} shown "
          f"too late to judge, {len(late_gaps)} gaps"
          + (f", walk ended {min(walk_ends)} to {max(walk_ends)} cycles before" if walk_ends else ""), flush=True)


def run_reset_x(build, rtl, tally):
    """Four-state run in Icarus: no unknown control output after reset."""
    sources = [os.path.join(rtl, name) for name in
               ("encap_pkg.sv", "core/asm_label.sv", "core/asm_overlay.sv", "core/header_asm.sv")]
    bench = os.path.join(os.path.dirname(os.path.abspath(__file__)), "tb_reset_x.sv")
    for variant in (golden.LABEL, golden.OVERLAY):
        label = f"{VARIANT_NAMES[variant]} four-state reset"
        image = os.path.join(build, f"reset_x-{variant}.vvp")
        try:
            subprocess.run(["iverilog", "-g2012", "-o", image, "-s", "tb_reset_x", f"-Ptb_reset_x.VARIANT={variant}",
                            *sources, bench], check=True, capture_output=True, text=True, timeout=300)
            result = subprocess.run(["vvp", "-n", image], capture_output=True, text=True, timeout=300)
        except (OSError, subprocess.SubprocessError) as error:
            tally.bad(f"{label}: Icarus did not run ({str(error)[:200]})")
            continue
        summary = [line for line in result.stdout.splitlines() if line.startswith("reset_x: VARIANT")]
        if len(summary) != 1 or not summary[0].endswith(", 0 errors"):
            problems = [line for line in result.stdout.splitlines() if line.startswith("reset_x:")]
            tally.bad(f"{label}: {'; '.join(problems[:3]) or 'no summary line'}")
        else:
            tally.good()
            print(f"{label}: no unknown control output", flush=True)


def run_config(build, variant, depth, seed, tally, only):
    name = f"{VARIANT_NAMES[variant]}-{depth}"
    sim = os.path.join(build, f"sim-{name}", "Vheader_asm")
    if not os.access(sim, os.X_OK):
        tally.bad(f"{name}: simulator {sim} missing")
        return []
    rows = []
    for scenario, count, drop_rate, options in SCENARIOS:
        if only and scenario not in only:
            continue
        label = f"{name} {scenario}"
        rng = random.Random(f"{seed}-{name}-{scenario}")
        if scenario == "directed":
            walks = golden.directed_walks(variant, depth, rng)
        elif scenario.startswith("paced"):
            fixed = 1 if scenario.startswith("paced-1") else depth
            walks = [golden.random_walk(variant, depth, rng, 0.0, fixed) for _ in range(count)]
        else:
            walks = [golden.random_walk(variant, depth, rng, drop_rate) for _ in range(count)]
        stim = os.path.join(build, f"{name}-{scenario}.stim")
        log = os.path.join(build, f"{name}-{scenario}.log")
        write_stimulus(stim, walks)
        arguments = [sim, f"stim={stim}", f"log={log}", f"seed={seed}"]
        arguments += [f"{key}={value}" for key, value in options.items()]
        arguments += coverage_arguments(f"asm-{name}-{scenario}")
        start = time.time()
        try:
            result = subprocess.run(arguments, capture_output=True, text=True, timeout=600)
        except subprocess.TimeoutExpired:
            tally.bad(f"{label}: simulator timed out")
            continue
        if result.returncode != 0:
            tally.bad(f"{label}: simulator exit {result.returncode}: {result.stderr.strip()[:200]}")
            continue
        before = tally.failed
        stats = check_log(log, walks, variant, tally, label)
        bubbles = int(stats.get("bubbles", ["-1"])[0])
        if bubbles != 0:
            tally.bad(f"{label}: {bubbles} cycles without a beat inside a header")
        else:
            tally.good()
        judge_order(stats, tally, label)
        if options.get("shifter"):
            judge_gaps(stats, variant, tally, label)
        packets = int(stats.get("packets", ["0"])[0])
        span = int(stats.get("beat_span", ["0"])[0])
        per_packet = span / packets if packets else 0.0
        beats = int(stats.get("beats", ["0"])[0])
        occupancy = beats / span if span else 0.0
        turnaround = " ".join(stats.get("turnaround", ["-"]))
        lag = " to ".join(stats.get("first_beat_lag", ["-"]))
        if scenario == "flush":
            print(f"{label}: {stats.get('starts_after_clear', ['-'])[0]} walks started in the first cycle "
                  f"after a flush or reset", flush=True)
        print(f"{label}: {len(walks)} walks, {stats['checked'][0]} checked, {stats['flushed'][0]} flushed, "
              f"{packets} headers, {per_packet:.2f} cycles a header, {occupancy:.3f} beats a cycle, "
              f"turnaround {turnaround}, first beat {lag} cycles after its info, "
              f"{tally.failed - before} failures, {time.time() - start:.1f} s", flush=True)
        rows.append((label, per_packet, turnaround))
    return rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", default="build/asm")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--config", action="append", help="variant-depth, such as overlay-7")
    parser.add_argument("--scenario", action="append")
    parser.add_argument("--rtl", default="rtl")
    args = parser.parse_args()

    tally = Tally()
    self_test(tally)
    run_reset_x(args.build, args.rtl, tally)
    configs = [(v, d) for v in (golden.LABEL, golden.OVERLAY) for d in (6, 7)]
    if args.config:
        configs = [(v, d) for v, d in configs if f"{VARIANT_NAMES[v]}-{d}" in args.config]
        if not configs:
            tally.bad(f"no configuration matches {args.config}")
    for variant, depth in configs:
        print(f"config {VARIANT_NAMES[variant]}, MAX_DEPTH {depth}", flush=True)
        run_config(args.build, variant, depth, args.seed, tally, args.scenario)

    print(f"{tally.passed} passed, {tally.failed} failed", flush=True)
    return 1 if tally.failed else 0


if __name__ == "__main__":
    sys.exit(main())
