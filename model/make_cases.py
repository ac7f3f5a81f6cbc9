#!/usr/bin/env python3
"""Test case generator.

Usage: python3 model/make_cases.py [--check]
"""

import argparse
import filecmp
import random
import sys
import tempfile
from dataclasses import dataclass
from pathlib import Path

from cycle_model import THREADS, lane_choices, walk_banks
from image_builder import Image, Leaf, Split, Tree, build_image, left_probability, place_image
from tte_model import (BANKS, CLASS_SLOTS, CLUSTERS, ERROR_WALK, FEATURES, MISSING, PAIR_WORDS, Config, Engine,
                       LeafRecord, ModelError, NodeRecord, evaluate, final_scores, goes_right, node_packets, pack_pair,
                       pack_record, sample_packet, unpack_pair, unpack_record, unpack_result, walk)

ROOT = Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases"


@dataclass
class Case:
    name: str
    config: Config
    image: object
    samples: list
    config_b: Config = None
    image_b: object = None


# Models and samples

def grow_tree(rng, cls, target_reads, skew, score_range, forest=False, missing_rate=0.0, max_depth=15):
    """Split the likeliest leaf until the expected path reaches target_reads.

    Every split sends a fraction drawn from `skew` of its samples one way,
    so deep trees stay within the node budget of a cluster.
    """
    tree = Tree(cls=cls, root=Leaf(score=0))
    leaves = [(1.0, 0, frozenset(), None, 0, tree.root)]
    reads = 1.0
    while reads < target_reads:
        open_leaves = [leaf for leaf in leaves if leaf[1] < max_depth]
        if not open_leaves:
            break
        chosen = max(open_leaves, key=lambda leaf: leaf[0])
        leaves.remove(chosen)
        chance, depth, used, parent, side, _ = chosen

        # draw a skewed split on a feature not yet used on this path
        feature = rng.choice([index for index in range(FEATURES) if index not in used])
        heavy = rng.uniform(*skew)
        heavy_right = rng.random() < 0.5
        fraction = 1 - heavy if heavy_right else heavy
        threshold = max(-127, min(127, round(fraction * 255 - 127)))
        default_right = int(heavy_right) if rng.random() < 0.8 else int(not heavy_right)
        split = Split(feature, threshold, default_right, Leaf(score=0), Leaf(score=0))

        # hang it where the leaf was
        if parent is None:
            tree.root = split
        elif side == 0:
            parent.left = split
        else:
            parent.right = split
        left = left_probability(split, forest, missing_rate)
        leaves.append((chance * left, depth + 1, used | {feature}, split, 0, split.left))
        leaves.append((chance * (1 - left), depth + 1, used | {feature}, split, 1, split.right))
        reads += chance

    for leaf in leaves:
        leaf[5].score = rng.randint(*score_range)
    return tree


def full_tree(rng, depth, thresholds, score_range, leaf_classes=None):
    """Return a complete tree of the given depth."""
    if depth == 0:
        leaf_class = None if leaf_classes is None else rng.choice(leaf_classes)
        return Leaf(score=rng.randint(*score_range), cls=leaf_class)
    return Split(feature=rng.randrange(FEATURES), threshold=rng.choice(thresholds),
                 default_right=rng.randint(0, 1),
                 left=full_tree(rng, depth - 1, thresholds, score_range, leaf_classes),
                 right=full_tree(rng, depth - 1, thresholds, score_range, leaf_classes))


def random_features(rng, missing_rate, pool=None, pool_rate=0.0):
    features = []
    for _ in range(FEATURES):
        draw = rng.random()
        if draw < missing_rate:
            features.append(MISSING)
        elif pool and draw < missing_rate + pool_rate:
            features.append(rng.choice(pool))
        else:
            features.append(rng.randint(-127, 127))
    return features


def tagged(rng, feature_list):
    tags = rng.sample(range(1 << 16), len(feature_list))
    return list(zip(tags, feature_list))


def config_of(image, mode, classes):
    return Config(mode=mode, classes=classes, trees=list(image.trees))


