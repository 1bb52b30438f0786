#!/usr/bin/env python3
"""Top-level testbench vectors

Runs the reference model's vector generator for one scenario and adds the
files that the testbench reads with $readmemh and $fscanf. Scenarios that
the generator does not know are built here from the model's own builder
and registered with it before it runs.

Files added next to the generator's:

exp_frames.txt
    One expected egress frame a line, decimal: ``index status header
    length offset``, offset being the first line of the frame in
    exp_bytes.hex.
exp_bytes.hex
    The bytes of every expected frame, one a line.
frames.txt
    One ingress frame a line, decimal: ``index flags length counter head
    words``, words counting the frame's words without gap or HOLD. Length,
    counter and head are read from the descriptor as received, so a frame
    with descriptor bits flipped behind its CRC (flag 512) shows the
    flipped values.
plan.txt
    ``name value`` lines in decimal that the scenario code in the
    testbench uses (phase boundaries, chain heads, rows to rewrite, pulses
    that the sender loses or credits that it invents, trials of the reset
    scenarios).
alt_frames.txt, alt_bytes.hex
    Expected frames with the rewritten table, only for the rewrite
    scenario.
rewrite.txt
    Register accesses, in the format of regs.txt, that rewrite one row
    with the new entry and then with the old one.
race_new.txt, race_old.txt
    Only for the scrub_race scenario: the sixteen TABLE_DATA writes that
    stage the new entry of the rewritten row, without its commit, and the
    accesses that commit the old entry with one correctable bit flipped.
stage_new.txt, stage_old.txt
    Only for the table_write_traffic scenario: the sixteen TABLE_DATA
    writes that stage the lengthened and the original shared entry, without
    their commit.
"""

import argparse
import dataclasses
import os
import re
import subprocess
import sys

here = os.path.dirname(os.path.abspath(__file__))
model_dir = os.path.join(here, "..", "..", "model")
sys.path.insert(0, model_dir)

import gen_vectors  # noqa: E402
from encap import scenarios  # noqa: E402
from encap.const import DROP_NONE, VARIANT_LABEL, idle_credits  # noqa: E402
from encap.entries import make_pointer, pointer_valid  # noqa: E402
from encap.headers import header_length, max_header_length  # noqa: E402
from encap.host import OP_WRITE, TABLE_COMMIT, entry_writes  # noqa: E402
from encap.link import FLAG_DEPTH, FLAG_LENGTH, FLAG_POINTER, ingress_word_count  # noqa: E402
from encap.model import Engine, SenderFaults  # noqa: E402
from encap.scenarios import Builder  # noqa: E402
from encap.table import (TableImage, flip_mask, random_label_entry, random_layers,  # noqa: E402
                         random_overlay_layer)

plan = {}


def overlay_kinds():
    return [dict(ipv6=ipv6, gre=gre, keyed=keyed, tagged=tagged)
            for ipv6 in (False, True)
            for gre, keyed in ((False, None), (True, False), (True, True))
            for tagged in (False, True)]


def typed_chains(build, max_depth):
    """One chain per depth, together holding every layer type."""
    rng = build.rng
    heads = []
    kinds = overlay_kinds()
    used = 0
    for depth in range(1, max_depth + 1):
        if build.scenario.variant == VARIANT_LABEL:
            layers = [random_label_entry(rng) for _ in range(depth)]
            layers[0] = dataclasses.replace(layers[0], cw=bool(depth & 1))
            layers[-1] = dataclasses.replace(layers[-1], tags=depth % 3)
        else:
            layers = []
            for _ in range(depth):
                layers.append(random_overlay_layer(rng, **kinds[used % len(kinds)]))
                used += 1
        heads.append(build.chain(layers=layers))
    return heads


def ci(variant, max_depth, seed):
    build = Builder("ci", variant, max_depth, seed)
    rng = build.rng
    heads = typed_chains(build, max_depth)

    # Every layer type and depth, short frames
    for head in heads:
        build.frame(head, rng.randrange(64, 160))

    # Frame and table errors among good frames
    build.frame(rng.choice(heads), rng.randrange(64, 200), bad_crc=True)
    build.frame(rng.choice(heads), 64)
    build.frame(rng.choice(heads), rng.randrange(80, 200), eof_delta=-5)
    build.frame(rng.choice(heads), rng.randrange(64, 200), eof_delta=7)
    build.frame(rng.choice(heads), 100)
    single = build.chain(2, flips={1: flip_mask(0, 5)})
    double = build.chain(1, flips={0: flip_mask(2, 9, 30)})
    build.frame(single, rng.randrange(64, 160), flags=0x020)
    build.frame(double, rng.randrange(64, 160), flags=0x040)
    for head in heads[::2]:
        build.frame(head, rng.randrange(64, 128))
    plan["phase_a"] = len(build.scenario.frames)

    # Traffic that the core reset cuts, on a set of its own
    loose = rng.randrange(1 << 18)
    for _ in range(24):
        build.frame(heads[-1], rng.randrange(64, 200), counter=loose, gap=0)
    plan["phase_b"] = len(build.scenario.frames)
    plan["loose_set"] = loose

    # Traffic after the reset, checked exactly
    for head in heads:
        build.frame(head, rng.randrange(64, 160))
    build.frame(single, 64, flags=0x020)
    return build.scenario


def reset_traffic(name):
    """Three phases of good frames, the middle one cut by a reset."""

    def maker(variant, max_depth, seed):
        build = Builder(name, variant, max_depth, seed)
        rng = build.rng
        heads = typed_chains(build, min(max_depth, 3))
        for _ in range(12):
            build.frame(rng.choice(heads), rng.randrange(64, 300))
        plan["phase_a"] = len(build.scenario.frames)
        loose = rng.randrange(1 << 18)
        for index in range(40):
            length = 2000 if index % 8 == 3 else rng.randrange(64, 400)
            build.frame(rng.choice(heads), length, counter=loose, gap=0)
        plan["phase_b"] = len(build.scenario.frames)
        plan["loose_set"] = loose
        for _ in range(16):
            build.frame(rng.choice(heads), rng.randrange(64, 300))
        return build.scenario

    return maker


def flush_stopped(variant, max_depth, seed):
    build = Builder("flush_stopped", variant, max_depth, seed)
    rng = build.rng
    heads = typed_chains(build, min(max_depth, 2))
    plan["phase_a"] = 0
    loose = rng.randrange(1 << 18)
    for _ in range(8):
        build.frame(rng.choice(heads), rng.randrange(64, 300), counter=loose, gap=0)
    plan["phase_b"] = len(build.scenario.frames)
    plan["loose_set"] = loose

    # One tunnel after the flush, whose order is checked
    tunnel = rng.choice(heads)
    for index in range(24):
        build.frame(tunnel, 64 + 37 * index % 300, counter=build.sets[0], gap=0)
    return build.scenario


def flush_marker(variant, max_depth, seed):
    build = Builder("flush_marker", variant, max_depth, seed)
    rng = build.rng
    heads = typed_chains(build, min(max_depth, 2))
    plan["phase_a"] = 0
    loose = rng.randrange(1 << 18)
    for length in (600, 64, 64, 64, 600, 64, 64):
        build.frame(rng.choice(heads), length, counter=loose, gap=0)
    plan["phase_b"] = len(build.scenario.frames)
    plan["loose_set"] = loose
    tunnel = rng.choice(heads)
    for index in range(16):
        build.frame(tunnel, 64 + 53 * index % 500, counter=build.sets[0], gap=0)
    return build.scenario


def long_frame_cut(name, lengths):
    def maker(variant, max_depth, seed):
        build = Builder(name, variant, max_depth, seed)
        rng = build.rng
        heads = typed_chains(build, min(max_depth, 3))
        for _ in range(6):
            build.frame(rng.choice(heads), rng.randrange(64, 300))
        plan["phase_a"] = len(build.scenario.frames)
        loose = rng.randrange(1 << 18)
        for length in lengths:
            build.frame(rng.choice(heads), length, counter=loose, gap=0)
        plan["phase_b"] = len(build.scenario.frames)
        plan["loose_set"] = loose
        for _ in range(8):
            build.frame(rng.choice(heads), rng.randrange(64, 300))
        return build.scenario

    return maker


