"""Engine model tests"""

import random

import pytest

from encap.const import (DROP_CRC, DROP_DEPTH, DROP_ECC, DROP_FLUSH, DROP_LENGTH, DROP_MISMATCH,
                         DROP_NONE, DROP_POINTER, latency_budget, credit_charge, idle_credits)
from encap.descriptor import Descriptor
from encap.entries import LabelEntry, make_pointer
from encap.headers import build_header
from encap.link import FLAG_UNCHARGED, crc_good, make_ingress_frame
from encap.model import Engine, SenderFaults
from encap.table import TableImage, flip_mask, random_layers


def setup(variant="overlay", max_depth=6, depth=3, seed=1, **chain):
    rng = random.Random(seed)
    table = TableImage()
    layers = random_layers(variant, depth, rng)
    head = table.add_chain(layers, rng, **chain)
    return rng, table, head, layers


def frame(head, length=100, counter=5, **faults):
    descriptor = Descriptor(head=head, length=length, counter=counter, entropy=0x4321, tclass=3)
    return make_ingress_frame(descriptor, bytes((index * 3) & 0xFF for index in range(length - 4)),
                              **faults)


@pytest.mark.parametrize("variant", ["label", "overlay"])
def test_good_frame(variant):
    _, table, head, layers = setup(variant)
    sent = frame(head, 200)
    result = Engine(variant, 6, table).process([sent])
    header = build_header(variant, layers, sent.descriptor)
    egress, = result.egress
    assert not egress.aborted
    assert egress.data[:len(header)] == header
    assert egress.data[len(header):-4] == sent.data[8:8 + 196]
    assert crc_good(egress.data)
    assert len(egress.data) == len(header) + 200
    assert result.drops == [0] * 8
    counter = result.counters[5]
    assert (counter.packets, counter.in_bytes, counter.out_bytes) == (1, 200, len(header) + 200)


def test_order_and_counters():
    _, table, head, layers = setup()
    frames = [frame(head, 64 + index, counter=index % 3) for index in range(12)]
    result = Engine("overlay", 6, table).process(frames)
    assert [egress.index for egress in result.egress] == list(range(12))
    header = len(build_header("overlay", layers, frames[0].descriptor))
    for counter_set in range(3):
        sizes = [64 + index for index in range(12) if index % 3 == counter_set]
        counter = result.counters[counter_set]
        assert counter.packets == 4
        assert counter.in_bytes == sum(sizes)
        assert counter.out_bytes == sum(sizes) + 4 * header


@pytest.mark.parametrize("faults, cause", [
    (dict(bad_crc=True), DROP_CRC),
    (dict(eof_delta=-1), DROP_MISMATCH),
    (dict(eof_delta=-40), DROP_MISMATCH),
    (dict(eof_delta=3), DROP_MISMATCH),
    (dict(abort_words=6), DROP_FLUSH),
])
def test_aborted_frames(faults, cause):
    _, table, head, layers = setup()
    sent = frame(head, 150, **faults)
    result = Engine("overlay", 6, table).process([frame(head), sent, frame(head)])
    assert [egress.aborted for egress in result.egress] == [False, True, False]
    aborted = result.egress[1]
    header = build_header("overlay", layers, sent.descriptor)
    assert aborted.data.startswith(header)
    assert sent.data[8:].startswith(aborted.data[len(header):]) or faults.get("eof_delta", 0) > 0
    assert len(aborted.data) <= len(header) + 146
    assert result.drops[cause] == 1 and sum(result.drops) == 1
    assert result.counters[5].packets == 2


@pytest.mark.parametrize("length", [63, 20, 9217, 16383])
def test_length_drop(length):
    _, table, head, _ = setup()
    result = Engine("overlay", 6, table).process([frame(head, length, counter=9)])
    assert result.egress == [] and result.drops[DROP_LENGTH] == 1
    assert 9 not in result.counters and 9 in result.touched_sets


def test_length_limits_accepted():
    _, table, head, _ = setup()
    result = Engine("overlay", 6, table).process([frame(head, 64), frame(head, 9216)])
    assert len(result.egress) == 2 and result.drops == [0] * 8


def test_single_errors_corrected_and_counted():
    rng = random.Random(2)
    table = TableImage()
    heads = [table.add_chain(random_layers("label", 2, rng), rng, flips={0: flip_mask(word, bit)})
             for word, bit in ((0, 3), (0, 70), (4, 71), (7, 0))]
    clean = TableImage()
    for pointer, raw, _ in table.loads:
        clean.write(pointer, raw)
    frames = [frame(head) for head in heads for _ in range(2)]
    result = Engine("label", 6, table).process(frames)
    reference = Engine("label", 6, clean).process(frames)
    assert [egress.data for egress in result.egress] == [egress.data for egress in reference.egress]
    assert result.ecc_corrected == 8 and reference.ecc_corrected == 0


