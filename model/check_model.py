#!/usr/bin/env python3
"""Reference model checks.

Usage: python3 model/check_model.py
"""

import contextlib
import io
import random
import sys
from pathlib import Path

import tte_model
from image_builder import Leaf, Split, Tree, build_image, expected_reads
from tte_model import (ERROR_IMAGE, ERROR_LENGTH, ERROR_MARKER, ERROR_RANGE, ERROR_WALK, MISSING, PAIR_WORDS,
                       RECORDS, WALK_LIMIT, Config, Engine, LeafRecord, ModelError, NodeRecord, argmax,
                       cluster_sums, evaluate, final_scores, goes_right, header, load_case, node_header, node_packets,
                       pack_pair, pack_record, result_beat, sample_beats, sample_header, sample_packet, to_signed,
                       unpack_pair, unpack_record, unpack_result)

CASES = Path(__file__).resolve().parent.parent / "tests" / "cases"
WALK_ERROR_SAMPLES = {"loop": [3, 7, 8], "limit": [16, 17]}

results = {"passed": 0, "failed": 0}


def expect(name, got, wanted):
    if got == wanted:
        results["passed"] += 1
        print(f"ok    {name}")
    else:
        results["failed"] += 1
        shown = [f"{value:#x}" if isinstance(value, int) and abs(value) > 255 else repr(value) for value in (got, wanted)]
        print(f"FAIL  {name}: got {shown[0]}, expected {shown[1]}")


def raises(name, action):
    try:
        action()
    except ModelError:
        results["passed"] += 1
        print(f"ok    {name}")
        return
    results["failed"] += 1
    print(f"FAIL  {name}: no error raised")


# Records

def check_records():
    expect("node record", pack_record(NodeRecord(3, 10, 1, 5)), 0x0C2A0280)
    expect("node record, top fields", pack_record(NodeRecord(31, -1, 0, 1023)), 0x7FFDFF80)
    expect("leaf record", pack_record(LeafRecord(2, -5)), 0x8002FFFB)
    expect("leaf record, largest score", pack_record(LeafRecord(7, 32767)), 0x80077FFF)
    expect("leaf record, smallest score", pack_record(LeafRecord(0, -32768)), 0x80008000)
    expect("node ignores bits 6:0", unpack_record(0x0C2A02FF), NodeRecord(3, 10, 1, 5))
    expect("leaf ignores bits 30:19", unpack_record(0xFFFAFFFB), LeafRecord(2, -5))
    expect("pair word", pack_pair(0x8002FFFB, 0x0C2A0280), 0x0C2A02808002FFFB)
    expect("pair halves", unpack_pair(0x0C2A02808002FFFB), (0x8002FFFB, 0x0C2A0280))
    raises("score out of range", lambda: pack_record(LeafRecord(0, 32768)))
    raises("child out of range", lambda: pack_record(NodeRecord(0, 0, 0, 1024)))


# Walks and sums

def hand_image():
    """Cluster 0: tree 0 splits on x[3] at 10, tree 1 is a leaf. Cluster 2 adds -200 to class 1."""
    split = pack_record(NodeRecord(3, 10, 1, 1))
    image = [[0] * PAIR_WORDS for _ in range(4)]
    image[0][0] = pack_pair(split, pack_record(LeafRecord(1, 7)))
    image[0][1] = pack_pair(pack_record(LeafRecord(2, -5)), pack_record(LeafRecord(1, 100)))
    image[1][0] = pack_pair(pack_record(LeafRecord(0, 0)), 0)
    image[2][0] = pack_pair(pack_record(LeafRecord(1, -200)), 0)
    image[3][0] = pack_pair(pack_record(LeafRecord(6, 0)), 0)
    return image


def sample_with(value):
    features = [0] * 32
    features[3] = value
    return features


