"""Stack walk model tests"""

import random

from model import poseidon2, smt


def random_rows(seed):
    generator = random.Random(seed)
    return [[generator.randrange(poseidon2.P) for _ in range(8)] for _ in range(smt.DEPTH)]


def random_value(generator):
    return [generator.randrange(poseidon2.P) for _ in range(8)]


def interleaved_beats(leaves, generator):
    """Keep each context in key order but mix the contexts at random."""
    queues = {c: sorted(k for k in leaves if smt.context_of(k) == c) for c in range(smt.CONTEXTS)}
    beats = []
    while any(queues.values()):
        context = generator.choice([c for c in queues if queues[c]])
        key = queues[context].pop(0)
        beats += smt.update_beats(key, leaves[key])
    return beats + [smt.flush_beat()]


def clustered_keys(generator, count):
    keys = set()
    while len(keys) < count:
        base = generator.getrandbits(64)
        keys.add(base)
        keys.add(base ^ (1 << generator.randrange(12)))
    return keys


def test_walk_matches_plain_tree():
    for seed in range(4):
        print(f"walk: random batch, seed {seed}")
        generator = random.Random(seed)
        rows = random_rows(100 + seed)
        keys = clustered_keys(generator, 12) if seed % 2 else {generator.getrandbits(64) for _ in range(10)}
        leaves = {key: random_value(generator) for key in keys}
        walk = smt.run(interleaved_beats(leaves, generator), rows)
        root, nodes = smt.plain_tree(leaves, rows)
        assert walk.roots == [root]
        assert walk.egress_by_context() == nodes
        assert walk.errors == {"frame": 0, "canonical": 0, "order": 0}


def test_consistent_defaults_give_empty_root():
    print("walk: flush of an empty batch with consistent defaults gives D[0]")
    depth_defaults = smt.consistent_defaults([0] * 8)
    walk = smt.run([smt.flush_beat()], smt.defaults_rows(depth_defaults))
    assert walk.roots == [depth_defaults[0]]
    assert [(beat.context, beat.depth, beat.last) for beat in walk.egress] == [(0, 1, 0), (2, 1, 0), (0, 0, 1)]


def test_defaults_row_zero_holds_depth_64():
    print("defaults: D[64] in row 0 is the sibling of a lone leaf")
    rows = random_rows(7)
    key, value = 4, [1] * 8
    walk = smt.run(smt.update_beats(key, value) + [smt.flush_beat()], rows)
    first_fold = walk.compressions[0][1]
    assert first_fold.depth == 63
    assert first_fold.left == poseidon2.leaf_hash(key, value)
    assert first_fold.right == rows[0]
    depth_defaults = [[d] * 8 for d in range(smt.DEPTH + 1)]
    assert smt.defaults_rows(depth_defaults)[0] == [64] * 8


def test_keys_4_5_8_in_one_context():
    print("walk: keys 4, 5, 8 push at depth 64 and read it back at once")
    rows = random_rows(8)
    generator = random.Random(8)
    leaves = {key: random_value(generator) for key in (4, 5, 8)}
    beats = []
    for key in (4, 5, 8):
        beats += smt.update_beats(key, leaves[key])
    walk = smt.run(beats, rows)
    steps = walk.compressions[0]
    assert [step.depth for step in steps] == [64, 64, 63, 62, 61, 64]
    assert steps[2].left == poseidon2.leaf_hash(4, leaves[4])
    assert steps[2].right == poseidon2.leaf_hash(5, leaves[5])
    assert steps[3].right == rows[63]
    assert steps[4].left == rows[62]
    root, nodes = smt.plain_tree(leaves, rows)
    walk.flush()
    assert walk.roots == [root]
    assert walk.egress_by_context() == nodes


def test_key_zero_first_after_reset():
    print("order: key 0 is taken as the first key after reset")
    rows = random_rows(9)
    value = [3] * 8
    beats = smt.update_beats(7, value) + [smt.RESET] + smt.update_beats(0, value)
    walk = smt.run(beats, rows)
    assert walk.errors["order"] == 0
    assert len(walk.compressions[0]) == 1
    assert walk.compressions[0][0].result == poseidon2.leaf_hash(0, value)