# Cases

def case_workload():
    rng = random.Random(8001)
    missing_rate = 0.05

    # XGBoost order, tree 8 x round + class, with classes 4 to 7 deeper
    trees = []
    for _ in range(16):
        for cls in range(8):
            if cls < 4:
                trees.append(grow_tree(rng, cls, 6.0, (0.6, 0.9), (-2000, 2000), missing_rate=missing_rate))
            else:
                trees.append(grow_tree(rng, cls, 10.0, (0.8, 0.95), (-2000, 2000), missing_rate=missing_rate))
    image = build_image(trees, missing_rate=missing_rate)
    samples = tagged(rng, [random_features(rng, missing_rate) for _ in range(160)])
    config = config_of(image, 0, 8)

    # report path lengths by class and reads by cluster
    reads_by_class = [0] * CLASS_SLOTS
    reads_by_cluster = [0] * CLUSTERS
    for _, features in samples:
        for index, tree in enumerate(trees):
            cluster, local = image.placement[index]
            trace = []
            walk(image.words[cluster], local, features, False, trace)
            reads_by_class[tree.cls] += len(trace)
            reads_by_cluster[cluster] += len(trace)
    per_class = [reads / (16 * len(samples)) for reads in reads_by_class]
    print("  path by class: " + " ".join(f"{reads:.2f}" for reads in per_class)
          + f", mean {sum(per_class) / CLASS_SLOTS:.2f} records")
    print("  reads per sample by cluster: " + " ".join(f"{reads / len(samples):.1f}" for reads in reads_by_cluster))
    return Case("workload", config, image, samples)


def case_reload():
    rng = random.Random(8002)

    # image a: boosted, eight classes
    trees_a = [grow_tree(rng, index % 8, 4.0, (0.5, 0.85), (-1500, 1500), missing_rate=0.1) for index in range(48)]
    image_a = build_image(trees_a, missing_rate=0.1)

    # image b: forest, five classes, uneven tree counts
    trees_b = [Tree(cls=index % 5, root=full_tree(rng, rng.randint(1, 3), [-60, -20, 0, 30, 70],
                                                  (40, 120), leaf_classes=list(range(5))))
               for index in range(37)]
    image_b = build_image(trees_b, forest=True, missing_rate=0.1)

    samples = tagged(rng, [random_features(rng, 0.1, [-60, -20, 0, 30, 70], 0.2) for _ in range(24)])
    return Case("reload", config_of(image_a, 0, 8), image_a, samples, config_of(image_b, 1, 5), image_b)


def case_classes3():
    rng = random.Random(8003)

    # every leaf negative, so the unused classes would win at 0
    trees = [Tree(cls=index % 3, root=full_tree(rng, rng.randint(2, 4), list(range(-90, 91, 15)),
                                                (-600, -20)))
             for index in range(30)]
    image = build_image(trees)
    config = config_of(image, 0, 3)
    samples = tagged(rng, [random_features(rng, 0.05) for _ in range(16)])
    for _, features in samples:
        if max(final_scores(image.words, config, features)[:3]) >= 0:
            raise ModelError("classes3 has a sample with a class sum of 0 or more")
    return Case("classes3", config, image, samples)


def case_classes1():
    rng = random.Random(8004)

    # one strong split on feature 0 sets the sign of the score
    trees = [Tree(cls=0, root=Split(0, 0, 0, Leaf(score=-8000), Leaf(score=8000)))]
    trees += [Tree(cls=0, root=full_tree(rng, rng.randint(1, 3), list(range(-100, 101, 20)), (-900, 900)))
              for _ in range(19)]
    image = build_image(trees)
    features = [random_features(rng, 0.05) for _ in range(8)]
    for index, sample in enumerate(features):
        sample[0] = -100 + 29 * index
    return Case("classes1", config_of(image, 0, 1), image, tagged(rng, features))