def check_walks():
    image = hand_image()
    boosted = Config(mode=0, classes=8, trees=[2, 1, 1, 1])
    forest = Config(mode=1, classes=8, trees=[2, 1, 1, 1])

    expect("boosted, x equal to threshold goes right",
           final_scores(image, boosted, sample_with(10)), [0, -93, 0, 0, 0, 0, 0, 0])
    expect("forest, x equal to threshold goes left",
           final_scores(image, forest, sample_with(10)), [0, -193, -5, 0, 0, 0, 0, 0])
    expect("below threshold goes left", final_scores(image, boosted, sample_with(9)), [0, -193, -5, 0, 0, 0, 0, 0])
    expect("missing takes default right", final_scores(image, forest, sample_with(MISSING)),
           [0, -93, 0, 0, 0, 0, 0, 0])
    expect("tie at 0 gives class 0", evaluate(image, boosted, sample_with(10)), (0, 0, False))
    expect("forest result", evaluate(image, forest, sample_with(10)), (0, 0, False))

    # only tree 0 of each cluster
    only = Config(mode=1, classes=3, trees=[1, 1, 1, 1])
    expect("TREES limits the walk", final_scores(image, only, sample_with(10)), [0, -200, -5, 0, 0, 0, 0, 0])
    # three classes, every sum negative
    negative = [[0] * PAIR_WORDS for _ in range(4)]
    for cluster in range(4):
        negative[cluster][0] = pack_pair(pack_record(LeafRecord(0, -30)), pack_record(LeafRecord(1, -20)))
        negative[cluster][1] = pack_pair(pack_record(LeafRecord(2, -50)), 0)
    expect("all negative, unused classes ignored", evaluate(negative, Config(0, 3, [3] * 4), sample_with(0)),
           (1, -80, False))
    expect("all negative, eight classes", evaluate(negative, Config(0, 8, [3] * 4), sample_with(0)), (3, 0, False))

    # a node whose child is its own pair never ends
    loop = [[0] * PAIR_WORDS for _ in range(4)]
    for cluster in range(4):
        loop[cluster][0] = pack_pair(pack_record(NodeRecord(0, 0, 0, 0)), 0)
    expect("walk without a leaf", evaluate(loop, Config(0, 8, [1, 1, 1, 1]), sample_with(0)), (0, 0, True))


def check_widths():
    expect("28-bit sum wraps", to_signed(1 << 27, 28), -(1 << 27))
    full = [[pack_pair(pack_record(LeafRecord(0, -32768)), pack_record(LeafRecord(0, -32768)))] * PAIR_WORDS
            for _ in range(4)]
    expect("2,048 smallest leaves in four clusters", final_scores(full, Config(0, 1, [2048] * 4), [0] * 32)[0],
           -268435456)
    top = [[pack_pair(pack_record(LeafRecord(3, 32767)), pack_record(LeafRecord(3, 32767)))] * PAIR_WORDS
           for _ in range(4)]
    expect("2,048 largest leaves in four clusters", evaluate(top, Config(0, 4, [2048] * 4), [0] * 32),
           (3, 268427264, False))


def check_argmax():
    expect("lowest index on a tie", argmax([5, 9, 9, 1, 0, 0, 0, 0], 4), 1)
    expect("equal negatives", argmax([-3, -3, 0, 0, 0, 0, 0, 0], 2), 0)
    expect("one class", argmax([-50, 9, 9, 9, 9, 9, 9, 9], 1), 0)
    expect("above CLASSES never chosen", argmax([-10, -5, 0, 0, 0, 0, 0, 99], 2), 1)


# Walk limit

# A lane ends its sample after 16,384 reads without a leaf, counted over its
# eight threads, while the model flags a sample when one of its walks reads a
# record twice. The two rules agree on every image.
#
# In a well-formed image no record is reached again from itself, so a walk
# reads distinct records and ends within 2,048 reads. Between two leaves a
# lane reads only for the walks in its eight threads, and these start at eight
# different roots. The next record depends only on the record and the sample,
# so where one root lies on another walk, its own walk is the rest of that
# walk, and two roots cannot each lie on the other's walk. Counting each
# record once for every walk that reads it, the eight roots are read at most
# 8 + 28 times instead of 64, so the eight walks sum to at most
# 8 x 2,048 - 28 = 16,356 reads, which is below the limit. The chain image
# below reaches that sum.
#
# A walk that reads a record twice repeats the same records forever. Its
# thread never reaches a leaf, the other trees of the cluster end or loop as
# well, and from then on the count only rises, so the lane reaches the limit.
# Reading one pair word twice is not a loop, because a walk can read both
# records of a pair.