def rewrite(variant, max_depth, seed):
    build = Builder("rewrite", variant, max_depth, seed, hold_chance=0, gap_chance=0)
    rng = build.rng
    layers = random_layers(build.scenario.variant, max_depth, rng)
    head = build.chain(layers=layers)
    for _ in range(400 if build.scenario.variant == VARIANT_LABEL else 150):
        build.frame(head, rng.randrange(64, 128), counter=build.sets[0])

    # New contents for the outermost row, same links
    table = build.table
    pointer, raw, _ = table.loads[-1]
    entry = layers[-1]
    if build.scenario.variant == VARIANT_LABEL:
        entry = dataclasses.replace(entry, label=(entry.label + 1) % (1 << 20) or 16)
    else:
        entry = dataclasses.replace(entry, ttl=(entry.ttl % 255) + 1)
    word = int.from_bytes(raw[:8], "little")
    entry = dataclasses.replace(entry, next=word & 0xFFF, last=bool(word >> 12 & 1))
    plan["rewrite_pointer"] = pointer
    plan["rewrite_entry"] = entry
    return build.scenario


# Scrubber racing a host commit
RACE_ROUNDS = 8
RACE_FRAMES = 6


def scrub_race(variant, max_depth, seed):
    build = Builder("scrub_race", variant, max_depth, seed, hold_chance=0, gap_chance=0)
    rng = build.rng
    layers = random_layers(build.scenario.variant, max_depth, rng)
    head = build.chain(layers=layers)
    for _ in range(2 * RACE_ROUNDS * RACE_FRAMES):
        build.frame(head, rng.randrange(64, 128), counter=build.sets[0])

    # New contents for the outermost row, same links, as in the rewrite scenario
    pointer, raw, _ = build.table.loads[-1]
    entry = layers[-1]
    if build.scenario.variant == VARIANT_LABEL:
        entry = dataclasses.replace(entry, label=(entry.label + 1) % (1 << 20) or 16)
    else:
        entry = dataclasses.replace(entry, ttl=(entry.ttl % 255) + 1)
    word = int.from_bytes(raw[:8], "little")
    entry = dataclasses.replace(entry, next=word & 0xFFF, last=bool(word >> 12 & 1))
    plan["rewrite_pointer"] = pointer
    plan["rewrite_entry"] = entry
    plan["race_rounds"] = RACE_ROUNDS
    plan["race_frames"] = RACE_FRAMES
    return build.scenario


def chains_at(build, pick_heads, count):
    """One random chain at each of count head pointers, its other entries anywhere.

    The heads are picked by pick_heads after the tail entries are written,
    so that no tail entry takes a head's row.
    """
    rng = build.rng
    tails = []
    for _ in range(count):
        depth = rng.randrange(1, build.scenario.max_depth + 1)
        layers = random_layers(build.scenario.variant, depth, rng)
        tails.append((layers[0], build.chain(layers=layers[1:]) if depth > 1 else None))

    # Write the heads last, at rows no tail entry took
    heads = pick_heads()
    for head, (layer, tail) in zip(heads, tails):
        if head in build.table.used():
            raise ValueError(f"head {head:#x} is taken by a tail entry")
        if tail is None:
            link = dict(next=rng.randrange(1 << 12), last=True)
        else:
            link = dict(next=tail, last=False)
        build.table.write(head, dataclasses.replace(layer, **link))
    return heads


def free_head(build, banks, avoid=()):
    rng = build.rng
    used = build.table.used() | set(avoid)
    while True:
        head = make_pointer(rng.choice(banks), rng.randrange(512))
        if head not in used:
            return head


def twin_chains(build, bit):
    """Two chains whose heads differ in one pointer bit."""
    def pick():
        while True:
            head = free_head(build, range(6))
            twin = head ^ 1 << bit
            if pointer_valid(twin) and twin not in build.table.used():
                return [head, twin]
    head, twin = chains_at(build, pick, 2)
    return head, twin


def errors_descriptor(variant, max_depth, seed):
    build = Builder("errors_descriptor", variant, max_depth, seed)
    rng = build.rng
    good = typed_chains(build, max_depth)

    def filler():
        build.frame(rng.choice(good), rng.randrange(64, 400))

    def length_with(bit, value):
        while True:
            length = rng.randrange(72, 400)
            if (length >> bit & 1) == value and 64 <= length ^ 1 << bit:
                return length

    # Head onto the other chain of a pair, with both tunnels carrying their own traffic
    for bit in (0, 3, 8, 9, 10, 11):
        head, twin = twin_chains(build, bit)
        build.frame(head, rng.randrange(64, 400))
        build.frame(head, rng.randrange(64, 400), flip_descriptor_bits=[52 + bit])
        build.frame(twin, rng.randrange(64, 400))
        build.frame(twin, rng.randrange(64, 400), flip_descriptor_bits=[52 + bit])
        filler()

    # Head into an invalid bank and into rows nothing was written to
    for bank, bit in ((2, 11), (3, 11), (4, 10), (5, 10)):
        head, = chains_at(build, lambda: [free_head(build, [bank])], 1)
        build.frame(head, rng.randrange(64, 400), flags=FLAG_POINTER,
                    flip_descriptor_bits=[52 + bit])
        filler()
    for _ in range(2):
        head = rng.choice(good)
        bit = rng.choice([bit for bit in range(12) if pointer_valid(head ^ 1 << bit)
                          and head ^ 1 << bit not in build.table.used()])
        build.frame(head, rng.randrange(64, 400), flip_descriptor_bits=[52 + bit])
        filler()

    # S longer and shorter, by a low bit and by bit 13
    for bit in (0, 2, 5, 8):
        build.frame(rng.choice(good), length_with(bit, 0), flip_descriptor_bits=[38 + bit])
        filler()
        build.frame(rng.choice(good), length_with(bit, 1), flip_descriptor_bits=[38 + bit])
        filler()
    build.frame(rng.choice(good), rng.randrange(64, 1024), flip_descriptor_bits=[51])
    filler()

    # S out of range after the flip, the frame still sent whole
    for length, bit in ((100, 6), (rng.randrange(1100, 2000), 13), (9216, 0)):
        build.frame(rng.choice(good), length, flags=FLAG_LENGTH, flip_descriptor_bits=[38 + bit])
        filler()

    # Counter index, on a set that good frames also use
    for bit in (0, 5, 11, 17):
        build.frame(rng.choice(good), rng.randrange(64, 400), flip_descriptor_bits=[20 + bit])
        filler()

    # Entropy, class and the reserved bit
    for bit in (4, 13, 19, 1, 3, 0):
        build.frame(rng.choice(good), rng.randrange(64, 400), flip_descriptor_bits=[bit])
        filler()

    # Two fields at once, head with counter and head with S
    head, twin = twin_chains(build, 2)
    build.frame(head, rng.randrange(64, 400), flip_descriptor_bits=[54, 20 + rng.randrange(18)])
    build.frame(twin, length_with(3, 0), flip_descriptor_bits=[54, 41])
    build.frame(head, rng.randrange(64, 400))
    build.frame(twin, rng.randrange(64, 400))
    return build.scenario


def few(variant, max_depth, seed):
    build = Builder("few", variant, max_depth, seed, hold_chance=0, gap_chance=0)
    head = build.chain(1)
    for length in (64, 65, 100, 71):
        build.frame(head, length)
    return build.scenario


def burst_long(variant, max_depth, seed):
    build = Builder("burst_long", variant, max_depth, seed, hold_chance=0, gap_chance=0)
    rng = build.rng
    if build.scenario.variant == VARIANT_LABEL:
        layers = [random_label_entry(rng, cw=False, tags=0) for _ in range(2)]
    else:
        layers = random_layers(build.scenario.variant, max_depth, rng, largest=True)
    head = build.chain(layers=layers)
    for _ in range(40):
        build.frame(head, 1600, counter=build.sets[0])
    return build.scenario