def case_fullcluster():
    rng = random.Random(8005)

    # full-scale leaves, 2,048 single-leaf trees in every cluster
    trees = [Tree(cls=0, root=Leaf(score=32767)) for _ in range(4 * 2048 - 24)]
    trees += [Tree(cls=1, root=Leaf(score=-32768)) for _ in range(24)]
    image = build_image(trees)

    # second image at the negative extreme in class 0 alone
    image_b = build_image([Tree(cls=0, root=Leaf(score=-32768)) for _ in range(4 * 2048)])

    samples = tagged(rng, [random_features(rng, 0.05) for _ in range(6)])
    return Case("fullcluster", config_of(image, 0, 8), image, samples, config_of(image_b, 0, 1), image_b)


def case_smalltrees():
    rng = random.Random(8006)
    thresholds = list(range(-100, 101, 10))

    # classes 6 and 7 score high but lie above CLASSES
    trees = []
    for index in range(300):
        cls = index % 8
        scores = (2000, 4000) if cls >= 6 else (-700, 700)
        trees.append(Tree(cls=cls, root=full_tree(rng, rng.randint(1, 2), thresholds, scores)))
    image = build_image(trees)
    config = config_of(image, 0, 6)
    samples = tagged(rng, [random_features(rng, 0.1) for _ in range(12)])
    for _, features in samples:
        scores = final_scores(image.words, config, features)
        if max(scores[6:]) <= max(scores[:6]):
            raise ModelError("smalltrees has a sample that classes 6 and 7 would not win")
    return Case("smalltrees", config, image, samples)


def case_forest():
    rng = random.Random(8007)
    thresholds = [-40, -10, 0, 25, 60]

    # equal votes, so ties between classes are common
    trees = [Tree(cls=index % 4, root=full_tree(rng, rng.randint(2, 3), thresholds, (64, 64),
                                                leaf_classes=[0, 1, 2, 3]))
             for index in range(40)]
    image = build_image(trees, forest=True, missing_rate=0.3)
    config = config_of(image, 1, 4)

    # keep ten tied samples and fourteen others, in the order drawn
    tied, clear = [], []
    while len(tied) < 10 or len(clear) < 14:
        features = random_features(rng, 0.3, thresholds, 0.4)
        scores = final_scores(image.words, config, features)[:4]
        group = tied if scores.count(max(scores)) > 1 else clear
        if len(group) < (10 if group is tied else 14):
            group.append(features)
    order = tied + clear
    rng.shuffle(order)
    samples = tagged(rng, order)

    # count comparisons made on an equal value
    equal = sum(equal_comparisons(image.words[cluster], local, features)
                for _, features in samples
                for cluster in range(CLUSTERS)
                for local in range(image.trees[cluster]))
    print(f"  {len(tied)} tied samples, {equal} comparisons on a value equal to its threshold")
    return Case("forest", config, image, samples)


def equal_comparisons(words, tree, features):
    count = 0
    address, side = tree >> 1, tree & 1
    while True:
        record = unpack_record(unpack_pair(words[address])[side])
        if isinstance(record, LeafRecord):
            return count
        value = features[record.feature]
        count += value == record.threshold
        side = int(goes_right(record, value, True))
        address = record.child


def case_short():
    rng = random.Random(8008)

    # sixteen complete trees of depth 2, two in each class
    trees = [Tree(cls=index % 8, root=full_tree(rng, 2, list(range(-80, 81, 20)), (-1000, 1000)))
             for index in range(16)]
    image = build_image(trees, missing_rate=0.05)
    samples = tagged(rng, [random_features(rng, 0.05) for _ in range(64)])
    return Case("short", config_of(image, 0, 8), image, samples)


def random_node(rng, child):
    return NodeRecord(feature=rng.randrange(FEATURES), threshold=rng.randint(-100, 100),
                      default_right=rng.randint(0, 1), child=child)


def set_child(words, address, side, child):
    halves = list(unpack_pair(words[address]))
    record = unpack_record(halves[side])
    halves[side] = pack_record(NodeRecord(record.feature, record.threshold, record.default_right, child))
    words[address] = pack_pair(*halves)