def lane_limited(words, trees, features, forest):
    """Walk a cluster's trees as a lane does, eight threads taking turns, and
    return True when the count of reads since the last leaf reaches the limit."""
    threads = []
    next_tree = 0
    count = 0
    while True:
        while len(threads) < 8 and next_tree < trees:
            threads.append((next_tree >> 1, next_tree & 1))
            next_tree += 1
        if not threads:
            return False
        for index, (address, side) in enumerate(threads):
            record = unpack_record(unpack_pair(words[address])[side])
            if isinstance(record, LeafRecord):
                count = 0
                threads[index] = None
                continue
            count += 1
            if count >= WALK_LIMIT:
                return True
            threads[index] = (record.child, int(goes_right(record, features[record.feature], forest)))
        threads = [thread for thread in threads if thread is not None]


def endless(words, tree, features, forest):
    """Return True when the walk of `tree` reads some record twice."""
    seen = set()
    address, side = tree >> 1, tree & 1
    while (address, side) not in seen:
        seen.add((address, side))
        record = unpack_record(unpack_pair(words[address])[side])
        if isinstance(record, LeafRecord):
            return False
        address, side = record.child, int(goes_right(record, features[record.feature], forest))
    return True


def chain_image():
    """Return a cluster image in which every record leads to the next and record 2,047 is a leaf.

    With every feature 0, a node goes left below threshold 127 and right at
    threshold -128, so tree t reads 2,048 - t records.
    """
    words = []
    for address in range(PAIR_WORDS):
        left = NodeRecord(0, -128, 1, address)
        right = NodeRecord(0, 127, 0, address + 1) if address < PAIR_WORDS - 1 else LeafRecord(2, 9)
        words.append(pack_pair(pack_record(left), pack_record(right)))
    return words