def test_flush_then_smaller_key():
    print("order: a batch may start below the last key of the one before")
    rows = random_rows(10)
    generator = random.Random(10)
    first = {0x40: random_value(generator), 0x80: random_value(generator)}
    second = {0x10: random_value(generator)}
    beats = []
    for key in sorted(first):
        beats += smt.update_beats(key, first[key])
    beats.append(smt.flush_beat())
    beats += smt.update_beats(0x10, second[0x10]) + [smt.flush_beat()]
    walk = smt.run(beats, rows)
    assert walk.errors["order"] == 0
    assert walk.roots == [smt.plain_tree(first, rows)[0], smt.plain_tree(second, rows)[0]]


def test_error_rules():
    print("errors: frame, canonical and order, one count a dropped packet")
    rows = random_rows(11)
    good = [5] * 8
    bad = [5] * 7 + [poseidon2.P]
    cases = [
        ("lone key beat", [smt.IngressBeat(1, 0, 1)], "frame"),
        ("three beats", [smt.key_beat(1), smt.key_beat(2), smt.value_beat(good)], "frame"),
        ("flush inside a packet", [smt.key_beat(1), smt.flush_beat()], "frame"),
        ("flush beat without tlast", [smt.IngressBeat(0, 1, 0), smt.value_beat(good)], "frame"),
        ("bad value in a bad frame", [smt.key_beat(1), smt.key_beat(1), smt.value_beat(bad)], "frame"),
        ("element equal to p", smt.update_beats(1, bad), "canonical"),
        ("bit 31 set", [smt.key_beat(1), smt.IngressBeat(1 << 31, 0, 1)], "canonical"),
        ("bad value and bad order", smt.update_beats(0x30, good) + smt.update_beats(0x20, bad), "canonical"),
        ("repeated key", smt.update_beats(0x30, good) * 2, "order"),
        ("smaller key", smt.update_beats(0x30, good) + smt.update_beats(0x20, good), "order"),
    ]
    for name, beats, kind in cases:
        print(f"errors: {name}")
        walk = smt.run(beats, rows)
        expected = {"frame": 0, "canonical": 0, "order": 0}
        expected[kind] = 1
        assert walk.errors == expected, name


def test_dropped_update_changes_nothing():
    print("errors: a dropped update leaves the walk as it was")
    rows = random_rows(12)
    good = [9] * 8
    clean = smt.update_beats(0x30, good) + smt.update_beats(0x31, good) + [smt.flush_beat()]
    noisy = (smt.update_beats(0x30, good) + smt.update_beats(0x10, good)
             + smt.update_beats(0x31, [poseidon2.P] * 8) + [smt.key_beat(0x32)] * 2
             + [smt.value_beat(good)] + smt.update_beats(0x31, good) + [smt.flush_beat()])
    assert smt.run(noisy, rows).egress == smt.run(clean, rows).egress


def test_other_context_keeps_its_own_order():
    print("order: each context checks against its own previous key")
    rows = random_rows(13)
    good = [2] * 8
    beats = smt.update_beats((1 << 62) | 0x50, good) + smt.update_beats(0x10, good)
    assert smt.run(beats, rows).errors["order"] == 0


def test_update_cost():
    print("walk: an update costs 64 - s compressions, a flush fold 62")
    rows = random_rows(14)
    generator = random.Random(14)
    keys = sorted({generator.getrandbits(62) for _ in range(6)})
    beats = []
    for key in keys:
        beats += smt.update_beats(key, [1] * 8)
    walk = smt.run(beats + [smt.flush_beat()], rows)
    expected = 1 + sum(64 - smt.shared_prefix(k, q) for q, k in zip(keys, keys[1:])) + 62 + 2
    assert len(walk.compressions[0]) == expected
    assert len(walk.compressions[2]) == 1