def test_double_error_drops():
    rng, table, head, _ = setup(depth=3, flips={2: flip_mask(6, 1, 2)})
    result = Engine("overlay", 6, table).process([frame(head), frame(head, bad_crc=True)])
    assert result.egress == []
    assert result.drops[DROP_ECC] == 2 and result.drops[DROP_CRC] == 0


def test_invalid_pointers():
    rng, table, head, _ = setup(depth=2, end="pointer")
    frames = [frame(head), frame(make_pointer(6, 0)), frame(make_pointer(7, 100))]
    result = Engine("overlay", 6, table).process(frames)
    assert result.egress == [] and result.drops[DROP_POINTER] == 3


@pytest.mark.parametrize("max_depth", [6, 7])
def test_depth(max_depth):
    rng = random.Random(5)
    table = TableImage()
    heads = {depth: table.add_chain(random_layers("label", depth, rng), rng) for depth in (6, 7, 8)}
    loop = table.add_chain(random_layers("label", 1, rng), rng, end="open")
    frames = [frame(heads[6]), frame(heads[7]), frame(heads[8]), frame(loop)]
    result = Engine("label", max_depth, table).process(frames)
    assert [egress.index for egress in result.egress] == ([0] if max_depth == 6 else [0, 1])
    assert result.drops[DROP_DEPTH] == (3 if max_depth == 6 else 2)


def test_unloaded_entries_read_as_zero():
    # An all-zero entry is a valid code word with next 0 and no last flag
    table = TableImage()
    result = Engine("label", 6, table).process([frame(make_pointer(3, 3))])
    assert result.drops[DROP_DEPTH] == 1


def test_walk_entries_in_order():
    rng = random.Random(9)
    table = TableImage()
    layers = [LabelEntry(label=10 + index) for index in range(4)]
    head = table.add_chain(layers, rng)
    walk = Engine("label", 6, table).walk(head)
    assert walk.cause == DROP_NONE
    assert [LabelEntry.decode(raw).label for raw in walk.entries] == [10, 11, 12, 13]


def test_corrections_counted_per_entry():
    rng = random.Random(6)
    table = TableImage()
    layers = random_layers("overlay", 2, rng)
    head = table.add_chain(layers, rng, flips={1: flip_mask(2, 9)})
    table.coded[head] ^= flip_mask(0, 30) | flip_mask(5, 66)
    result = Engine("overlay", 6, table).process([frame(head)])
    assert len(result.egress) == 1 and not result.egress[0].aborted
    assert result.ecc_corrected == 2


def test_length_drop_reads_no_entry():
    rng, table, head, _ = setup(depth=2, flips={0: flip_mask(1, 1)})
    result = Engine("overlay", 6, table).process([frame(head, 9217), frame(head, 63)])
    assert result.drops[DROP_LENGTH] == 2 and result.ecc_corrected == 0


def test_uncharged_frame_leaves_no_trace():
    _, table, head, _ = setup("overlay")
    frames = [frame(head, 100), frame(head, 120, flags=FLAG_UNCHARGED), frame(head, 140)]
    result = Engine("overlay", 6, table).process(frames, SenderFaults(invented=1))
    assert [egress.index for egress in result.egress] == [0, 2]
    assert result.outcomes[1].uncharged
    assert result.drops == [0] * 8
    assert result.counters[5].packets == 2
    assert result.uncharged == 1 and result.uncharged_max == 1 and result.credits_lost == 0


def test_sender_faults_set_the_credit_registers():
    _, table, head, _ = setup("label")
    result = Engine("label", 6, table).process([frame(head)], SenderFaults(lost=8, invented=2))
    assert result.credits_lost == 8
    assert result.uncharged == 0 and result.uncharged_max == 2
    assert len(result.egress) == 1
    with pytest.raises(ValueError):
        Engine("label", 6, table).process([frame(head, flags=FLAG_UNCHARGED)], SenderFaults())


@pytest.mark.parametrize("variant, max_depth, charge, budget, idle", [
    ("label", 6, 8, 197, 8), ("label", 7, 8, 190, 8),
    ("overlay", 6, 57, 194, 4), ("overlay", 7, 66, 187, 3)])
def test_credit_figures(variant, max_depth, charge, budget, idle):
    assert credit_charge(variant, max_depth) == charge
    assert latency_budget(variant, max_depth) == budget
    assert idle_credits(variant, max_depth) == idle