def check_walk_limit(lanes=True):
    zero = [0] * 32

    # the longest well-formed walks in one lane
    chain = chain_image()
    lengths = []
    for tree in range(8):
        trace = []
        lengths.append(len(trace) if tte_model.walk(chain, tree, zero, False, trace) is not None else None)
    expect("chain walks end", lengths, [RECORDS - tree for tree in range(8)])
    expect("chain walks read pair words twice", len(set(tte_model_trace(chain, 0))), PAIR_WORDS)
    expect("eight chain walks read 16,356 records", sum(lengths), 8 * RECORDS - 28)
    expect("eight chain walks stay below the limit", sum(lengths) < WALK_LIMIT, True)
    expect("chain in the lane rule", lane_limited(chain, 8, zero, False), False)
    expect("chain gives no walk error", evaluate([chain] * 4, Config(0, 3, [8] * 4), zero), (2, 288, False))

    # a record read again from the other record of its pair
    words = [0] * PAIR_WORDS
    words[0] = pack_pair(pack_record(NodeRecord(0, 127, 0, 1)), 0)
    words[1] = pack_pair(pack_record(NodeRecord(1, -128, 1, 1)), pack_record(LeafRecord(4, 5)))
    expect("pair word read twice ends", tte_model.walk(words, 0, zero, False), LeafRecord(4, 5))
    words[1] = pack_pair(pack_record(NodeRecord(1, 127, 0, 1)), pack_record(LeafRecord(4, 5)))
    expect("record read twice never ends", tte_model.walk(words, 0, zero, False), None)
    expect("lane rule on the same loop", lane_limited(words, 1, zero, False), True)

    # a loop in one cluster of four
    image = [[pack_pair(pack_record(LeafRecord(1, 50)), pack_record(LeafRecord(1, 60)))] + [0] * (PAIR_WORDS - 1)
             for _ in range(4)]
    image[2] = words
    config = Config(0, 8, [2, 2, 1, 2])
    expect("one looping cluster flags the sample", evaluate(image, config, zero), (0, 0, True))
    expect("sample that misses the loop", evaluate(image, config, [127] + [0] * 31), (1, 330, False))
    expect("sample that leaves the looping pair", evaluate(image, config, [0, 127] + [0] * 30), (1, 330, False))

    # random images, with and without a loop that a sample reaches
    rng = random.Random(11)
    flagged = disagreements = lane_disagreements = 0
    for round_index in range(60):
        forest = bool(round_index & 1)
        trees = [Tree(cls=index % 4, root=random_tree(rng, index % 4, 6)) for index in range(24)]
        built = build_image(trees, forest=forest)
        config = Config(mode=int(forest), classes=4, trees=built.trees)
        samples = [[MISSING if rng.random() < 0.1 else rng.randint(-127, 127) for _ in range(32)]
                   for _ in range(6)]
        if round_index % 3:
            inject_loop(rng, built.words, samples[0], forest)
        for features in samples:
            want = any(endless(built.words[cluster], tree, features, forest)
                       for cluster in range(4) for tree in range(built.trees[cluster]))
            lane = lanes and any(lane_limited(built.words[cluster], built.trees[cluster], features, forest)
                                 for cluster in range(4))
            got = evaluate(built.words, config, features)[2]
            flagged += got
            disagreements += got != want
            lane_disagreements += lanes and lane != want
        if round_index % 3:
            expect(f"injected loop flags its sample, round {round_index}",
                   evaluate(built.words, config, samples[0])[2], True)
    expect("model and record-repeat rule agree", disagreements, 0)
    expect("lane rule and record-repeat rule agree", lane_disagreements, 0)
    print(f"      {flagged} of 360 random samples flagged")

    # the committed cases
    for folder in sorted(CASES.iterdir()):
        if not (folder / "count.hex").exists():
            continue
        suffixes = [""] + (["_b"] if (folder / "image_b.hex").exists() else [])
        for suffix in suffixes:
            config, image, _, samples, expected = load_case(folder, suffix)
            errors = [index for index, (_, features) in enumerate(samples) if evaluate(image, config, features)[2]]
            marked = [index for index, beat in enumerate(expected) if unpack_result(beat)[3]]
            wanted = WALK_ERROR_SAMPLES.get(folder.name, [])
            expect(f"case {folder.name}{suffix} walk errors", (errors, marked), (wanted, wanted))


def tte_model_trace(words, tree):
    trace = []
    tte_model.walk(words, tree, [0] * 32, False, trace)
    return trace


def inject_loop(rng, words, features, forest):
    """Turn a node on some walk of `features` back to an earlier record of that walk."""
    while True:
        cluster = rng.randrange(4)
        tree = rng.randrange(2)
        path = []
        address, side = tree >> 1, tree & 1
        while True:
            record = unpack_record(unpack_pair(words[cluster][address])[side])
            path.append((address, side, record))
            if isinstance(record, LeafRecord):
                break
            address, side = record.child, int(goes_right(record, features[record.feature], forest))
        for later in range(len(path) - 2, 0, -1):
            address, side, record = path[later]
            direction = int(goes_right(record, features[record.feature], forest))
            targets = [earlier for earlier in range(later + 1) if path[earlier][1] == direction]
            if targets:
                target = path[rng.choice(targets)][0]
                halves = list(unpack_pair(words[cluster][address]))
                halves[side] = pack_record(NodeRecord(record.feature, record.threshold, record.default_right, target))
                words[cluster][address] = pack_pair(*halves)
                return


def check_lane_rule():
    for name in ("loop", "limit", "short", "workload"):
        config, image, _, samples, _ = load_case(CASES / name)
        disagreements = 0
        for _, features in samples:
            for cluster in range(4):
                model = cluster_sums(image[cluster], config.trees[cluster], features, config.mode == 1) is None
                lane = lane_limited(image[cluster], config.trees[cluster], features, config.mode == 1)
                disagreements += model != lane
        expect(f"lane rule on case {name}", disagreements, 0)


# Models without the walk limit

def walk_without_limit(words, tree, features, forest, trace=None):
    address, side = tree >> 1, tree & 1
    for _ in range(RECORDS):
        record = unpack_record(unpack_pair(words[address])[side])
        if isinstance(record, LeafRecord):
            return record
        address, side = record.child, int(goes_right(record, features[record.feature], forest))
    raise ModelError(f"tree {tree} does not reach a leaf")


