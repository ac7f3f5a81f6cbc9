#!/usr/bin/env python3
"""Reference model checks.

Usage: python3 model/check_model.py
"""

import random
import sys

from image_builder import Leaf, Split, Tree, build_image, expected_reads
from tte_model import (ERROR_LENGTH, ERROR_MARKER, ERROR_RANGE, MISSING, PAIR_WORDS, Config, Engine, LeafRecord,
                       ModelError, NodeRecord, argmax, evaluate, final_scores, header, node_header, node_packets,
                       pack_pair, pack_record, result_beat, sample_beats, sample_header, sample_packet, to_signed,
                       unpack_pair, unpack_record, unpack_result)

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
    expect("tie at 0 gives class 0", evaluate(image, boosted, sample_with(10)), (0, 0))
    expect("forest result", evaluate(image, forest, sample_with(10)), (0, 0))

    # only tree 0 of each cluster
    only = Config(mode=1, classes=3, trees=[1, 1, 1, 1])
    expect("TREES limits the walk", final_scores(image, only, sample_with(10)), [0, -200, -5, 0, 0, 0, 0, 0])
    # three classes, every sum negative
    negative = [[0] * PAIR_WORDS for _ in range(4)]
    for cluster in range(4):
        negative[cluster][0] = pack_pair(pack_record(LeafRecord(0, -30)), pack_record(LeafRecord(1, -20)))
        negative[cluster][1] = pack_pair(pack_record(LeafRecord(2, -50)), 0)
    expect("all negative, unused classes ignored", evaluate(negative, Config(0, 3, [3] * 4), sample_with(0)), (1, -80))
    expect("all negative, eight classes", evaluate(negative, Config(0, 8, [3] * 4), sample_with(0)), (3, 0))

    # a node whose child is its own pair never ends
    loop = [[0] * PAIR_WORDS for _ in range(4)]
    for cluster in range(4):
        loop[cluster][0] = pack_pair(pack_record(NodeRecord(0, 0, 0, 0)), 0)
    raises("walk without a leaf", lambda: evaluate(loop, Config(0, 8, [1, 1, 1, 1]), sample_with(0)))


def check_widths():
    expect("28-bit sum wraps", to_signed(1 << 27, 28), -(1 << 27))
    full = [[pack_pair(pack_record(LeafRecord(0, -32768)), pack_record(LeafRecord(0, -32768)))] * PAIR_WORDS
            for _ in range(4)]
    expect("2,048 smallest leaves in four clusters", final_scores(full, Config(0, 1, [2048] * 4), [0] * 32)[0],
           -268435456)
    top = [[pack_pair(pack_record(LeafRecord(3, 32767)), pack_record(LeafRecord(3, 32767)))] * PAIR_WORDS
           for _ in range(4)]
    expect("2,048 largest leaves in four clusters", evaluate(top, Config(0, 4, [2048] * 4), [0] * 32),
           (3, 268427264))


def check_argmax():
    expect("lowest index on a tie", argmax([5, 9, 9, 1, 0, 0, 0, 0], 4), 1)
    expect("equal negatives", argmax([-3, -3, 0, 0, 0, 0, 0, 0], 2), 0)
    expect("one class", argmax([-50, 9, 9, 9, 9, 9, 9, 9], 1), 0)
    expect("above CLASSES never chosen", argmax([-10, -5, 0, 0, 0, 0, 0, 99], 2), 1)


# Beats and packets

def check_beats():
    expect("result beat", result_beat(0xBEEF, 5, -1), 0xBEEF0005FFFFFFFF)
    expect("result beat, smallest four-cluster score", result_beat(1, 0, -268435456), 0x00010000F0000000)
    expect("result beat, largest score", result_beat(0, 7, (1 << 29) - 1), 0x000000071FFFFFFF)
    expect("result unpack", unpack_result(0xBEEF0005FFFFFFFF), (0xBEEF, 5, -1))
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

    # traffic after the errors is still right
    engine.send(sample_packet(0xFFFF, sample_with(10)))
    expect("sample after errors", engine.results[-1], result_beat(0xFFFF, 0, 0))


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
    for group in (check_records, check_walks, check_widths, check_argmax, check_beats, check_stream, check_builder):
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
