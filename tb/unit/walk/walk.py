#!/usr/bin/env python3
"""Walk rate of the chain core with both header assemblers."""

import argparse
import math
import os
import random
import subprocess
import sys
import time

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "asm"))
import golden  # noqa: E402

VARIANT_NAMES = {golden.LABEL: "label", golden.OVERLAY: "overlay"}
CONFIGS = [(golden.LABEL, 6), (golden.LABEL, 7), (golden.OVERLAY, 6), (golden.OVERLAY, 7)]
SMALLEST = {
    golden.LABEL: ({"tags": 0}, {"cw": 0}),
    golden.OVERLAY: ({"ipv6": 0, "gre": 1, "tag": 0, "key": 0},) * 2,
}
CHAINS = 64
LABEL_DEPTH_6_LIMIT = 15.6
GAP_PACKETS = 150
GAP_LENGTHS = (64, 700)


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

    def good(self):
        self.passed += 1

    def bad(self, message):
        self.failed += 1
        print(f"  FAIL {message}", flush=True)


def smallest_header(variant, depth):
    return 14 + 4 * depth if variant == golden.LABEL else 38 * depth


def required_cycles(variant, depth):
    """Core cycles a packet a lane at the rate of the specification's Rates,
    the smaller of the ingress limit and the egress limit of the smallest
    header of that depth, at S = 64 and shared by two lanes."""
    egress_words = math.ceil((smallest_header(variant, depth) + 64) / 8)
    ingress_words = math.ceil((64 + 8) / 6)
    rate = 150e6 / max(egress_words, ingress_words)
    return 2 * 90e6 / rate