def walk_pair_limit(words, tree, features, forest, trace=None):
    address, side = tree >> 1, tree & 1
    for _ in range(PAIR_WORDS):
        if trace is not None:
            trace.append(address)
        record = unpack_record(unpack_pair(words[address])[side])
        if isinstance(record, LeafRecord):
            return record
        address, side = record.child, int(goes_right(record, features[record.feature], forest))
    return None


def sums_skipping_loops(words, trees, features, forest):
    sums = [0] * 8
    for tree in range(trees):
        leaf = tte_model.walk(words, tree, features, forest)
        if leaf is not None:
            sums[leaf.cls] = to_signed(sums[leaf.cls] + leaf.score, 28)
    return sums


def check_bad_models():
    mutants = [("walk without the limit", "walk", walk_without_limit),
               ("limit at 1,024 reads", "walk", walk_pair_limit),
               ("looping trees skipped", "cluster_sums", sums_skipping_loops)]
    for name, attribute, replacement in mutants:
        original = getattr(tte_model, attribute)
        saved = dict(results)
        setattr(tte_model, attribute, replacement)
        try:
            with contextlib.redirect_stdout(io.StringIO()):
                try:
                    check_walk_limit(lanes=False)
                except Exception:
                    results["failed"] += 1
        finally:
            setattr(tte_model, attribute, original)
        caught = results["failed"] - saved["failed"]
        results.update(saved)
        expect(f"model with {name} fails the walk-limit checks", caught > 0, True)


# Beats and packets

def check_beats():
    expect("result beat", result_beat(0xBEEF, 5, -1), 0xBEEF0005FFFFFFFF)
    expect("result beat, smallest four-cluster score", result_beat(1, 0, -268435456), 0x00010000F0000000)
    expect("result beat, largest score", result_beat(0, 7, (1 << 29) - 1), 0x000000071FFFFFFF)
    expect("result unpack", unpack_result(0xBEEF0005FFFFFFFF), (0xBEEF, 5, -1, False))
    expect("walk error beat", result_beat(0x0102, 0, 0, walk_error=True), 0x0102000800000000)
    expect("walk error unpack", unpack_result(0x0102000800000000), (0x0102, 0, 0, True))
    raises("walk error with a class", lambda: result_beat(0, 2, 0, walk_error=True))
    raises("score beyond 30 bits", lambda: result_beat(0, 0, 1 << 29))
    expect("sample header", sample_header(0x1234), 0x4C5A100400001234)
    expect("node header", node_header(2, 0x3FF, 1), 0x4C5A2001000203FF)
    expect("node header, 1,024 beats", node_header(0, 0, 1024), 0x4C5A240000000000)
    features = [index - 16 for index in range(32)]
    features[31] = MISSING
    expect("sample beats", sample_beats(features),
           [0xF7F6F5F4F3F2F1F0, 0xFFFEFDFCFBFAF9F8, 0x0706050403020100, 0x800E0D0C0B0A0908])
    expect("full cluster in one packet", [len(packet) for packet in node_packets(1, [0] * 1024)], [1025])
    packets = node_packets(1, list(range(1, 1001)), start=24, beats=300)
    expect("node packets split", [len(packet) - 1 for packet in packets], [300, 300, 300, 100])
    expect("packet starts", [packet[0][0] & 0x3FF for packet in packets], [24, 324, 624, 924])
    expect("tlast on the last beat only", [last for _, last in packets[1]].count(True), 1)
    raises("image beyond pair 1023", lambda: node_packets(0, [0] * 10, start=1020))