def burst_stall(variant, max_depth, seed):
    build = Builder("burst_stall", variant, max_depth, seed, hold_chance=0, gap_chance=0)
    head = build.chain(max_depth, largest=True)
    build.frame(head, 64, counter=build.sets[0])
    plan["phase_a"] = 1
    build.frame(head, 9216, counter=build.sets[0])
    for _ in range(24):
        build.frame(head, 64, counter=build.sets[1])
    plan["stall_frame"] = 1
    return build.scenario


def credit_lost(variant, max_depth, seed):
    """The sender misses every pulse of a full set of idle credits."""
    build = Builder("credit_lost", variant, max_depth, seed)
    rng = build.rng
    heads = typed_chains(build, max_depth)
    for _ in range(12):
        build.frame(rng.choice(heads), rng.randrange(64, 300))
    plan["phase_a"] = len(build.scenario.frames)
    for _ in range(30):
        build.frame(rng.choice(heads), rng.randrange(64, 300), gap=0)
    lost = idle_credits(build.scenario.variant, max_depth)
    build.scenario.sender = SenderFaults(lost=lost)
    plan["lose_pulses"] = lost
    return build.scenario


def credit_invented(variant, max_depth, seed, invented=2):
    """Two credits made up by the sender, then an egress-bound burst long enough to run
    it dry twice."""
    build = Builder("credit_invented", variant, max_depth, seed, hold_chance=0, gap_chance=0)
    rng = build.rng
    heads = typed_chains(build, max_depth)
    for _ in range(12):
        build.frame(rng.choice(heads), rng.randrange(64, 300))
    plan["phase_a"] = len(build.scenario.frames)
    loose = rng.randrange(1 << 18)
    largest = build.chain(max_depth, largest=True)
    for _ in range(120):
        build.frame(largest, 64, counter=loose)
    plan["phase_b"] = len(build.scenario.frames)
    plan["loose_set"] = loose
    build.scenario.sender = SenderFaults(invented=invented)
    plan["invent_pulses"] = invented
    return build.scenario


def credit_withdraw(variant, max_depth, seed):
    build = Builder("credit_withdraw", variant, max_depth, seed)
    rng = build.rng
    heads = typed_chains(build, max_depth)
    for _ in range(12):
        build.frame(rng.choice(heads), rng.randrange(64, 300))
    plan["phase_a"] = len(build.scenario.frames)
    for _ in range(4):
        build.frame(rng.choice(heads), rng.randrange(64, 400), gap=0)
    plan["phase_b"] = len(build.scenario.frames)
    for _ in range(16):
        build.frame(rng.choice(heads), rng.randrange(64, 400))
    return build.scenario


def stall_long(variant, max_depth, seed):
    build = Builder("stall_long", variant, max_depth, seed, hold_chance=0, gap_chance=0)
    rng = build.rng
    largest = build.chain(max_depth, largest=True)
    small = build.chain(1)
    for length in (64, 64, 9216, 9216, 64, 9216, 64, 64, 9216, 9216, 64):
        build.frame(largest if length > 64 or rng.random() < 0.5 else small, length)
    return build.scenario


def eg_fc_train(name, delay_ns=800, after_ns=1000, longest_ns=49000, covers_b=False):
    """A 9,216-byte frame on a one-layer chain with three short frames behind it, the first of
    them on the largest chain, then frames sent once the eg_fc train is over.

    The testbench holds eg_fc 28 egress words high and 3 low from delay_ns after the first SOF
    until after_ns after the second, for at most longest_ns. A delay of None is drawn, 0 to 2 us
    for the start and 0 to 1 us for the end. The sender restarts 2 words after each pause ends at
    the pins. One that takes 8 words or more never restarts inside the 3-word gaps, so the long
    frame stays stopped through the train.
    """

    def maker(variant, max_depth, seed):
        scenario = eg_fc_train_frames(name, variant, max_depth, seed, delay_ns, after_ns, longest_ns)
        if covers_b:
            plan["train_covers_b"] = 1
        return scenario

    return maker


def eg_fc_train_frames(name, variant, max_depth, seed, delay_ns, after_ns, longest_ns):
    build = Builder(name, variant, max_depth, seed, hold_chance=0, gap_chance=0)
    rng = build.rng
    small = build.chain(1)
    largest = build.chain(max_depth, largest=True)
    build.frame(small, 9216, counter=build.sets[0])
    build.frame(largest, 100, counter=build.sets[1])
    for index in range(2):
        build.frame(rng.choice((small, largest)), rng.randrange(64, 265),
                    counter=build.sets[2 + index])
    plan["phase_a"] = len(build.scenario.frames)

    # Frames on new credits after the train
    for index in range(12):
        build.frame(rng.choice((small, largest)), rng.randrange(64, 265),
                    counter=build.sets[index % 4])
    plan["sender_restart"] = 2
    plan["train_frame"] = 1
    plan["train_high"] = 28
    plan["train_low"] = 3
    plan["train_delay_ns"] = rng.randrange(2001) if delay_ns is None else delay_ns
    plan["train_after_ns"] = rng.randrange(1001) if after_ns is None else after_ns
    plan["train_longest_ns"] = longest_ns
    return build.scenario


def eg_fc_gap(name):
    """The eg_fc train of eg_fc_train, held until after B has begun.

    eg_fc_gap draws both delays from the seed, and eg_fc_gap_START_END pins them in ns. The
    train is cut at 150 us only so that a stuck run ends, and the testbench checks that B
    began under it.
    """
    match = re.fullmatch(r"eg_fc_gap(?:_(\d+)_(\d+))?", name)
    if not match:
        return None
    if match.group(1) is None:
        return eg_fc_train(name, None, None, 150000, covers_b=True)
    return eg_fc_train(name, int(match.group(1)), int(match.group(2)), 150000, covers_b=True)


def eg_fc_holds(name, every):
    """Back-to-back S = 64 on the largest chains, 400 frames under one-word eg_fc holds between
    core clock edges and then 200 under holds over a core edge, one hold in every `every` words.
    """

    def maker(variant, max_depth, seed):
        scenario = rate_fixed(name, 64, 600)(variant, max_depth, seed)
        plan["phase_a"] = 400
        plan["hold_every"] = every
        return scenario

    return maker


def reset_egress_loaded(variant, max_depth, seed):
    build = Builder("reset_egress_loaded", variant, max_depth, seed)
    rng = build.rng
    heads = typed_chains(build, min(max_depth, 3))
    plan["phase_a"] = 0
    loose = rng.randrange(1 << 18)
    for length in (64, 64, 400, 400, 400, 400, 400, 64, 64, 120):
        build.frame(rng.choice(heads), length, counter=loose, gap=0)
    plan["phase_b"] = len(build.scenario.frames)
    plan["loose_set"] = loose

    # One tunnel after the reset, whose order is checked
    tunnel = rng.choice(heads)
    for index in range(24):
        build.frame(tunnel, 64 + 41 * index % 300, counter=build.sets[0], gap=0)
    return build.scenario


def reset_trials(name, trials, lengths, chains):
    """Good frames for resets that meet traffic, one group of len(lengths) a trial.

    chains(build) gives the heads that the trials take in turn, and each
    length is an S or a (low, high) range. Frames are back to back with no
    HOLD, so the testbench can time a reset against any SOF.
    """

    def maker(variant, max_depth, seed):
        build = Builder(name, variant, max_depth, seed, hold_chance=0, gap_chance=0)
        rng = build.rng
        heads = chains(build)
        for trial in range(trials):
            for length in lengths:
                if isinstance(length, tuple):
                    length = rng.randrange(*length)
                build.frame(heads[trial % len(heads)], length, counter=build.sets[trial % 4], gap=0)
        plan["trials"] = trials
        return build.scenario

    return maker


def reset_core_updates(variant, max_depth, seed, trials=121):
    """The same burst of three frames in every trial, each frame counting into a set of its own.

    The testbench times the burst's counter updates in the first trial and
    sweeps a core reset across them in the others.
    """
    build = Builder("reset_core_updates", variant, max_depth, seed, hold_chance=0, gap_chance=0)
    rng = build.rng
    heads = rng.sample(typed_chains(build, max_depth), 3)
    lengths = [rng.randrange(64, 201) for _ in heads]
    sets = rng.sample(range(1 << 18), trials * len(heads))
    for index, counter in enumerate(sets):
        build.frame(heads[index % len(heads)], lengths[index % len(heads)], counter=counter, gap=0)
    plan["trials"] = trials
    return build.scenario