def case_loop():
    rng = random.Random(8009)
    thresholds = list(range(-90, 91, 15))

    # A sample whose feature for a cluster is below 0 sends that cluster's
    # first trees into a ring of pair words, which only the walk limit ends.
    # Four threads or more in the ring keep the lane near one read a cycle, so
    # it reaches the limit within about 20,000 cycles.
    loop_features = [1, 8, 15, 22]
    tree_counts = [8, 7, 8, 6]
    looping_trees = [6, 4, 8, 4]
    ring_lengths = [8, 3, 1, 5]
    held = []
    for cluster in range(CLUSTERS):
        trees = []
        for local in range(tree_counts[cluster]):
            cls = (local + cluster) % 8
            if local < looping_trees[cluster]:
                entry = Split(rng.randrange(FEATURES), rng.choice(thresholds), rng.randint(0, 1),
                              Leaf(score=0), Leaf(score=0))
                root = Split(loop_features[cluster], 0, 1, entry, full_tree(rng, 2, thresholds, (-900, 900)))
            else:
                root = full_tree(rng, 2, thresholds, (-900, 900))
            trees.append(Tree(cls=cls, root=root))
        held.append(trees)

    # Add a tree that reads one pair word on both sides and ends. Its inner
    # node has threshold -128, which sends every value right.
    double_tree = 6
    inner = Split(31, MISSING, 1, Leaf(score=-50), Leaf(score=-60))
    held[1][double_tree] = Tree(cls=3, root=Split(30, 20, 0, inner, Leaf(score=700)))
    image = place_image(held)

    # point the entries into the rings, which follow the used pair words
    for cluster in range(CLUSTERS):
        words = image.words[cluster]
        ring = image.used[cluster]
        length = ring_lengths[cluster]
        for offset in range(length):
            following = ring + (offset + 1) % length
            words[ring + offset] = pack_pair(pack_record(random_node(rng, following)),
                                             pack_record(random_node(rng, following)))
        image.used[cluster] += length
        for local in range(looping_trees[cluster]):
            entry = unpack_record(unpack_pair(words[local >> 1])[local & 1]).child
            set_child(words, entry, 0, ring + local % length)
    double = unpack_record(unpack_pair(image.words[1][double_tree >> 1])[double_tree & 1]).child
    set_child(image.words[1], double, 0, double)

    # samples 3, 7 and 8 loop, sample 8 in two clusters
    looping = {3: [0], 7: [1], 8: [2, 3]}
    features = []
    for index in range(16):
        sample = random_features(rng, 0.05)
        for cluster, feature in enumerate(loop_features):
            sample[feature] = rng.randint(-127, -1) if cluster in looping.get(index, []) else rng.randint(0, 127)
        features.append(sample)
    samples = tagged(rng, features)

    config = config_of(image, 0, 8)
    errors = [index for index, (_, sample) in enumerate(samples) if evaluate(image.words, config, sample)[2]]
    if errors != sorted(looping):
        raise ModelError(f"loop gives walk errors on samples {errors}")
    print(f"  samples {', '.join(map(str, errors))} give walk errors")
    return Case("loop", config, image, samples)