def check_stream():
    image = hand_image()
    config = Config(mode=0, classes=8, trees=[2, 1, 1, 1])
    engine = Engine(config)
    for cluster in range(4):
        for packet in node_packets(cluster, image[cluster][:2]):
            engine.send(packet)
    good = sample_packet(0x00AA, sample_with(9))
    engine.send(good)
    expect("good sample", (engine.results, engine.errors), ([result_beat(0x00AA, 0, 0)], 0))

    # bad marker, then good traffic
    bad = [(good[0][0] ^ (1 << 48), False)] + good[1:]
    engine.send(bad)
    engine.send(good)
    expect("bad marker dropped", (len(engine.results), engine.errors, engine.dropped), (2, ERROR_MARKER, 1))

    # type 3 and a sample of length 5
    engine.send([(header(3, 4, 0), False)] + good[1:])
    engine.send([(header(1, 5, 0), False)] + good[1:4] + [(0, False), (0, True)])
    expect("bad type and length", (len(engine.results), engine.dropped), (2, 3))

    # short and long samples
    engine.send(good[:3] + [(good[3][0], True)])
    engine.send(good[:4] + [(good[4][0], False), (0, True)])
    expect("short and long samples", (len(engine.results), engine.errors, engine.dropped),
           (2, ERROR_MARKER | ERROR_LENGTH, 5))

    # node image beyond pair 1023 writes nothing
    engine.send([(node_header(3, 1020, 8), False)] + [(0x1234, index == 7) for index in range(8)])
    expect("range error", (engine.errors & ERROR_RANGE, engine.memory[3][1020]), (ERROR_RANGE, None))

    # short node image keeps the beats ahead of tlast
    engine.send([(node_header(3, 500, 4), False), (0x55, False), (0x66, True)])
    expect("short node image", (engine.memory[3][500], engine.memory[3][502]), (0x55, None))

    # long node image writes its length beats
    engine.send([(node_header(3, 600, 2), False), (0x77, False), (0x88, False), (0x99, True)])
    expect("long node image", engine.memory[3][600:603], [0x77, 0x88, None])
    engine.send([(node_header(3, 700, 0), True)])
    expect("node length 0", engine.dropped, 9)

    expect("cluster 3 left incomplete", engine.incomplete, [False, False, False, True])

    # samples wait for a whole image
    engine.send(sample_packet(0xFFFE, sample_with(10)))
    expect("sample on an incomplete image dropped", (len(engine.results), engine.errors & ERROR_IMAGE, engine.dropped),
           (2, ERROR_IMAGE, 10))
    engine.send(good[:3] + [(good[3][0], True)])
    expect("short sample on an incomplete image", (engine.errors & ERROR_LENGTH, engine.dropped), (ERROR_LENGTH, 11))
    for packet in node_packets(3, image[3][:2]):
        engine.send(packet)
    expect("whole image clears the flag", engine.incomplete, [False] * 4)

    # traffic after the errors is still right
    engine.send(sample_packet(0xFFFF, sample_with(10)))
    expect("sample after errors", engine.results[-1], result_beat(0xFFFF, 0, 0))
    expect("no walk error yet", engine.errors & ERROR_WALK, 0)

    # a loop in cluster 1 ends the sample, and the engine goes on
    engine.send(node_packets(1, [pack_pair(pack_record(NodeRecord(5, 0, 0, 0)), 0)])[0])
    engine.send(sample_packet(0x0123, sample_with(9)))
    expect("loop gives a walk error", (engine.results[-1], engine.errors & ERROR_WALK),
           (result_beat(0x0123, 0, 0, walk_error=True), ERROR_WALK))
    engine.send(node_packets(1, image[1][:1])[0])
    engine.send(sample_packet(0x0124, sample_with(9)))
    expect("sample after a walk error", engine.results[-1], result_beat(0x0124, 0, 0))

    # a ck_core reset in a node image
    engine.send([(node_header(0, 0, 2), False), (0x1111, False)])
    engine.reset_core()
    expect("reset keeps the flag of a cut image", (engine.incomplete, engine.memory[0][0], engine.errors),
           ([True, False, False, False], None, 0))
    engine.send(sample_packet(0x0200, sample_with(9)))
    expect("sample after a cut image dropped", (engine.results[-1], engine.errors), (result_beat(0x0124, 0, 0),
                                                                                      ERROR_IMAGE))
    for packet in node_packets(0, image[0][:2]):
        engine.send(packet)
    engine.send(sample_packet(0x0201, sample_with(9)))
    expect("whole image after the reset", engine.results[-1], result_beat(0x0201, 0, 0))

    # flags are unknown after power-up
    fresh = Engine(config)
    for cluster in range(3):
        for packet in node_packets(cluster, image[cluster][:2]):
            fresh.send(packet)
    raises("sample before every cluster has an image", lambda: fresh.send(good))