def every_depth(build):
    return typed_chains(build, build.scenario.max_depth)


def small_chains(build):
    return typed_chains(build, min(build.scenario.max_depth, 3))


def largest_chain(build):
    return [build.chain(build.scenario.max_depth, largest=True)]


def rate_fixed(name, length, count):
    """Back-to-back frames of one size at the largest header."""

    def maker(variant, max_depth, seed):
        build = Builder(name, variant, max_depth, seed, hold_chance=0, gap_chance=0)
        heads = [build.chain(max_depth, largest=True) for _ in range(2)]
        for index in range(count):
            build.frame(heads[index % 2], length, counter=build.sets[index % 4])
        return build.scenario

    return maker


def rate_mix(variant, max_depth, seed, count=2000):
    """Random sizes and depths, mostly short frames with a few up to 9,216 bytes."""
    build = Builder("rate_mix", variant, max_depth, seed, hold_chance=0, gap_chance=0)
    rng = build.rng
    heads = typed_chains(build, max_depth)
    heads += [build.chain() for _ in range(12)]
    heads.append(build.chain(max_depth, largest=True))
    for _ in range(count):
        pick = rng.random()
        if pick < 0.7:
            length = rng.randrange(64, 300)
        elif pick < 0.96:
            length = rng.randrange(300, 1600)
        else:
            length = rng.randrange(1600, 9217)
        build.frame(rng.choice(heads), length)
    return build.scenario


def smallest_layer(build):
    """One entry of the smallest header, IPv4 with GRE and no key or tag (38 bytes) or one label (18)."""
    if build.scenario.variant == VARIANT_LABEL:
        return random_label_entry(build.rng, cw=False, tags=0)
    return random_overlay_layer(build.rng, ipv6=False, gre=True, keyed=False, tagged=False)


def largest_layer(build):
    """One entry of the largest kind, IPv6 with VXLAN and a tag (74 bytes) or a label with the
    control word and two tags (30)."""
    if build.scenario.variant == VARIANT_LABEL:
        return random_label_entry(build.rng, cw=True, tags=2)
    return random_overlay_layer(build.rng, ipv6=True, gre=False, tagged=True)


def longest_header(variant, max_depth, table):
    """Largest header that a frame can get from a table, any written row taken as a head."""
    engine = Engine(variant, max_depth, table)
    longest = 0
    for pointer in table.used():
        walk = engine.walk(pointer)
        if walk.cause == DROP_NONE:
            longest = max(longest, header_length(variant, walk.entries))
    return longest


def table_header_limit(build):
    """Largest header that a frame can get from the loaded table, any written row taken as a head."""
    return longest_header(build.scenario.variant, build.scenario.max_depth, build.table)


def walked_header(build, head):
    scenario = build.scenario
    walk = Engine(scenario.variant, scenario.max_depth, scenario.table).walk(head)
    return header_length(scenario.variant, walk.entries)