def build_chains(variant, rng, depths, fixed_fields):
    """Place one chain a depth entry at distinct random pointers."""
    places = rng.sample(range(6 * 512), sum(depths))
    pointers = [((p // 512) << 9) | (p % 512) for p in places]
    table = []
    chains = []
    for depth in depths:
        chain_pointers = [pointers.pop() for _ in range(depth)]
        entries = []
        for index in range(depth):
            last = index == depth - 1
            fields = None
            if fixed_fields:
                outer, head = fixed_fields
                fields = dict(outer) if last else {}
                if index == 0:
                    fields.update(head)
                if variant == golden.OVERLAY:
                    fields = dict(outer)
            entry = bytearray(golden.random_entry(variant, rng, index, last, fields))
            word = golden.pointer_word(entry)
            following = chain_pointers[index + 1] if not last else rng.getrandbits(12)
            word = (word & ~0xFFF) | following
            entry[0:8] = word.to_bytes(8, "little")
            entries.append(bytes(entry))
            table.append((chain_pointers[index], bytes(entry)))
        chains.append((chain_pointers[0], entries))
    return table, chains


def write_run(folder, table, lanes):
    os.makedirs(folder, exist_ok=True)
    with open(os.path.join(folder, "pointer.hex"), "w") as out:
        out.writelines(f"{pointer:03x}\n" for pointer, _ in table)
    with open(os.path.join(folder, "data.hex"), "w") as out:
        out.writelines(f"{int.from_bytes(entry, 'little'):0128x}\n" for _, entry in table)
    for lane, walks in enumerate(lanes):
        with open(os.path.join(folder, f"desc{lane}.hex"), "w") as out:
            out.writelines(f"{walk.desc:016x}\n" for walk in walks)


def make_walks(variant, rng, chains, packets, lengths=None):
    walks = []
    used = set()
    while len(walks) < packets:
        head, entries = rng.choice(chains)
        desc = golden.random_descriptor(rng, rng.randint(*lengths) if lengths else None)
        desc = (desc & ~(0xFFF << 52)) | (head << 52)
        if desc in used:
            continue
        used.add(desc)
        walks.append(golden.Walk(golden.DROP_NONE, entries, len(entries), desc))
    return walks


def check_log(path, variant, lanes, tally, label):
    """Compare every walk end, info and header with the golden, in descriptor
    order on each lane, and return the info cycles of each lane."""
    infos = [[], []]
    received = [bytearray(), bytearray()]
    headers = [0, 0]
    waiting = [{walk.desc: walk for walk in walks} for walks in lanes]
    ended = False
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        tally.bad(f"{label}: no log ({error})")
        return infos
    for line in lines:
        fields = line.split()
        kind = fields[0] if fields else ""
        if kind == "W":
            lane, cause, depth, desc = int(fields[1]), int(fields[4]), int(fields[5]), int(fields[6], 16)
            walk = waiting[lane].pop(desc, None)
            if walk is None or (cause, depth) != (walk.cause, walk.depth):
                tally.bad(f"{label}: lane {lane} walk of {desc:016x} ended with cause {cause} depth {depth}")
        elif kind == "I":
            lane, cycle = int(fields[1]), int(fields[2])
            cause, length, desc = int(fields[3]), int(fields[4]), int(fields[5], 16)
            index = len(infos[lane])
            infos[lane].append(cycle)
            if index >= len(lanes[lane]):
                tally.bad(f"{label}: lane {lane} info {index} beyond the last descriptor")
                continue
            walk = lanes[lane][index]
            expected = walk.expected_header(variant)
            if (cause, length, desc) != (walk.cause, len(expected), walk.desc):
                tally.bad(f"{label}: lane {lane} packet {index} info is cause {cause} length {length} "
                          f"desc {desc:016x}, expected {walk.cause} {len(expected)} {walk.desc:016x}")
        elif kind == "B":
            lane, data, count, last = int(fields[1]), bytes.fromhex(fields[3]), int(fields[4]), int(fields[5])
            received[lane] += data[::-1][:count]
            if last:
                index = headers[lane]
                headers[lane] += 1
                if index >= len(infos[lane]) or index >= len(lanes[lane]):
                    tally.bad(f"{label}: lane {lane} header {index} before its info")
                else:
                    expected = lanes[lane][index].expected_header(variant)
                    if bytes(received[lane]) != expected:
                        where = next((i for i in range(min(len(received[lane]), len(expected)))
                                      if received[lane][i] != expected[i]),
                                     min(len(received[lane]), len(expected)))
                        tally.bad(f"{label}: lane {lane} packet {index} header differs at byte {where} "
                                  f"({len(received[lane])} bytes, expected {len(expected)})")
                    else:
                        tally.good()
                received[lane] = bytearray()
        elif kind == "S":
            ended = True
    if not ended:
        tally.bad(f"{label}: log has no end record")
    for lane in range(2):
        if waiting[lane]:
            tally.bad(f"{label}: lane {lane} has {len(waiting[lane])} walks that never ended")
        if len(infos[lane]) != len(lanes[lane]) or headers[lane] != len(lanes[lane]):
            tally.bad(f"{label}: lane {lane} gave {len(infos[lane])} infos and {headers[lane]} headers "
                      f"for {len(lanes[lane])} descriptors")
    return infos


def steady_rate(cycles):
    """Cycles a packet over the middle half of a lane's infos."""
    if len(cycles) < 8:
        return float("inf")
    low, high = len(cycles) // 4, 3 * len(cycles) // 4
    return (cycles[high] - cycles[low]) / (high - low)


def check_gaps(path, lanes, tally, label):
    """Check each packet's beats on the shifter output and count the idle
    cycles between packets. A boundary is judged where the next packet's
    info and first header beat were ready by the cycle in which the last
    beat ahead was sent."""
    infos = [[], []]
    beats = [[], []]
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        tally.bad(f"{label}: no log ({error})")
        return
    for line in lines:
        fields = line.split()
        if fields and fields[0] == "I":
            infos[int(fields[1])].append((int(fields[6]), int(fields[7]), int(fields[4])))
        elif fields and fields[0] == "O":
            beats[int(fields[1])].append(tuple(int(field) for field in fields[2:8]))

    for lane in range(2):
        # Gather the packets from their beats
        packets = []
        current = None
        for cycle, kind, sof, eof, count, error in beats[lane]:
            if kind != 0 or error:
                tally.bad(f"{label}: lane {lane} beat of kind {kind}, error {error} in cycle {cycle}")
                continue
            if sof:
                if current is not None:
                    tally.bad(f"{label}: lane {lane} packet {len(packets)} starts again in cycle {cycle}")
                current = [cycle, None, 0, 0]
            if current is None:
                tally.bad(f"{label}: lane {lane} beat outside a packet in cycle {cycle}")
                continue
            current[2] += 1
            current[3] += count
            if eof:
                current[1] = cycle
                packets.append(current)
                current = None
        if len(packets) != len(lanes[lane]) or len(infos[lane]) != len(lanes[lane]):
            tally.bad(f"{label}: lane {lane} sent {len(packets)} packets and took {len(infos[lane])} infos "
                      f"for {len(lanes[lane])} descriptors")

        # Check the beat count of every packet and the gap ahead of it
        judged = 0
        late = 0
        late_idle = 0
        for index in range(min(len(packets), len(infos[lane]), len(lanes[lane]))):
            first, last, count, size = packets[index]
            offered, ready, length = infos[lane][index]
            total = length + ((lanes[lane][index].desc >> 38) & 0x3FFF) - 4
            if (count, size) == (math.ceil(total / 16), total):
                tally.good()
            else:
                tally.bad(f"{label}: lane {lane} packet {index} sent {size} bytes in {count} beats, "
                          f"expected {total} in {math.ceil(total / 16)}")
            if index == 0:
                continue
            idle = first - packets[index - 1][1] - 1
            if 0 <= ready <= packets[index - 1][1] - 1 and offered <= packets[index - 1][1] - 1:
                judged += 1
                if idle == 0:
                    tally.good()
                else:
                    tally.bad(f"{label}: lane {lane} packet {index} follows the last beat ahead after "
                              f"{idle} idle cycles, its info offered in cycle {offered}, its header ready in {ready}")
            else:
                late += 1
                late_idle += idle
        print(f"{label}: lane {lane} {judged} packet gaps judged, {late} packets with their info or header "
              f"late ({late_idle} idle cycles)", flush=True)
        if judged >= len(lanes[lane]) // 2:
            tally.good()
        else:
            tally.bad(f"{label}: lane {lane} only {judged} gaps judged of {len(lanes[lane]) - 1}")


def simulate(sim, folder, table, lanes, packets, tally, label, extra=()):
    """Write the run's inputs, run the simulator and return its log, or
    None after tallying a time-out or a failed exit."""
    write_run(folder, table, lanes)
    log = os.path.join(folder, "walk.log")
    if os.path.exists(log):
        os.remove(log)
    try:
        result = subprocess.run([sim, f"+dir={folder}", f"+entries={len(table)}", f"+packets={packets}",
                                 f"+limit={2000 + packets * 200}", *extra]
                                + coverage_arguments(f"walk-{os.path.basename(folder)}"),
                                capture_output=True, text=True, timeout=900)
    except subprocess.TimeoutExpired:
        tally.bad(f"{label}: simulator timed out")
        return None
    if result.returncode != 0:
        tally.bad(f"{label}: simulator exit {result.returncode}: {result.stderr.strip()[:200]}")
        return None
    return log


def run_gap(sim, folder, variant, rng, max_depth, tally, label):
    """Run mixed depths through the shifters and check the packet gaps."""
    depths = [rng.randint(1, max_depth) for _ in range(CHAINS)]
    table, chains = build_chains(variant, rng, depths, None)
    lanes = [make_walks(variant, rng, chains, GAP_PACKETS, GAP_LENGTHS) for _ in range(2)]
    log = simulate(sim, folder, table, lanes, GAP_PACKETS, tally, label, ["+shift"])
    if log is None:
        return
    before = tally.failed
    check_log(log, variant, lanes, tally, label)
    check_gaps(log, lanes, tally, label)
    print(f"{label}: {2 * GAP_PACKETS} packets through the shifters, {tally.failed - before} failures", flush=True)


def run_one(sim, folder, variant, rng, depths, fixed, packets, tally, label):
    table, chains = build_chains(variant, rng, depths, fixed)
    lanes = [make_walks(variant, rng, chains, packets) for _ in range(2)]
    log = simulate(sim, folder, table, lanes, packets, tally, label)
    if log is None:
        return None
    before = tally.failed
    infos = check_log(log, variant, lanes, tally, label)
    rates = [steady_rate(c) for c in infos]
    print(f"{label}: {2 * packets} packets, lanes at {rates[0]:.2f} and {rates[1]:.2f} cycles a packet, "
          f"{tally.failed - before} failures", flush=True)
    return max(rates)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", default="build/walkrate")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--packets", type=int, default=400)
    parser.add_argument("--config", action="append", help="variant-depth, such as label-6")
    args = parser.parse_args()

    tally = Tally()
    configs = CONFIGS
    if args.config:
        configs = [(v, d) for v, d in CONFIGS if f"{VARIANT_NAMES[v]}-{d}" in args.config]
        if not configs:
            tally.bad(f"no configuration matches {args.config}")

    # Measure each depth with chains of the smallest layers
    measured = {}
    for variant, max_depth in configs:
        name = f"{VARIANT_NAMES[variant]}-{max_depth}"
        sim = os.path.join(args.build, f"sim-{name}", "walk_tb")
        if not os.access(sim, os.X_OK):
            tally.bad(f"{name}: simulator {sim} missing")
            continue
        print(f"config {VARIANT_NAMES[variant]}, MAX_DEPTH {max_depth}", flush=True)
        for depth in range(1, max_depth + 1):
            rng = random.Random(f"{args.seed}-{name}-{depth}")
            folder = os.path.join(args.build, f"{name}-depth{depth}")
            start = time.time()
            rate = run_one(sim, folder, variant, rng, [depth] * CHAINS, SMALLEST[variant], args.packets,
                           tally, f"{name} depth {depth}")
            if rate is None:
                continue
            measured[(variant, max_depth, depth)] = rate
            need = required_cycles(variant, depth)
            if rate <= need + 1e-9:
                tally.good()
            else:
                tally.bad(f"{name} depth {depth}: {rate:.2f} cycles a packet a lane, the rate needs {need:.2f}")
            if variant == golden.LABEL and depth == 6:
                if rate <= LABEL_DEPTH_6_LIMIT + 1e-9:
                    tally.good()
                else:
                    tally.bad(f"{name} depth 6: {rate:.2f} cycles a packet a lane, above {LABEL_DEPTH_6_LIMIT}")
            print(f"  {time.time() - start:.1f} s", flush=True)

        # Check headers of mixed depths and layer kinds
        rng = random.Random(f"{args.seed}-{name}-mixed")
        depths = [rng.randint(1, max_depth) for _ in range(CHAINS)]
        run_one(sim, os.path.join(args.build, f"{name}-mixed"), variant, rng, depths, None, args.packets,
                tally, f"{name} mixed")

        # Check the packet gaps behind the assemblers
        rng = random.Random(f"{args.seed}-{name}-gap")
        run_gap(sim, os.path.join(args.build, f"{name}-gap"), variant, rng, max_depth, tally, f"{name} gap")

    # Print the rate table
    print()
    print("Core cycles a packet a lane in steady state, measured against the rate needed")
    print(f"{'depth':>5}" + "".join(f"  {VARIANT_NAMES[v] + '-' + str(d):>18}" for v, d in configs))
    for depth in range(1, 8):
        row = f"{depth:>5}"
        for variant, max_depth in configs:
            rate = measured.get((variant, max_depth, depth))
            cell = "-" if rate is None else f"{rate:.2f} / {required_cycles(variant, depth):.2f}"
            row += f"  {cell:>18}"
        print(row)
    print()
    print(f"{tally.passed} passed, {tally.failed} failed", flush=True)
    return 1 if tally.failed else 0


if __name__ == "__main__":
    sys.exit(main())
