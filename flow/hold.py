#!/usr/bin/env python3
"""Hold check of a routed design

nextpnr-ecp5 reports no hold figure. This reads the SDF that nextpnr
writes after routing and the clock targets from its log, propagates the
earliest arrival of every clock's launch through every cell and
interconnect delay, and checks it against each register and block RAM
hold requirement of the same clock, with the capture clock taken late.
The SDF gives every clock net zero delay, so clock skew is not in the
figures.
"""

import argparse
import collections
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import sta  # noqa: E402


def bounds(text):
    """Smallest min and largest max of the triples in text, in ns"""
    values = sta.TRIPLE.findall(text)
    if not values:
        raise ValueError(f"no delay triple in: {text.strip()}")
    return min(float(value[0]) for value in values) / 1000.0, max(float(value[2]) for value in values) / 1000.0


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("sdf", help="SDF written by nextpnr after routing")
    parser.add_argument("log", help="nextpnr log of the same run, for the clock targets")
    args = parser.parse_args()

    print(f"hold: reading {args.sdf}", flush=True)
    wires, arcs, checks = sta.read_sdf(args.sdf, delay=bounds, hold=True)
    if not checks:
        raise ValueError(f"{args.sdf}: no hold checks")
    targets = sta.read_targets(args.log)

    # Find each clock pin's clock and arrival
    pin_clock = {}
    clock_at = {}
    for source, sink, delay in wires:
        if sink[1] in sta.CLOCK_PINS:
            name = sta.clock_name(source, targets)
            if name is not None:
                pin_clock[sink] = name
                clock_at[sink] = delay

    # Build the timing graph with the earliest delays, cutting at clock pins
    fanout = collections.defaultdict(list)
    indegree = collections.Counter()
    start = {}
    for source, sink, (early, _) in wires:
        if sink[1] in sta.CLOCK_PINS:
            continue
        fanout[source].append((sink, early))
        indegree[sink] += 1
    for source, sink, (early, _) in arcs:
        if source[1] in sta.CLOCK_PINS:
            clock = pin_clock.get(source)
            if clock is not None:
                key = (sink, clock)
                start[key] = min(start.get(key, 1.0e9), clock_at[source][0] + early)
            continue
        fanout[source].append((sink, early))
        indegree[sink] += 1

    # Propagate the earliest arrival of each clock in topological order
    arrival = dict(start)
    clocks_at = collections.defaultdict(set)
    for pin, clock in start:
        clocks_at[pin].add(clock)
    remaining = dict(indegree)
    ready = collections.deque(pin for pin in set(fanout) | {key[0] for key in start} if indegree[pin] == 0)
    while ready:
        pin = ready.popleft()
        for sink, delay in fanout.get(pin, ()):
            for clock in clocks_at.get(pin, ()):
                value = arrival[(pin, clock)] + delay
                if value < arrival.get((sink, clock), 1.0e9):
                    arrival[(sink, clock)] = value
                clocks_at[sink].add(clock)
            remaining[sink] -= 1
            if remaining[sink] == 0:
                ready.append(sink)
    if any(count > 0 for count in remaining.values()):
        print("hold: ERROR combinational loop in the timing graph")
        return 1

    # Judge every check of a rising clock edge against its own clock
    worst = {}
    counted = collections.Counter()
    failing = collections.Counter()
    skipped = collections.Counter()
    for data, clock_pin, edge, hold in checks:
        clock = pin_clock.get(clock_pin)
        if clock is None or edge != "posedge":
            skipped["on no clock of the log or on a falling edge"] += 1
            continue
        if (data, clock) not in arrival:
            skipped["with no path from a register of the same clock"] += 1
            continue
        slack = arrival[(data, clock)] - clock_at[clock_pin][1] - hold
        counted[clock] += 1
        if slack < 0:
            failing[clock] += 1
        if clock not in worst or slack < worst[clock][0]:
            worst[clock] = (slack, data)

    status = 0
    for clock in sorted(targets):
        if clock not in counted:
            print(f"hold: ERROR clock {clock} has no hold check")
            status = 1
            continue
        slack, pin = worst[clock]
        print(f"Hold {clock}: {counted[clock]} checks, {failing[clock]} failing, worst {slack:.3f} ns "
              f"into {pin[0]}.{pin[1]}")
    for reason, count in sorted(skipped.items()):
        print(f"hold: {count} checks not judged, {reason}")
    if sum(failing.values()) > 0:
        status = 1
    return status


if __name__ == "__main__":
    sys.exit(main())
