#!/usr/bin/env python3
"""Node image builder."""

import math
from collections import deque
from dataclasses import dataclass, field

from tte_model import (CLASS_SLOTS, CLUSTERS, FEATURES, MAX_TREES, MISSING, PAIR_WORDS, RECORDS,
                       LeafRecord, ModelError, NodeRecord, pack_pair, pack_record)


@dataclass
class Leaf:
    score: int
    cls: int = None


@dataclass
class Split:
    feature: int
    threshold: int
    default_right: int
    left: object
    right: object


@dataclass
class Tree:
    cls: int
    root: object


@dataclass
class Image:
    words: list
    trees: list
    used: list
    placement: list
    expected_reads: list = field(default_factory=list)
    padded: list = field(default_factory=list)


# Tree measures

def internal_count(node):
    if isinstance(node, Leaf):
        return 0
    return 1 + internal_count(node.left) + internal_count(node.right)


def left_probability(split, forest, missing_rate):
    """Chance of going left with features uniform over -127 to 127."""
    passing = split.threshold + 128 if forest else split.threshold + 127
    present = min(max(passing, 0), 255) / 255
    missing = 0.0 if split.default_right else 1.0
    return (1 - missing_rate) * present + missing_rate * missing


def expected_reads(tree, forest=False, missing_rate=0.0):
    total = 0.0
    pending = [(tree.root, 1.0, 1)]
    while pending:
        node, chance, reads = pending.pop()
        if isinstance(node, Leaf):
            total += chance * reads
            continue
        left = left_probability(node, forest, missing_rate)
        pending.append((node.left, chance * left, reads + 1))
        pending.append((node.right, chance * (1 - left), reads + 1))
    return total


def check_tree(tree):
    pending = [tree.root]
    while pending:
        node = pending.pop()
        if isinstance(node, Leaf):
            cls = tree.cls if node.cls is None else node.cls
            if not 0 <= cls < CLASS_SLOTS or not -32768 <= node.score <= 32767:
                raise ModelError(f"leaf class {cls} or score {node.score} out of range")
            continue
        if not 0 <= node.feature < FEATURES or not MISSING <= node.threshold <= 127:
            raise ModelError(f"split on feature {node.feature} at {node.threshold} out of range")
        pending += [node.left, node.right]


# Dealing

def deal(trees, forest, missing_rate):
    """Return the list of global tree indices held by each cluster."""
    reads = [expected_reads(tree, forest, missing_rate) for tree in trees]
    sizes = [internal_count(tree.root) for tree in trees]

    # quota of each class in each cluster
    members = {}
    for index, tree in enumerate(trees):
        members.setdefault(tree.cls, []).append(index)
    floor = {cls: len(group) // CLUSTERS for cls, group in members.items()}
    extra = {cls: len(group) % CLUSTERS for cls, group in members.items()}

    held = [[] for _ in range(CLUSTERS)]
    load = [0.0] * CLUSTERS
    words = [0] * CLUSTERS
    taken = [dict.fromkeys(members, 0) for _ in range(CLUSTERS)]
    extras_used = dict.fromkeys(members, 0)

    # place longest expected paths first
    order = sorted(range(len(trees)), key=lambda index: (-reads[index], index))
    for index in order:
        cls = trees[index].cls
        candidates = []
        for cluster in range(CLUSTERS):
            count = taken[cluster][cls]
            if count > floor[cls] or (count == floor[cls] and extras_used[cls] >= extra[cls]):
                continue
            needed = math.ceil((len(held[cluster]) + 1) / 2) + words[cluster] + sizes[index]
            if needed > PAIR_WORDS or len(held[cluster]) >= MAX_TREES:
                continue
            candidates.append((load[cluster], cluster))
        if not candidates:
            raise ModelError(f"tree {index} of class {cls} fits no cluster")
        _, cluster = min(candidates)
        if taken[cluster][cls] == floor[cls]:
            extras_used[cls] += 1
        taken[cluster][cls] += 1
        held[cluster].append(index)
        load[cluster] += reads[index]
        words[cluster] += sizes[index]
    return held, load


# Layout

def lay_out(trees):
    """Return the pair words of one cluster holding `trees` as local trees."""
    roots = math.ceil(len(trees) / 2)
    records = [[0, 0] for _ in range(roots)]
    children = []

    def record_of(node, cls, child):
        if isinstance(node, Leaf):
            return pack_record(LeafRecord(cls=cls if node.cls is None else node.cls, score=node.score))
        return pack_record(NodeRecord(feature=node.feature, threshold=node.threshold,
                                      default_right=node.default_right, child=child))

    # breadth first from every root, children in the order they are met
    queue = deque()
    for local, tree in enumerate(trees):
        queue.append((tree.root, tree.cls, local >> 1, local & 1))
    while queue:
        node, cls, address, side = queue.popleft()
        child = 0
        if isinstance(node, Split):
            child = roots + len(children)
            if child >= PAIR_WORDS:
                raise ModelError("cluster image exceeds 1,024 pair words")
            children.append([0, 0])
            queue.append((node.left, cls, child, 0))
            queue.append((node.right, cls, child, 1))
        target = records[address] if address < roots else children[address - roots]
        target[side] = record_of(node, cls, child)

    return [pack_pair(left, right) for left, right in records + children]


def build_image(trees, forest=False, missing_rate=0.0):
    """Build the node images of all four clusters.

    Each class's trees are dealt evenly over the clusters. Within that rule
    every tree goes, longest expected path first, to the cluster with the
    fewest expected reads so far. The result holds the pair words, the
    TREES0 to TREES3 values and the pair words used in each cluster.

    A cluster that receives no tree gets one leaf of score 0 in class 0,
    because every TREES register holds at least 1.
    """
    for tree in trees:
        check_tree(tree)
    held, load = deal(trees, forest, missing_rate)

    image = Image(words=[], trees=[], used=[], placement=[None] * len(trees), expected_reads=load)
    for cluster in range(CLUSTERS):
        local_trees = [trees[index] for index in held[cluster]]
        if not local_trees:
            local_trees = [Tree(cls=0, root=Leaf(score=0))]
            image.padded.append(cluster)
        for local, index in enumerate(held[cluster]):
            image.placement[index] = (cluster, local)
        words = lay_out(local_trees)
        records = len(local_trees) + 2 * sum(internal_count(tree.root) for tree in local_trees)
        if records > RECORDS or len(words) > PAIR_WORDS:
            raise ModelError(f"cluster {cluster} needs {records} records in {len(words)} pair words")
        image.used.append(len(words))
        image.trees.append(len(local_trees))
        image.words.append(words + [0] * (PAIR_WORDS - len(words)))
    return image


def place_image(held):
    """Build the node images of four clusters from the trees given for each.

    Unlike build_image, nothing is dealt: cluster k holds exactly the trees
    of held[k], as local trees 0, 1 and so on.
    """
    image = Image(words=[], trees=[], used=[], placement=[])
    for cluster, local_trees in enumerate(held):
        if not 1 <= len(local_trees) <= MAX_TREES:
            raise ModelError(f"cluster {cluster} is given {len(local_trees)} trees")
        for tree in local_trees:
            check_tree(tree)
        words = lay_out(local_trees)
        image.placement += [(cluster, local) for local in range(len(local_trees))]
        image.used.append(len(words))
        image.trees.append(len(local_trees))
        image.words.append(words + [0] * (PAIR_WORDS - len(words)))
    return image