def link_words(header, length):
    """Ingress and egress words of one frame."""
    return -(-(length + 8) // 6), -(-(header + length) // 8)


def rate_tail(build, heads, count=16):
    """Frames sent after HEADER_LIMIT is set back to the build's largest header."""
    plan["phase_a"] = len(build.scenario.frames)
    for index in range(count):
        build.frame(heads[index % len(heads)], build.rng.randrange(64, 200))


def rate_header(name, layers_of, length, count):
    """Back-to-back frames of one size on two chains of the same layers."""

    def maker(variant, max_depth, seed):
        build = Builder(name, variant, max_depth, seed, hold_chance=0, gap_chance=0)
        heads = [build.chain(layers=layers_of(build)) for _ in range(2)]
        for index in range(count):
            build.frame(heads[index % 2], length, counter=build.sets[index % 4])
        plan["header_limit"] = table_header_limit(build)
        rate_tail(build, heads)
        return build.scenario

    return maker


def rate_header_mix(variant, max_depth, seed, count=2000):
    """A mix of headers smaller than the largest, with sizes that keep one link the limit in
    every frame: egress in the overlay variant, ingress in the label variant."""
    build = Builder("rate_header_mix", variant, max_depth, seed, hold_chance=0, gap_chance=0)
    rng = build.rng
    label = build.scenario.variant == VARIANT_LABEL
    heads = []
    for index in range(12):
        depth = 1 + index % (4 if label else 3)
        if label:
            layers = [random_label_entry(rng, cw=False) for _ in range(depth)]
        else:
            kinds = overlay_kinds()
            layers = [random_overlay_layer(rng, **kinds[(index + layer) % len(kinds)])
                      for layer in range(depth)]
        heads.append(build.chain(layers=layers))
    headers = {head: walked_header(build, head) for head in heads}
    for _ in range(count):
        head = rng.choice(heads)
        while True:
            if label:
                length = rng.randrange(64, 300) if rng.random() < 0.7 else rng.randrange(300, 1601)
            else:
                length = rng.randrange(64, max(65, 3 * headers[head] - 32))
            ingress, egress = link_words(headers[head], length)
            if (egress < ingress) if label else (egress > ingress):
                break
        build.frame(head, length)
    plan["header_limit"] = table_header_limit(build)
    rate_tail(build, heads)
    return build.scenario


def header_limit(variant, max_depth, seed):
    """Frames within a written HEADER_LIMIT, then frames of a chain over it, one at a time."""
    build = Builder("header_limit", variant, max_depth, seed)
    rng = build.rng
    short = build.chain(layers=[smallest_layer(build)])
    long = build.chain(layers=[largest_layer(build)])
    plan["header_limit"] = table_header_limit(build)
    plan["limit_below"] = walked_header(build, short)
    plan["long_head"] = long
    for _ in range(12):
        build.frame(short, rng.randrange(64, 300))
    plan["phase_a"] = len(build.scenario.frames)
    for index in range(6):
        build.frame(long if index % 2 == 0 else short, rng.randrange(64, 300))
    plan["phase_b"] = len(build.scenario.frames)
    for _ in range(12):
        build.frame(rng.choice((short, long)), rng.randrange(64, 300))
    return build.scenario


def header_limit_change(variant, max_depth, seed):
    """Frames on the largest chains after a core reset, a long run of small frames across a raise
    of HEADER_LIMIT, then frames on the largest chains after a corrected write and after a raise
    on an idle engine."""
    build = Builder("header_limit_change", variant, max_depth, seed, hold_chance=0, gap_chance=0)
    small = [build.chain(layers=[smallest_layer(build)]) for _ in range(2)]
    large = [build.chain(max_depth, largest=True) for _ in range(2)]
    plan["limit_small"] = walked_header(build, small[0])
    plan["limit_large"] = walked_header(build, large[0])
    for index in range(8):
        build.frame(large[index % 2], 64, counter=build.sets[index % 4])
    plan["phase_a"] = len(build.scenario.frames)
    for index in range(480):
        build.frame(small[index % 2], 64, counter=build.sets[index % 4])
    plan["phase_b"] = len(build.scenario.frames)
    for index in range(8):
        build.frame(large[index % 2], 64, counter=build.sets[index % 4])
    plan["phase_c"] = len(build.scenario.frames)
    for index in range(8):
        build.frame(large[index % 2], 64, counter=build.sets[index % 4])
    return build.scenario


def deep_small_layers(build, control_word=False):
    """Six entries of the smallest kind, overlay 228 bytes, label 38, or 42 with the control word."""
    layers = [smallest_layer(build) for _ in range(6)]
    if control_word and build.scenario.variant == VARIANT_LABEL:
        layers[0] = dataclasses.replace(layers[0], cw=True)
    return layers


def limit_tail(build, head):
    """Frames sent once HEADER_LIMIT is back at the build's largest header."""
    plan["phase_b"] = len(build.scenario.frames)
    for index in range(16):
        build.frame(head, build.rng.randrange(64, 200), counter=build.sets[index % 4])


def header_limit_raise(variant, max_depth, seed):
    """Back-to-back 64-byte frames on a one-layer chain across a raise to a deeper chain's header,
    then frames on the deeper chain."""
    build = Builder("header_limit_raise", variant, max_depth, seed, hold_chance=0, gap_chance=0)
    small = build.chain(layers=[smallest_layer(build)])
    deep = build.chain(layers=deep_small_layers(build, control_word=True))
    plan["limit_small"] = walked_header(build, small)
    plan["limit_large"] = walked_header(build, deep)
    for index in range(600):
        build.frame(small, 64, counter=build.sets[index % 4])
    plan["phase_a"] = len(build.scenario.frames)
    for index in range(8):
        build.frame(deep, 64, counter=build.sets[index % 4])
    limit_tail(build, small)
    return build.scenario


def header_limit_reset_fc(variant, max_depth, seed):
    """Frames before a core reset, ten 64-byte frames after it under a steady eg_fc pattern."""
    build = Builder("header_limit_reset_fc", variant, max_depth, seed, hold_chance=0, gap_chance=0)
    small = build.chain(layers=[smallest_layer(build)])
    plan["limit_small"] = walked_header(build, small)
    for index in range(8):
        build.frame(small, 64, counter=build.sets[index % 4])
    plan["phase_a"] = len(build.scenario.frames)
    for index in range(10):
        build.frame(small, 64, counter=build.sets[index % 4])
    limit_tail(build, small)
    return build.scenario


def rate_table(name, large_layers, mixed):
    """Frames on a one-layer chain, or a mix of it and a larger chain, with both linked.

    The sender reacts in about 14 words at the pins unless the mix is sent.
    """

    def maker(variant, max_depth, seed, count=2000):
        build = Builder(name, variant, max_depth, seed, hold_chance=0, gap_chance=0)
        rng = build.rng
        small = build.chain(layers=[smallest_layer(build)])
        large = build.chain(layers=large_layers(build))
        for index in range(count):
            if mixed:
                build.frame(rng.choice((small, large)), rng.randrange(64, 201),
                            counter=build.sets[index % 4])
            else:
                build.frame(small, 64, counter=build.sets[index % 4])
        plan["header_limit"] = table_header_limit(build)
        if not mixed:
            plan["sender_reaction"] = 14
        if plan["header_limit"] == max_header_length(build.scenario.variant, max_depth):
            plan["limit_kept"] = 1
        if build.scenario.variant == VARIANT_LABEL:
            plan["ingress_full"] = 1
        rate_tail(build, [small])
        return build.scenario

    return maker


# Table writes under traffic
TABLE_COMMITS = 24


def table_write_traffic(variant, max_depth, seed, count=3200):
    """S = 64 to 200 on heads that link through one shared entry and on one-layer heads, while
    the host lengthens and shortens the shared entry in turn.

    The shared entry is the outermost one of chains two to MAX_DEPTH deep. The testbench aims
    each commit at the SOF of a frame on the deepest of them, whose walk reads the shared entry
    last.
    """
    build = Builder("table_write_traffic", variant, max_depth, seed, hold_chance=0, gap_chance=0)
    rng = build.rng
    table = build.table
    label = build.scenario.variant == VARIANT_LABEL

    # Shared outermost entry, short in the loaded table and long in the rewritten one
    if label:
        short = random_label_entry(rng, cw=False, tags=0)
        long = dataclasses.replace(short, tags=2)
    else:
        short = smallest_layer(build)
        long = largest_layer(build)
    shared = build.chain(layers=[short])
    word = int.from_bytes(table.loads[-1][1][:8], "little")
    long = dataclasses.replace(long, next=word & 0xFFF, last=bool(word >> 12 & 1))

    # Heads through it at depths 2 to MAX_DEPTH, and one-layer heads beside them
    heads = []
    for depth in range(2, max_depth + 1):
        layers = random_layers(build.scenario.variant, depth - 1, rng)
        pointers = [table.free_pointer(rng)]
        while len(pointers) < depth - 1:
            pointer = table.free_pointer(rng)
            if pointer not in pointers:
                pointers.append(pointer)
        for index, layer in enumerate(layers):
            link = pointers[index + 1] if index + 1 < len(pointers) else shared
            table.write(pointers[index], dataclasses.replace(layer, next=link, last=False))
        heads.append(pointers[0])
    plan["deep_head"] = heads[-1]
    heads += [build.chain(layers=[smallest_layer(build)]) for _ in range(2)]

    for _ in range(count):
        build.frame(rng.choice(heads), rng.randrange(64, 201))

    # Limit at the largest header of either table
    rewritten = TableImage()
    rewritten.coded = list(table.coded)
    rewritten.loads = list(table.loads)
    rewritten.write(shared, long)
    plan["header_limit"] = max(table_header_limit(build),
                               longest_header(build.scenario.variant, max_depth, rewritten))
    plan["table_commits"] = TABLE_COMMITS
    plan["rewrite_pointer"] = shared
    plan["rewrite_entry"] = long
    rate_tail(build, heads)
    return build.scenario


def rate_table_many(variant, max_depth, seed, heads_count=300, rounds=8):
    """Back-to-back S = 64 on a few hundred one-layer heads, each round visiting every head once in
    a new order, while a six-layer chain of the smallest layers is linked.

    The first round finds every head missing from the length cache and is not measured. The
    sender reacts in about 14 words at the pins, as in rate_table_mixed.
    """
    build = Builder("rate_table_many", variant, max_depth, seed, hold_chance=0, gap_chance=0)
    rng = build.rng
    heads = [build.chain(layers=[smallest_layer(build)]) for _ in range(heads_count)]
    build.chain(layers=deep_small_layers(build))
    for _ in range(rounds):
        order = list(heads)
        rng.shuffle(order)
        for index, head in enumerate(order):
            build.frame(head, 64, counter=build.sets[index % 4])
    # Count the cache's block RAM rows that hold more than one head, eight entries a row
    rows = {}
    for head in heads:
        rows[head >> 3] = rows.get(head >> 3, 0) + 1
    plan["header_limit"] = table_header_limit(build)
    plan["measure_from"] = heads_count
    plan["shared_rows"] = sum(1 for number in rows.values() if number > 1)
    plan["sender_reaction"] = 14
    if build.scenario.variant == VARIANT_LABEL:
        plan["ingress_full"] = 1
    rate_tail(build, heads)
    return build.scenario


# Clock cases, run as NAME.CASE
# A case is the reference offset, the ingress offset and its swing in ppm, the ingress drift
# period in ns and the reference phase after the first ingress edge in ps. These cases hold
# their phase for a whole run. The PLLs keep the reference period of their lock, about 9 us in,
# where the reference's own drift adds 2 ppm, so the ingress clock is set 2 ppm above the
# reference. The phases are spread over the 40 ns reference period. A plan that sets the
# sender's reaction gets CASE_REACTION words at a clock case.
CLOCK_CASES = {
    "clock1": (0, 2, 0, 60000, 2000),
    "clock2": (0, 2, 0, 60000, 10000),
    "clock3": (0, 2, 0, 60000, 24000),
    "clock4": (0, 2, 0, 60000, 36000),
}
CASE_REACTION = 16

# Scenarios whose sender reaction is theirs at every clock case
REACTION_KEPT = set()


# Windows judged in a rate run at a clock case, frames 37 to 262 in the short runs
WINDOW_FROM = 37
WINDOW_FRAMES = 225

# Clock case of the short runs, whose phase slides about two word times before frame 37
SLIDING_CASE = (-92, 42, 40, 60000, 30000)


def pin_clocks(case):
    names = ("ref_ppm", "ingress_ppm", "ingress_swing", "drift_period", "ref_phase")
    plan.update(zip(names, case))


def window_plan():
    plan["measure_from"] = WINDOW_FROM
    plan["window_from"] = WINDOW_FROM
    plan["window_frames"] = WINDOW_FRAMES
    plan["window_to"] = WINDOW_FROM + WINDOW_FRAMES


def keep_limit(build, name):
    if table_header_limit(build) != max_header_length(build.scenario.variant, build.scenario.max_depth):
        raise ValueError(f"{name}: the linked chain is not the build's largest header")
    plan["limit_kept"] = 1


def table_rate(name, small_layer, large_layers, limit_kept, count=2000, fastest=False, reaction=None):
    """Back-to-back S = 64 on a one-layer chain while a larger chain is linked.

    The limit is the table's largest header, or the reset value when limit_kept is set. The
    sender reacts in about 14 words at the pins, as in rate_table_mixed, or sends its SOF in the
    word after the pulse when fastest is set. A run of 300 frames has the sender react in 16
    words, judges the SOFs of frames 37 to 262 and pins the sliding clock case. A reaction
    given here is kept at every clock case.
    """
    if reaction is not None:
        REACTION_KEPT.add(name)

    def maker(variant, max_depth, seed):
        build = Builder(name, variant, max_depth, seed, hold_chance=0, gap_chance=0)
        small = build.chain(layers=[small_layer(build)])
        build.chain(layers=large_layers(build))
        for index in range(count):
            build.frame(small, 64, counter=build.sets[index % 4])
        plan["header_limit"] = table_header_limit(build)
        if limit_kept:
            keep_limit(build, name)
        if fastest:
            plan["sender_fastest"] = 1
        elif reaction is not None:
            plan["sender_reaction"] = reaction
        else:
            plan["sender_reaction"] = 16 if count == 300 else 14
        if count == 300:
            window_plan()
            pin_clocks(SLIDING_CASE)
        rate_tail(build, [small])
        return build.scenario

    return maker


def credit_largest(name, fastest=False, burst=0, count=300):
    """Back-to-back S = 64 on one chain of the build's largest header, HEADER_LIMIT at its reset
    value, from an idle engine whose credits the sender holds.

    The sender reacts in about 16 words at the pins, and the SOFs of frames 37 to 262 are judged
    as in table_rate. With fastest set the sender sends its SOF in the word after each pulse,
    and the frames go in bursts of burst frames, each begun on the credits of an idle engine.
    """

    def maker(variant, max_depth, seed):
        build = Builder(name, variant, max_depth, seed, hold_chance=0, gap_chance=0)
        head = build.chain(layers=largest_chain_layers(build))
        for index in range(count):
            build.frame(head, 64, counter=build.sets[index % 4])
        keep_limit(build, name)
        plan["credits_idle"] = 1
        if fastest:
            plan["sender_fastest"] = 1
        else:
            plan["sender_reaction"] = 16
        if burst:
            plan["burst_frames"] = burst
        else:
            plan["header_limit"] = table_header_limit(build)
            window_plan()
        return build.scenario

    return maker


def eg_fc_rate(name, every, count=300):
    """Back-to-back S = 64 on the smallest one-layer chains, HEADER_LIMIT written to their
    header, while the MAC ASIC holds eg_fc for one egress word in every `every` words.

    The holds start at a random word of the first period. The sender reacts in about 16 words
    at the pins, and the SOFs of frames 37 to 262 are judged.
    """

    def maker(variant, max_depth, seed):
        scenario = rate_header(name, lambda build: [smallest_layer(build)], 64, count)(
            variant, max_depth, seed)
        plan["sender_reaction"] = 16
        plan["hold_every"] = every
        window_plan()
        return scenario

    return maker


def largest_chain_layers(build):
    return random_layers(build.scenario.variant, build.scenario.max_depth, build.rng, largest=True)


def stages(variant, max_depth, seed):
    """Frames of the largest header, the first of them timed stage by stage, then two frames
    on a chain of one entry, the second of them charged from the length cache."""
    build = Builder("stages", variant, max_depth, seed, hold_chance=0, gap_chance=0)
    head = build.chain(max_depth, largest=True)
    for length in (64, 64, 200):
        build.frame(head, length)

    # Send the one-layer head twice, the first walk filling its cache entry
    plan["one_layer"] = len(build.scenario.frames)
    single = build.chain(layers=[largest_layer(build)])
    for _ in range(2):
        build.frame(single, 64)
    return build.scenario


# Frames that end early against the header length cache's fall
PINNED_REPEATS = 5
LOSS_REPEATS = 5
EARLY_ABORT, EARLY_EOF, EARLY_LOSS = 1, 2, 3


def cached_three_layers(build):
    """Three entries, 74, 74 and 46 bytes (194) in the overlay variant."""
    if build.scenario.variant == VARIANT_LABEL:
        return [random_label_entry(build.rng) for _ in range(3)]
    return [largest_layer(build), largest_layer(build),
            random_overlay_layer(build.rng, ipv6=False, gre=True, keyed=True, tagged=True)]


def end_cache_fall(variant, max_depth, seed):
    """S = 175, 163 and 200 back to back on a three-entry chain whose head the length cache holds.

    The third frame ends with ABORT in place of its seventh word, and the burst is sent
    PINNED_REPEATS times, each followed by one frame of S = 64 sent 3 us after the ABORT. Then
    S = 175, 187 and 200 follow LOSS_REPEATS times, the testbench turning the frame code of the
    second frame's seventh word invalid, 27 word times (180 ns) before the third SOF, each group
    with one frame sent after the loss.
    """
    build = Builder("end_cache_fall", variant, max_depth, seed, hold_chance=0, gap_chance=0)
    head = build.chain(layers=cached_three_layers(build))
    build.frame(head, 64, counter=build.sets[0])
    plan["phase_a"] = len(build.scenario.frames)
    for _ in range(PINNED_REPEATS):
        build.frame(head, 175, counter=build.sets[1], gap=0)
        build.frame(head, 163, counter=build.sets[2], gap=0)
        build.frame(head, 200, counter=build.sets[3], gap=0, abort_words=6)
        build.frame(head, 64, counter=build.sets[0], gap=0)
    plan["phase_b"] = len(build.scenario.frames)

    # Frames that the loss may cut count into a set of their own
    loose = build.rng.randrange(1 << 18)
    plan["loose_set"] = loose
    for _ in range(LOSS_REPEATS):
        for length in (175, 187, 200):
            build.frame(head, length, counter=loose, gap=0)
        build.frame(head, 64, counter=build.sets[5], gap=0)
    plan["pinned_repeats"] = PINNED_REPEATS
    plan["loss_repeats"] = LOSS_REPEATS
    plan["loss_word"] = 7
    plan["cached_header"] = walked_header(build, head)
    plan["sender_reaction"] = 16
    return build.scenario


def end_early_bursts(variant, max_depth, seed, trials=160):
    """Bursts of three or four frames of S = 64 to 200 on chains of one to six entries whose heads
    the length cache holds, one frame of each ended early.

    Each trial draws the early end: ABORT in place of the frame's 3rd to 15th word, an EOF early
    against S in that word, or the frame code of that word turned invalid by the testbench. It
    falls on the burst's last frame in half the trials, because no frame then follows it before
    its walk ends, and on any frame in the others. The frames of a burst are 0 to 4 IDLE words
    apart, and one frame of S = 64 follows each burst once the credits are back. One frame on
    each chain goes first to fill the cache.
    """
    build = Builder("end_early_bursts", variant, max_depth, seed, hold_chance=0, gap_chance=0)
    rng = build.rng
    heads = [build.chain(depth) for depth in range(1, min(max_depth, 6) + 1)]
    for index, head in enumerate(heads):
        build.frame(head, 64, counter=build.sets[index % 4])
    plan["phase_a"] = len(build.scenario.frames)
    loose = rng.randrange(1 << 18)
    plan["loose_set"] = loose
    for trial in range(trials):
        count = rng.choice((3, 4))
        early = count - 1 if rng.random() < 0.5 else rng.randrange(count)
        kind = rng.choice((EARLY_ABORT, EARLY_EOF, EARLY_LOSS))

        # Frames of a burst that a loss may cut count into a set of their own
        counter = loose if kind == EARLY_LOSS else build.sets[trial % 4]
        plan[f"burst_first_{trial}"] = len(build.scenario.frames)
        plan[f"burst_count_{trial}"] = count
        plan[f"burst_early_{trial}"] = len(build.scenario.frames) + early
        plan[f"burst_kind_{trial}"] = kind
        for place in range(count):
            head = rng.choice(heads)
            length = rng.randrange(64, 201)
            gap = rng.randrange(5) if place else 0
            if place != early:
                build.frame(head, length, counter=counter, gap=gap)
                continue

            # Pick the word that the early end takes, before the frame's last one
            word = rng.randrange(3, min(15, ingress_word_count(length) - 1) + 1)
            plan[f"burst_word_{trial}"] = word
            if kind == EARLY_ABORT:
                build.frame(head, length, counter=counter, gap=gap, abort_words=word - 1)
            elif kind == EARLY_EOF:
                kept = 6 * (word - 1) + rng.randrange(1, 7)
                build.frame(head, length, counter=counter, gap=gap,
                            eof_delta=kept - (length + 8))
            else:
                build.frame(head, length, counter=counter, gap=gap)
        build.frame(rng.choice(heads), 64, counter=build.sets[trial % 4])
    plan["trials"] = trials
    return build.scenario


# Walks that wait for a walk slot behind dropped walks
def walk_slots(variant, max_depth, seed, trials=24):
    """Frame A of S = 300 to 900 on the build's largest chain, two frames of S = 64 to 100 on a
    six-entry chain whose last entry points back to its first, frame X of S = 64 on the largest
    chain, then 3 to 7 frames of S = 64 on it, a trial from an idle engine each."""
    build = Builder("walk_slots", variant, max_depth, seed, hold_chance=0, gap_chance=0)
    rng = build.rng
    largest = build.chain(layers=largest_chain_layers(build))
    looping = build.chain(layers=random_layers(build.scenario.variant, 6, rng), end="open")
    for trial in range(trials):
        build.frame(largest, rng.randrange(300, 901), counter=build.sets[0])
        for _ in range(2):
            build.frame(looping, rng.randrange(64, 101), counter=build.sets[1], flags=FLAG_DEPTH)
        plan[f"walk_x_{trial}"] = len(build.scenario.frames)
        build.frame(largest, 64, counter=build.sets[2])
        for _ in range(rng.randrange(3, 8)):
            build.frame(largest, 64, counter=build.sets[3])
        plan[f"walk_last_{trial}"] = len(build.scenario.frames)
    plan["trials"] = trials
    plan["walk_header"] = walked_header(build, largest)
    return build.scenario


EXTRA = {
    "ci": ci,
    "errors_descriptor": errors_descriptor,
    "burst_long": burst_long,
    "burst_stall": burst_stall,
    "few": few,
    "reset_core": reset_traffic("reset_core"),
    "reset_egress": reset_traffic("reset_egress"),
    "reset_ingress": reset_traffic("reset_ingress"),
    "reset_sram": reset_traffic("reset_sram"),
    "reset_qspi": reset_traffic("reset_qspi"),
    "flush_stopped": flush_stopped,
    "flush_marker": flush_marker,
    "retrain": long_frame_cut("retrain", (9000, 64, 200)),
    "clock_loss": long_frame_cut("clock_loss", (6000, 64, 200)),
    "rewrite": rewrite,
    "credit_lost": credit_lost,
    "credit_invented": credit_invented,
    "credit_withdraw": credit_withdraw,
    "stall_long": stall_long,
    "eg_fc_train": eg_fc_train("eg_fc_train"),
    "eg_fc_short": eg_fc_holds("eg_fc_short", 30),
    "eg_fc_dense": eg_fc_holds("eg_fc_dense", 20),
    "reset_egress_loaded": reset_egress_loaded,
    "reset_core_sweep": reset_trials("reset_core_sweep", 17, [(64, 201)], every_depth),
    "reset_core_third": reset_trials("reset_core_third", 7, [64, 64, 64], small_chains),
    "reset_core_updates": reset_core_updates,
    "reset_core_idle": reset_trials("reset_core_idle", 8, [(64, 101)], small_chains),
    "reset_core_stalled": reset_trials("reset_core_stalled", 6, [100], largest_chain),
    "reset_egress_paused": reset_trials("reset_egress_paused", 7, [64, 64, 64], small_chains),
    "rate_small": rate_fixed("rate_small", 64, 2000),
    "rate_slow": rate_fixed("rate_slow", 64, 2000),
    "rate_1600": rate_fixed("rate_1600", 1600, 120),
    "rate_9216": rate_fixed("rate_9216", 9216, 24),
    "rate_mix": rate_mix,
    "stages": stages,
    "scrub_race": scrub_race,
    "burst_header_small": rate_header("burst_header_small", lambda build: [smallest_layer(build)],
                                      64, 240),
    "rate_header_small": rate_header("rate_header_small", lambda build: [smallest_layer(build)],
                                     64, 2000),
    "rate_header_74": rate_header("rate_header_74", lambda build: [largest_layer(build)], 64, 2000),
    "rate_header_deep": rate_header("rate_header_deep",
                                    lambda build: [smallest_layer(build) for _ in range(6)],
                                    500, 400),
    "rate_header_mix": rate_header_mix,
    "header_limit": header_limit,
    "header_limit_change": header_limit_change,
    "header_limit_raise": header_limit_raise,
    "header_limit_reset_fc": header_limit_reset_fc,
    "rate_table_mixed": rate_table("rate_table_mixed", deep_small_layers, mixed=False),
    "rate_table_max": rate_table("rate_table_max",
                                 lambda build: random_layers(build.scenario.variant,
                                                             build.scenario.max_depth, build.rng,
                                                             largest=True),
                                 mixed=False),
    "rate_table_mixed_traffic": rate_table("rate_table_mixed_traffic", deep_small_layers,
                                           mixed=True),
    "rate_table_many": rate_table_many,
    "table_write_traffic": table_write_traffic,

    # Small headers under a larger linked chain
    "table_rate_phase": table_rate("table_rate_phase", smallest_layer, deep_small_layers,
                                   limit_kept=False, count=300),
    "table_rate_max": table_rate("table_rate_max", smallest_layer, largest_chain_layers,
                                 limit_kept=True, count=300),
    "rate_table_max_74": table_rate("rate_table_max_74", largest_layer, largest_chain_layers,
                                    limit_kept=True),
    "rate_table_max_fast": table_rate("rate_table_max_fast", smallest_layer, largest_chain_layers,
                                      limit_kept=True, fastest=True),

    # Admission faults at the largest header and under eg_fc
    "credit_largest": credit_largest("credit_largest"),
    "credit_largest_fast": credit_largest("credit_largest_fast", fastest=True, burst=12),
    "eg_fc_gap": eg_fc_gap("eg_fc_gap"),
    "eg_fc_rate20": eg_fc_rate("eg_fc_rate20", 20),
    "eg_fc_rate30": eg_fc_rate("eg_fc_rate30", 30),
    "table_rate_react20": table_rate("table_rate_react20", smallest_layer, largest_chain_layers,
                                     limit_kept=True, count=300, reaction=20),

    # Frame ends at the length cache's fall, and walks behind dropped walks
    "end_cache_fall": end_cache_fall,
    "end_early_bursts": end_early_bursts,
    "walk_slots": walk_slots,
}



def eg_fc_stop(name, every):
    """eg_fc_rate with a sender that stops 4 words after a pause rises at the pins and resumes
    2 words after it ends.

    A sender with the documented stop distance of 24 words sends through the short pauses that
    the holds bring, so only one that stops at once feels them. It still reacts in about 16 words.
    """
    rate = eg_fc_rate(name, every)

    def maker(variant, max_depth, seed):
        scenario = rate(variant, max_depth, seed)
        plan["sender_stop"] = 4
        plan["sender_restart"] = 2
        return scenario

    return maker


TRAIN_LONG_NS = 400000
TRAIN_PERIOD_NS = 31 * 1000 // 150


def eg_fc_train_long(name, high=(28, 28), low=(3, 3), stream=300):
    """Frame A of 9,216 bytes on a one-layer chain with three short frames behind it, the first
    of them (B) on the largest chain, under an eg_fc train of 400 us from 0.8 us after A's SOF.
    A second A follows with a stream of short frames on the largest and smaller chains.

    Each hold of the train lasts `high` words and each gap `low` words, drawn for every period
    between the two figures given. Each part draws its train's start within one period of
    28 + 3 words after 0.8 us. The sender keeps its documented reaction, stop distance and
    restart, and starts from the credits of an idle engine at the reset limit.
    """

    def maker(variant, max_depth, seed):
        build = Builder(name, variant, max_depth, seed, hold_chance=0, gap_chance=0)
        rng = build.rng
        small = build.chain(1)
        largest = build.chain(max_depth, largest=True)
        smaller = [build.chain(depth) for depth in range(1, min(max_depth, 3) + 1)]
        keep_limit(build, name)

        # Part one: A, then B on the largest chain and two more
        build.frame(small, 9216, counter=build.sets[0])
        build.frame(largest, rng.randrange(64, 265), counter=build.sets[1])
        for index in range(2):
            build.frame(rng.choice((small, largest)), rng.randrange(64, 265),
                        counter=build.sets[2 + index])
        plan["phase_a"] = len(build.scenario.frames)

        # Part two: A again, then the stream, half of it on the largest chain
        build.frame(small, 9216, counter=build.sets[0])
        for index in range(stream):
            head = largest if rng.random() < 0.5 else rng.choice(smaller)
            build.frame(head, rng.randrange(64, 265), counter=build.sets[index % 8])
        plan["phase_b"] = len(build.scenario.frames)

        plan["train_frame"] = 1
        plan["train_high_least"], plan["train_high_most"] = high
        plan["train_low_least"], plan["train_low_most"] = low
        plan["train_delay_ns"] = 800 + rng.randrange(TRAIN_PERIOD_NS)
        plan["train_second_delay_ns"] = 800 + rng.randrange(TRAIN_PERIOD_NS)
        plan["train_longest_ns"] = TRAIN_LONG_NS
        return build.scenario

    return maker


# One-word holds against a sender that stops at once, and long eg_fc trains
EXTRA.update({
    "eg_fc_stop20": eg_fc_stop("eg_fc_stop20", 20),
    "eg_fc_stop30": eg_fc_stop("eg_fc_stop30", 30),
    "eg_fc_train_long": eg_fc_train_long("eg_fc_train_long"),
    "eg_fc_train_drawn": eg_fc_train_long("eg_fc_train_drawn", high=(20, 40), low=(4, 10)),
})

def extra_maker(name):
    """Maker of a scenario here, also of those whose name carries figures."""
    return EXTRA.get(name) or eg_fc_gap(name)


def frame_lines(frames, prefix):
    """Write exp_frames-style index and byte files."""
    index_lines, byte_lines = [], []
    for frame in frames:
        index_lines.append(f"{frame.index} {int(frame.aborted)} {frame.header} {len(frame.data)} "
                           f"{len(byte_lines)}")
        byte_lines += [f"{value:02x}" for value in frame.data]
    gen_vectors.write_lines(prefix + "_frames.txt", index_lines)
    gen_vectors.write_lines(prefix + "_bytes.hex", byte_lines or ["00"])


def main(argv=None):
    parser = argparse.ArgumentParser(description="Write top-level testbench vectors.")
    parser.add_argument("--seed", type=int, required=True)
    parser.add_argument("--variant", choices=("label", "overlay"), required=True)
    parser.add_argument("--max-depth", type=int, choices=(6, 7), default=6)
    parser.add_argument("--scenario", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args(argv)

    # Split off a clock case, NAME.CASE, which only the scenarios here take
    base, _, clock_case = args.scenario.partition(".")
    maker = extra_maker(base)
    if clock_case and (maker is None or clock_case not in CLOCK_CASES):
        print(f"vectors: no clock case {clock_case} for {base}", file=sys.stderr)
        return 1

    # Generate the model's files, registering our scenarios first
    common = ["--seed", str(args.seed), "--variant", args.variant,
              "--max-depth", str(args.max_depth), "--scenario", args.scenario, "--out", args.out]
    captured = {}
    if maker is not None:
        def keep(variant, max_depth, seed):
            captured["scenario"] = maker(variant, max_depth, seed)
            if clock_case:
                pin_clocks(CLOCK_CASES[clock_case])
                if "sender_reaction" in plan and base not in REACTION_KEPT:
                    plan["sender_reaction"] = CASE_REACTION

                # Judge every window of a header rate run
                if "header_limit" in plan:
                    plan.setdefault("window_frames", WINDOW_FRAMES)
                    plan.setdefault("window_from", max(plan.get("measure_from", 0), WINDOW_FROM))
            return captured["scenario"]
        scenarios.SCENARIOS[args.scenario] = keep
        status = gen_vectors.main(common)
    elif args.scenario in scenarios.SCENARIOS:
        status = subprocess.call([sys.executable, os.path.join(model_dir, "gen_vectors.py")]
                                 + common)
        captured["scenario"] = scenarios.make_scenario(args.scenario, args.variant,
                                                       args.max_depth, args.seed)
    else:
        print(f"vectors: unknown scenario {args.scenario}", file=sys.stderr)
        return 1
    if status:
        return status
    scenario = captured["scenario"]

    # Rerun the model for the byte-level files
    engine = Engine(scenario.variant, scenario.max_depth, scenario.table)
    result = engine.process(scenario.frames, scenario.sender)
    frame_lines(result.egress, os.path.join(args.out, "exp"))
    lines = []
    for index, frame in enumerate(scenario.frames):
        descriptor = frame.descriptor
        lines.append(f"{index} {frame.flags} {descriptor.length} {descriptor.counter} "
                     f"{descriptor.head} {ingress_word_count(len(frame.data) - 8)}")
    gen_vectors.write_lines(os.path.join(args.out, "frames.txt"), lines)

    # Rewritten table and the accesses that swap one row
    if "rewrite_pointer" in plan:
        pointer = plan.pop("rewrite_pointer")
        entry = plan.pop("rewrite_entry")
        new_table = TableImage()
        new_table.coded = list(scenario.table.coded)
        new_table.write(pointer, entry)
        new_raw = new_table.loads[-1][1]
        old_raw = next(raw for where, raw, _ in scenario.table.loads if where == pointer)
        alternate = Engine(scenario.variant, scenario.max_depth, new_table).process(scenario.frames)
        frame_lines(alternate.egress, os.path.join(args.out, "alt"))
        swaps = entry_writes(pointer, new_raw) + entry_writes(pointer, old_raw)
        gen_vectors.write_lines(os.path.join(args.out, "rewrite.txt"),
                                gen_vectors.access_lines(swaps))
        plan["rewrite_row"] = pointer

        # Scrubber race: the new entry staged without its commit, and the old
        # entry committed with one correctable bit flipped for the scrubber
        if args.scenario == "scrub_race":
            staging = [access for access in entry_writes(pointer, new_raw)
                       if access.op == OP_WRITE and access.address != TABLE_COMMIT]
            gen_vectors.write_lines(os.path.join(args.out, "race_new.txt"),
                                    gen_vectors.access_lines(staging))
            flipped = entry_writes(pointer, old_raw, flip_mask(3, 17))
            gen_vectors.write_lines(os.path.join(args.out, "race_old.txt"),
                                    gen_vectors.access_lines(flipped))

        # Staging of each version of the shared entry, committed by the testbench
        if args.scenario == "table_write_traffic":
            for name, raw in (("stage_new.txt", new_raw), ("stage_old.txt", old_raw)):
                staging = [access for access in entry_writes(pointer, raw)
                           if access.op == OP_WRITE and access.address != TABLE_COMMIT]
                gen_vectors.write_lines(os.path.join(args.out, name),
                                        gen_vectors.access_lines(staging))

    plan.setdefault("phase_a", len(scenario.frames))
    plan.setdefault("phase_b", len(scenario.frames))
    plan.setdefault("loose_set", -1)
    gen_vectors.write_lines(os.path.join(args.out, "plan.txt"),
                            [f"{name} {value}" for name, value in sorted(plan.items())])
    return 0


if __name__ == "__main__":
    sys.exit(main())
