#!/usr/bin/env python3
"""Endpoint slack report from a routed design

nextpnr prints one critical path for each clock. This reads the SDF that
nextpnr writes after routing (--sdf) and the clock targets from its log,
propagates the latest arrival through every cell and interconnect delay,
and lists every register or block RAM input that misses its clock, grouped
by unit, with the worst path into each group.
"""

import argparse
import collections
import re
import sys

CLOCK_PINS = {"CLK", "CLKA", "CLKB", "WCK", "SCLK", "ECLK", "CLKI", "CLKOP", "CLKOS"}
TARGET = re.compile(r"Max frequency for clock +'([^']+)': ([0-9.]+) MHz \((?:PASS|FAIL) at ([0-9.]+) MHz\)")
TRIPLE = re.compile(r"\((-?[0-9.]+):(-?[0-9.]+):(-?[0-9.]+)\)")


def largest(text):
    """Largest of the max values of the triples in text, in ns"""
    values = [float(match[2]) for match in TRIPLE.findall(text)]
    if not values:
        raise ValueError(f"no delay triple in: {text.strip()}")
    return max(values) / 1000.0


def unescape(name):
    return name.replace("\\", "")


def split_pin(text):
    instance, _, pin = unescape(text).rpartition("/")
    return instance, pin


def read_sdf(path, delay=largest, hold=False):
    """Returns interconnect arcs, cell arcs and setup checks

    Each arc's delay is what delay makes of its text, and with hold the
    checks give the hold requirement in place of the setup one.
    """
    wires = []
    arcs = []
    checks = []
    instance = None
    with open(path) as handle:
        for line in handle:
            stripped = line.strip()
            if stripped.startswith("(INSTANCE"):
                instance = unescape(stripped[len("(INSTANCE"):-1].strip())
            elif stripped.startswith("(INTERCONNECT"):
                parts = stripped.split()
                source, sink = split_pin(parts[1]), split_pin(parts[2])
                wires.append((source, sink, delay(stripped)))
            elif stripped.startswith("(IOPATH"):
                parts = stripped.split()
                arcs.append(((instance, parts[1]), (instance, parts[2]), delay(stripped)))
            elif stripped.startswith("(SETUPHOLD"):
                match = re.match(r"\(SETUPHOLD \((?:posedge|negedge) (\S+)\) \((posedge|negedge) (\S+)\) (\S+)(?: (\S+))?", stripped)
                if match is None or (hold and match[5] is None):
                    raise ValueError(f"{path}: unparsed check: {stripped}")
                limit = float(TRIPLE.match(match[5] if hold else match[4])[3]) / 1000.0
                checks.append(((instance, match[1]), (instance, match[3]), match[2], limit))
    if not wires or not arcs:
        raise ValueError(f"{path}: no interconnect or cell delays")
    return wires, arcs, checks


def read_targets(log):
    targets = {}
    for name, _, target in TARGET.findall(open(log).read()):
        targets[name] = 1000.0 / float(target)
    if not targets:
        raise ValueError(f"{log}: no clock targets")
    return targets


def clock_name(driver, targets):
    """Match a global buffer or input to nextpnr's clock net name"""
    base = driver[0].replace("$gbuf", "$glbnet")
    if base in targets:
        return base
    for name in targets:
        if name.endswith(driver[0].split("$")[-1]) or driver[0].endswith(name.split("$")[-1]):
            return name
    return None