def case_lanes():
    rng = random.Random(8010)
    thresholds = list(range(-90, 91, 15))

    # Each cluster's trees are long when the cluster's own feature is 0 or
    # more, so consecutive samples finish, and free their lanes, in a
    # different order in each cluster.
    lane_features = [4, 11, 19, 27]
    held = []
    for cluster in range(CLUSTERS):
        trees = []
        for local in range(12):
            long_path = full_tree(rng, 2, thresholds, (-1000, 1000))
            for _ in range(12):
                long_path = Split(rng.randrange(FEATURES), rng.randint(-127, -100), 1,
                                  Leaf(score=rng.randint(-1000, 1000)), long_path)
            short_path = full_tree(rng, 1, thresholds, (-1000, 1000))
            trees.append(Tree(cls=(local + 3 * cluster) % 8, root=Split(lane_features[cluster], 0, 1, short_path,
                                                                       long_path)))
        held.append(trees)
    image = place_image(held)

    # long in cluster 0 on even samples, in cluster 1 on odd ones
    patterns = [lambda index: index % 2 == 0, lambda index: index % 2 == 1,
                lambda index: index // 2 % 2 == 0, lambda index: rng.random() < 0.5]
    features = []
    for index in range(32):
        sample = random_features(rng, 0.05)
        for cluster, feature in enumerate(lane_features):
            if patterns[cluster](index):
                sample[feature] = MISSING if rng.random() < 0.125 else rng.randint(0, 127)
            else:
                sample[feature] = rng.randint(-127, -1)
        features.append(sample)
    samples = tagged(rng, features)
    config = config_of(image, 0, 8)

    # show the lane choices of the cycle model
    paths = [[[walk_banks(image.words[cluster], local, sample, False) for local in range(image.trees[cluster])]
              for _, sample in samples] for cluster in range(CLUSTERS)]
    choices = lane_choices(paths, 4, len(samples))
    differing = sum(len({choices[cluster][index] for cluster in range(CLUSTERS)}) > 1
                    for index in range(len(samples)))
    reads = [sum(map(len, per_sample)) for per_sample in paths[0]]
    print(f"  cluster 0 reads per sample from {min(reads)} to {max(reads)}, "
          f"cycle model with 4 lanes: {differing} of {len(samples)} samples in different lanes across clusters")
    if differing < len(samples) // 2:
        raise ModelError("lanes has too few samples whose lane differs between clusters")
    return Case("lanes", config, image, samples)


def hand_image(words, trees):
    """Return an image of the pair words given for each cluster, with the same tree count in all four."""
    used = [max(address for address, word in enumerate(held) if word) + 1 for held in words]
    return Image(words=[list(held) for held in words], trees=[trees] * CLUSTERS, used=used,
                 placement=[(cluster, local) for cluster in range(CLUSTERS) for local in range(trees)])


def case_limit():
    rng = random.Random(8011)

    # Cluster c's roots read feature c. A value below 0 leads into a pair
    # whose records both point back at it, and any other value to a leaf,
    # two reads from the root. One tree more than a lane has threads keeps
    # eight threads looping when tree 0 ends early.
    trees = THREADS + 1
    gate_base = 8
    loop_base = gate_base + trees
    words = []
    roots = []
    for cluster in range(CLUSTERS):
        held = [0] * PAIR_WORDS
        roots.append([pack_record(NodeRecord(cluster, 0, 1, gate_base + tree)) for tree in range(trees)] + [0])
        for pair in range(len(roots[cluster]) // 2):
            held[pair] = pack_pair(roots[cluster][2 * pair], roots[cluster][2 * pair + 1])
        for tree in range(trees):
            leaf = LeafRecord(cls=(tree + cluster) % CLASS_SLOTS, score=rng.randint(-1000, 1000))
            held[gate_base + tree] = pack_pair(pack_record(NodeRecord(4, 0, 0, loop_base + tree)), pack_record(leaf))
            held[loop_base + tree] = pack_pair(pack_record(NodeRecord(5, 0, 0, loop_base + tree)),
                                               pack_record(NodeRecord(5, 0, 1, loop_base + tree)))
        words.append(held)
    image = hand_image(words, trees)

    # image b: tree 0's root is a leaf
    image_b = hand_image(words, trees)
    for cluster in range(CLUSTERS):
        image_b.words[cluster][0] = pack_pair(pack_record(LeafRecord(cls=cluster, score=77)), roots[cluster][1])

    # Sixteen samples reach leaves. Sample 16 loops in clusters 0 to 2, and
    # sample 17 in cluster 3 alone.
    loops = {16: [0, 1, 2], 17: [3]}
    features = []
    for index in range(18):
        sample = random_features(rng, 0.05)
        for cluster in range(CLUSTERS):
            sample[cluster] = rng.randint(-127, -1) if cluster in loops.get(index, []) else rng.randint(0, 127)
        features.append(sample)
    samples = tagged(rng, features)
    config = config_of(image, 0, 8)
    for suffix, built in (("a", image), ("b", image_b)):
        errors = [index for index, (_, sample) in enumerate(samples) if evaluate(built.words, config, sample)[2]]
        if errors != sorted(loops):
            raise ModelError(f"limit image {suffix} gives walk errors on samples {errors}")
    return Case("limit", config, image, samples, config_of(image_b, 0, 8), image_b)


def case_share():
    rng = random.Random(8012)

    # Shared rounds of four lanes, as in the cluster testbench: 48 trees, of
    # which three take 31 reads and the others 2, which makes 183 reads a
    # lane. Each step of a walk moves three banks on from its root's bank,
    # so a lane owns a thread's next bank one cycle after the thread is ready
    # again. Every chain's last pair holds two leaves, and the sample picks
    # one. Image a has the long walks in trees 0 to 2, image b in trees 1 to
    # 3, over the same chains.
    trees = 48
    long_steps = 30
    bank_step = 3
    next_word = [(trees // 2 + BANKS - 1) // BANKS] * BANKS
    words = [0] * PAIR_WORDS

    def chain(tree, steps):
        pairs = []
        for level in range(1, steps + 1):
            bank = ((tree >> 1) + bank_step * level) % BANKS
            pairs.append(next_word[bank] * BANKS + bank)
            next_word[bank] += 1
        for level, address in enumerate(pairs):
            if level == len(pairs) - 1:
                left = LeafRecord(cls=tree % CLASS_SLOTS, score=rng.randint(-1000, 1000))
                right = LeafRecord(cls=(tree + 3) % CLASS_SLOTS, score=rng.randint(-1000, 1000))
                words[address] = pack_pair(pack_record(left), pack_record(right))
            else:
                words[address] = pack_pair(pack_record(random_node(rng, pairs[level + 1])),
                                           pack_record(random_node(rng, pairs[level + 1])))
        return pairs[0]

    long_entry = [chain(tree, long_steps) for tree in range(THREADS)]
    short_entry = [chain(tree, 1) for tree in range(trees)]

    def with_roots(long_trees):
        image = hand_image([words] * CLUSTERS, trees)
        for pair in range(trees // 2):
            entries = [long_entry[tree] if tree in long_trees else short_entry[tree]
                       for tree in (2 * pair, 2 * pair + 1)]
            word = pack_pair(pack_record(random_node(rng, entries[0])), pack_record(random_node(rng, entries[1])))
            for cluster in range(CLUSTERS):
                image.words[cluster][pair] = word
        return image

    image = with_roots({0, 1, 2})
    image_b = with_roots({1, 2, 3})

    # four samples, each once for every lane
    lanes = 4
    features = [random_features(rng, 0.05) for _ in range(4)]
    samples = [(tag, sample) for tag, sample in tagged(rng, features) for _ in range(lanes)]
    for suffix, built in (("a", image), ("b", image_b)):
        for _, sample in samples:
            walks = [len(walk_banks(built.words[0], tree, sample, False)) for tree in range(trees)]
            if (sum(walks), max(walks)) != (183, 31):
                raise ModelError(f"share image {suffix} gives {sum(walks)} reads a lane, the longest walk {max(walks)}")
    print("  183 reads a lane in both images, the longest walk 31 reads")
    return Case("share", config_of(image, 0, 8), image, samples, config_of(image_b, 0, 8), image_b)


GENERATORS = (case_workload, case_reload, case_classes3, case_classes1, case_fullcluster, case_smalltrees,
              case_forest, case_short, case_loop, case_lanes, case_limit, case_share)


# Expected results

def run_engine(engine, image, config, samples):
    """Load an image through node packets, then send every sample."""
    engine.config = config
    for cluster in range(CLUSTERS):
        for packet in node_packets(cluster, image.words[cluster][:image.used[cluster]]):
            engine.send(packet)
    first = len(engine.results)
    for tag, features in samples:
        engine.send(sample_packet(tag, features))
    results = engine.results[first:]
    if engine.errors & ~ERROR_WALK or engine.dropped or len(results) != len(samples):
        raise ModelError(f"engine model dropped packets, errors {engine.errors:#x}")
    if any(unpack_result(beat)[3] for beat in results) and not engine.errors & ERROR_WALK:
        raise ModelError("engine model gives a walk error without ERRORS.WALK")

    # cross-check against direct evaluation
    for (tag, features), beat in zip(samples, results):
        if unpack_result(beat) != (tag,) + evaluate(image.words, config, features):
            raise ModelError(f"engine and direct evaluation disagree on tag {tag:04x}")
    return results


# Files

def write_lines(path, values, digits, title):
    text = f"// generated by model/make_cases.py, case {title}\n"
    text += "".join(f"{value:0{digits}x}\n" for value in values)
    path.write_text(text)


def write_case(case, folder):
    folder.mkdir(parents=True, exist_ok=True)
    for config in (case.config, case.config_b):
        if config is not None:
            config.check()

    engine = Engine()
    expected = run_engine(engine, case.image, case.config, case.samples)
    sets = [("", case.config, case.image, expected)]
    if case.image_b is not None:
        sets.append(("_b", case.config_b, case.image_b, run_engine(engine, case.image_b, case.config_b, case.samples)))

    for suffix, config, image, results in sets:
        flat = [word for cluster in range(CLUSTERS) for word in image.words[cluster]]
        write_lines(folder / f"config{suffix}.hex", config.registers(), 8, case.name)
        write_lines(folder / f"image{suffix}.hex", flat, 16, case.name)
        write_lines(folder / f"used{suffix}.hex", image.used, 3, case.name)
        write_lines(folder / f"expect{suffix}.hex", results, 16, case.name)

    beats = []
    for tag, features in case.samples:
        beats += [tag] + [data for data, _ in sample_packet(tag, features)[1:]]
    write_lines(folder / "samples.hex", beats, 16, case.name)
    write_lines(folder / "count.hex", [len(case.samples)], 8, case.name)

    classes = [unpack_result(beat)[1] for beat in expected if not unpack_result(beat)[3]]
    histogram = " ".join(str(classes.count(cls)) for cls in range(CLASS_SLOTS))
    walk_errors = len(expected) - len(classes)
    print(f"  TREES {case.config.trees}, used {case.image.used}, result classes {histogram}"
          + (f", walk errors {walk_errors}" if walk_errors else ""))
    if case.image_b is not None:
        print(f"  image b: TREES {case.config_b.trees}, used {case.image_b.used}")


def generate(out):
    names = []
    for generator in GENERATORS:
        name = generator.__name__.removeprefix("case_")
        print(f"case {name}")
        case = generator()
        write_case(case, out / name)
        names.append(name)
    return names


def check(names, fresh):
    passed = failed = 0
    for name in names:
        expected = {path.name for path in (fresh / name).iterdir()}
        committed = {path.name for path in (CASES / name).iterdir()} if (CASES / name).is_dir() else set()
        problems = sorted(expected - committed)
        problems += [f"{extra} (not generated)" for extra in sorted(committed - expected)]
        problems += [file for file in sorted(expected & committed)
                     if not filecmp.cmp(fresh / name / file, CASES / name / file, shallow=False)]
        if problems:
            print(f"{name}: differs in {', '.join(problems)}")
            failed += 1
        else:
            print(f"{name}: matches")
            passed += 1
    return passed, failed


def main():
    parser = argparse.ArgumentParser(description="Generate the test cases into tests/cases/.")
    parser.add_argument("--check", action="store_true",
                        help="generate into a temporary folder and fail if any file differs from tests/cases/")
    arguments = parser.parse_args()

    if not arguments.check:
        names = generate(CASES)
        size = sum(path.stat().st_size for name in names for path in (CASES / name).iterdir())
        print(f"wrote {len(names)} cases, {size / 1e6:.2f} MB")
        return 0

    with tempfile.TemporaryDirectory() as scratch:
        names = generate(Path(scratch))
        passed, failed = check(names, Path(scratch))
    print(f"cases: {passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