# Builder

def direct_score(tree, features, forest):
    node = tree.root
    while isinstance(node, Split):
        value = features[node.feature]
        if value == MISSING:
            right = node.default_right
        else:
            right = value > node.threshold if forest else value >= node.threshold
        node = node.right if right else node.left
    return (tree.cls if node.cls is None else node.cls), node.score


def random_tree(rng, cls, depth):
    if depth == 0 or rng.random() < 0.2:
        return Leaf(score=rng.randint(-32768, 32767))
    return Split(rng.randrange(32), rng.randint(-128, 127), rng.randint(0, 1),
                 random_tree(rng, cls, depth - 1), random_tree(rng, cls, depth - 1))


def check_builder():
    rng = random.Random(5)

    # layout of a small hand ensemble
    trees = [Tree(cls=0, root=Split(1, 0, 0, Leaf(1), Leaf(2))) for _ in range(8)]
    trees += [Tree(cls=1, root=Leaf(3)) for _ in range(4)]
    image = build_image(trees)
    expect("class 0 dealt two to a cluster", image.trees, [3, 3, 3, 3])
    expect("every cluster holds one class 1 tree",
           sorted(image.placement[index][0] for index in range(8, 12)), [0, 1, 2, 3])
    first = image.words[0]
    root = unpack_record(unpack_pair(first[0])[0])
    expect("children after the root pairs", root.child, 2)
    expect("pair words used", image.used, [4, 4, 4, 4])

    # random ensembles walk the same either way
    for forest in (False, True):
        trees = [Tree(cls=index % 5, root=random_tree(rng, index % 5, 5)) for index in range(90)]
        image = build_image(trees, forest=forest)
        config = Config(mode=int(forest), classes=5, trees=image.trees)
        mismatches = 0
        for _ in range(40):
            features = [MISSING if rng.random() < 0.1 else rng.randint(-127, 127) for _ in range(32)]
            sums = [0] * 8
            for tree in trees:
                cls, score = direct_score(tree, features, forest)
                sums[cls] += score
            mismatches += final_scores(image.words, config, features) != sums
        expect(f"built image matches direct walk, mode {int(forest)}", mismatches, 0)

    # classes of unequal depth stay balanced
    deep = Split(0, 0, 0, Split(1, 0, 0, Split(2, 0, 0, Leaf(1), Leaf(1)), Leaf(1)), Leaf(1))
    trees = [Tree(cls=cls, root=deep if cls in (0, 4) else Leaf(1)) for _ in range(4) for cls in range(8)]
    image = build_image(trees)
    loads = [round(value, 3) for value in image.expected_reads]
    expect("expected reads balanced", max(loads) - min(loads), 0.0)
    left = 127 / 255
    expect("expected reads of a hand tree", round(expected_reads(Tree(0, deep)), 9),
           round(2 * (1 - left) + 3 * left * (1 - left) + 4 * left * left, 9))

    # capacity
    raises("more than 2,048 records in a cluster", lambda: build_image([Tree(0, Leaf(1))] * 8193))
    single = build_image([Tree(0, Leaf(1))])
    expect("empty clusters get a zero leaf", (single.trees, single.padded), ([1, 1, 1, 1], [1, 2, 3]))


def main():
    for group in (check_records, check_walks, check_widths, check_argmax, check_beats, check_stream, check_builder,
                  check_walk_limit, check_lane_rule, check_bad_models):
        print(f"-- {group.__name__.removeprefix('check_')}")
        try:
            group()
        except Exception as error:
            results["failed"] += 1
            print(f"FAIL  {group.__name__} stopped: {error!r}")
    print(f"check_model: {results['passed']} passed, {results['failed']} failed")
    return 1 if results["failed"] else 0


if __name__ == "__main__":
    sys.exit(main())