def unit_of(instance, depth):
    parts = [part for part in re.split(r"\.", instance) if part]
    path = [part for part in parts[:-1] if not re.search(r"TRELLIS_FF|LUT4|CCU2C|_Q$", part)]
    return ".".join(path[:depth]) or "(top)"


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("sdf", help="SDF written by nextpnr after routing")
    parser.add_argument("log", help="nextpnr log of the same run, for the clock targets")
    parser.add_argument("--depth", type=int, default=3, help="hierarchy levels in a unit name")
    parser.add_argument("--top", type=int, default=12, help="units listed for each clock")
    parser.add_argument("--paths", type=int, default=4, help="worst paths printed for each clock")
    parser.add_argument("--full", action="store_true", help="print every pin of a path, not only cell outputs")
    parser.add_argument("--skip-from", default=None, help="leave out paths launched by cells matching this regular expression")
    args = parser.parse_args()

    print(f"sta: reading {args.sdf}", flush=True)
    wires, arcs, checks = read_sdf(args.sdf)
    targets = read_targets(args.log)
    print(f"sta: {len(wires)} interconnect arcs, {len(arcs)} cell arcs, {len(checks)} setup checks, "
          f"{len(targets)} clocks", flush=True)

    # Find each clock pin's clock
    pin_clock = {}
    for source, sink, _ in wires:
        if sink[1] in CLOCK_PINS:
            name = clock_name(source, targets)
            if name is not None:
                pin_clock[sink] = name

    # Build the timing graph, cutting at clock pins
    fanout = collections.defaultdict(list)
    indegree = collections.Counter()
    start = {}
    for source, sink, delay in wires:
        if sink[1] in CLOCK_PINS:
            continue
        fanout[source].append((sink, delay, "net"))
        indegree[sink] += 1
    skip = re.compile(args.skip_from) if args.skip_from else None
    for source, sink, delay in arcs:
        if source[1] in CLOCK_PINS:
            clock = pin_clock.get(source)
            if skip is not None and skip.search(source[0]):
                clock = None
            if clock is not None:
                start[sink] = max(start.get(sink, (0.0, clock))[0], delay), clock
            continue
        fanout[source].append((sink, delay, "cell"))
        indegree[sink] += 1

    # Propagate the latest arrival of each launching clock in topological order
    arrival = {}
    previous = {}
    for pin, (delay, clock) in start.items():
        arrival[(pin, clock)] = delay
    ready = collections.deque(pin for pin in set(fanout) | set(start) if indegree[pin] == 0)
    remaining = dict(indegree)
    clocks_at = collections.defaultdict(set)
    for pin, (_, clock) in start.items():
        clocks_at[pin].add(clock)
    visited = 0
    while ready:
        pin = ready.popleft()
        visited += 1
        for sink, delay, _ in fanout.get(pin, ()):
            for clock in clocks_at.get(pin, ()):
                value = arrival[(pin, clock)] + delay
                if value > arrival.get((sink, clock), -1.0):
                    arrival[(sink, clock)] = value
                    previous[(sink, clock)] = pin
                clocks_at[sink].add(clock)
            remaining[sink] -= 1
            if remaining[sink] == 0:
                ready.append(sink)
    loops = [pin for pin, count in remaining.items() if count > 0]
    if loops:
        print(f"sta: ERROR {len(loops)} pins left on combinational loops, e.g. {loops[:3]}")
        return 1

    # Check every same-clock setup
    results = collections.defaultdict(list)
    unchecked = 0
    falling = 0
    for data, clock_pin, edge, setup in checks:
        clock = pin_clock.get(clock_pin)
        if clock is None:
            unchecked += 1
            continue
        if edge != "posedge":
            falling += 1
            continue
        if (data, clock) not in arrival:
            continue
        period = targets[clock]
        slack = period - setup - arrival[(data, clock)]
        results[clock].append((slack, data))

    # Report each clock
    for clock in sorted(targets):
        period = targets[clock]
        endpoints = results.get(clock, [])
        failing = sorted(item for item in endpoints if item[0] < 0)
        worst = min((item[0] for item in endpoints), default=0.0)
        print(f"\nClock {clock}: period {period:.2f} ns, {len(endpoints)} endpoints, "
              f"{len(failing)} failing, worst slack {worst:.2f} ns "
              f"({1000.0 / (period - worst):.2f} MHz), total {sum(s for s, _ in failing):.1f} ns")
        if not failing:
            continue
        units = collections.defaultdict(list)
        for slack, pin in failing:
            units[unit_of(pin[0], args.depth)].append(slack)
        print(f"  {'Failing':>7} {'Worst':>7}  Unit")
        for unit, slacks in sorted(units.items(), key=lambda item: min(item[1]))[:args.top]:
            print(f"  {len(slacks):>7} {min(slacks):>7.2f}  {unit}")
        shown = set()
        for slack, pin in failing:
            unit = unit_of(pin[0], args.depth)
            if unit in shown:
                continue
            shown.add(unit)
            if len(shown) > args.paths:
                break
            path = [pin]
            while (path[-1], clock) in previous:
                path.append(previous[(path[-1], clock)])
            print(f"  path {slack:.2f} ns into {pin[0]}.{pin[1]}")
            steps = list(reversed(path))
            for index, step in enumerate(steps):
                # Print the launch, the endpoint and each cell output
                if args.full or index in (0, len(steps) - 1) or step[1] in ("F", "Q", "OFX0", "OFX1") or step[1].startswith("DO"):
                    print(f"    {arrival[(step, clock)]:6.2f}  {step[0]}.{step[1]}")

    print(f"\nsta: {visited} pins timed, {unchecked} checks without a known clock, "
          f"{falling} checks at a falling edge not analysed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
