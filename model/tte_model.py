#!/usr/bin/env python3
"""Lazulite-TTE reference model.

Usage: python3 model/tte_model.py [--verbose] CASE_FOLDER...
"""

import argparse
import sys
from dataclasses import dataclass, field
from pathlib import Path

CLUSTERS = 4
PAIR_WORDS = 1024
RECORDS = 2 * PAIR_WORDS
BANKS = 8
FEATURES = 32
CLASS_SLOTS = 8
MAX_TREES = 2048
MISSING = -128

SUM_BITS = 28
SCORE_BITS = 30

MARKER = 0x4C5A
TYPE_SAMPLE = 1
TYPE_NODE = 2
SAMPLE_BEATS = 4
MAX_NODE_BEATS = 1024

ERROR_MARKER = 1 << 0
ERROR_LENGTH = 1 << 1
ERROR_RANGE = 1 << 2
ERROR_IMAGE = 1 << 3
ERROR_WALK = 1 << 4

# A lane ends its sample after this many reads without a leaf. A well-formed
# image stays below it and a walk that repeats a record always reaches it (see
# check_model.py), so the model flags exactly the samples with an endless walk.
WALK_LIMIT = 16384
WALK_ERROR = 1 << 35


class ModelError(Exception):
    pass


# Fixed-width arithmetic

def to_signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def to_field(value, bits, signed=False):
    low = -(1 << (bits - 1)) if signed else 0
    high = (1 << (bits - 1)) - 1 if signed else (1 << bits) - 1
    if not low <= value <= high:
        raise ModelError(f"{value} does not fit a {bits}-bit field")
    return value & ((1 << bits) - 1)


# Records and pair words

@dataclass(frozen=True)
class NodeRecord:
    feature: int
    threshold: int
    default_right: int
    child: int


@dataclass(frozen=True)
class LeafRecord:
    cls: int
    score: int


def pack_record(record):
    if isinstance(record, LeafRecord):
        return (1 << 31) | (to_field(record.cls, 3) << 16) | to_field(record.score, 16, signed=True)
    word = to_field(record.feature, 5) << 26
    word |= to_field(record.threshold, 8, signed=True) << 18
    word |= to_field(record.default_right, 1) << 17
    word |= to_field(record.child, 10) << 7
    return word


def unpack_record(word):
    if word >> 31 & 1:
        return LeafRecord(cls=word >> 16 & 7, score=to_signed(word, 16))
    return NodeRecord(
        feature=word >> 26 & 31,
        threshold=to_signed(word >> 18, 8),
        default_right=word >> 17 & 1,
        child=word >> 7 & 0x3FF,
    )


def pack_pair(left, right):
    return (right & 0xFFFFFFFF) << 32 | (left & 0xFFFFFFFF)


def unpack_pair(word):
    return word & 0xFFFFFFFF, word >> 32 & 0xFFFFFFFF


def bank_of(address):
    return address & 7


# Tree walk

def goes_right(record, value, forest):
    if value == MISSING:
        return bool(record.default_right)
    if forest:
        return not value <= record.threshold
    return not value < record.threshold


def walk(words, tree, features, forest, trace=None):
    """Return the leaf record that tree `tree` of one cluster reaches, or None.

    `words` holds the cluster's 1,024 pair words. The pair address of every
    read is appended to `trace` when one is given. A walk that reads a record
    twice repeats itself and never reaches a leaf, so after 2,048 reads None
    is returned. Reading a pair word twice is not enough, because the second
    read can take its other record.
    """
    address = tree >> 1
    side = tree & 1
    for _ in range(RECORDS):
        word = words[address]
        if word is None:
            raise ModelError(f"tree {tree} reads pair word {address}, which was never written")
        if trace is not None:
            trace.append(address)
        record = unpack_record(unpack_pair(word)[side])
        if isinstance(record, LeafRecord):
            return record
        side = 1 if goes_right(record, features[record.feature], forest) else 0
        address = record.child
    return None


# Sums and argmax

@dataclass
class Config:
    mode: int = 0
    classes: int = 8
    trees: list = field(default_factory=lambda: [1] * CLUSTERS)

    def check(self):
        if self.mode not in (0, 1):
            raise ModelError(f"MODE {self.mode} is not 0 or 1")
        if not 1 <= self.classes <= CLASS_SLOTS:
            raise ModelError(f"CLASSES {self.classes} is outside 1 to 8")
        for count in self.trees:
            if not 1 <= count <= MAX_TREES:
                raise ModelError(f"TREES {count} is outside 1 to 2048")

    def registers(self):
        return [self.mode, self.classes] + list(self.trees)


def cluster_sums(words, trees, features, forest):
    """Return the class sums of one cluster, or None when a walk never ends."""
    sums = [0] * CLASS_SLOTS
    for tree in range(trees):
        leaf = walk(words, tree, features, forest)
        if leaf is None:
            return None
        sums[leaf.cls] = to_signed(sums[leaf.cls] + leaf.score, SUM_BITS)
    return sums


def final_scores(image, config, features):
    """Return the eight final scores, or None when a walk never ends."""
    scores = [0] * CLASS_SLOTS
    for cluster in range(CLUSTERS):
        sums = cluster_sums(image[cluster], config.trees[cluster], features, config.mode == 1)
        if sums is None:
            return None
        for cls in range(CLASS_SLOTS):
            scores[cls] = to_signed(scores[cls] + sums[cls], SCORE_BITS)
    return scores


def argmax(scores, classes):
    best = 0
    for cls in range(1, classes):
        if scores[cls] > scores[best]:
            best = cls
    return best


def evaluate(image, config, features):
    """Return (class, score, walk_error) of one sample."""
    scores = final_scores(image, config, features)
    if scores is None:
        return 0, 0, True
    best = argmax(scores, config.classes)
    return best, scores[best], False


# Result beat

def result_beat(tag, cls, score, walk_error=False):
    to_field(score, SCORE_BITS, signed=True)
    if walk_error and (cls or score):
        raise ModelError("a walk error result has class 0 and score 0")
    beat = to_field(tag, 16) << 48 | to_field(cls, 3) << 32 | (score & 0xFFFFFFFF)
    return beat | WALK_ERROR if walk_error else beat


def unpack_result(beat):
    """Return (tag, class, score, walk_error) of a result beat."""
    return beat >> 48 & 0xFFFF, beat >> 32 & 7, to_signed(beat, 32), bool(beat & WALK_ERROR)


# Packet encodings

def header(kind, length, low):
    return MARKER << 48 | to_field(kind, 4) << 44 | to_field(length, 12) << 32 | to_field(low, 32)


def sample_header(tag):
    return header(TYPE_SAMPLE, SAMPLE_BEATS, to_field(tag, 16))


def node_header(cluster, start, length):
    return header(TYPE_NODE, length, to_field(cluster, 2) << 16 | to_field(start, 10))


def sample_beats(features):
    if len(features) != FEATURES:
        raise ModelError(f"a sample has {FEATURES} features, not {len(features)}")
    beats = []
    for beat in range(SAMPLE_BEATS):
        data = 0
        for index in range(8):
            data |= to_field(features[8 * beat + index], 8, signed=True) << (8 * index)
        beats.append(data)
    return beats


def unpack_sample_beats(beats):
    return [to_signed(beats[index >> 3] >> (8 * (index & 7)), 8) for index in range(FEATURES)]


def sample_packet(tag, features):
    """Return the packet as a list of (tdata, tlast) beats."""
    beats = [sample_header(tag)] + sample_beats(features)
    return [(data, index == len(beats) - 1) for index, data in enumerate(beats)]


def node_packets(cluster, words, start=0, beats=MAX_NODE_BEATS):
    """Split pair words for addresses start, start+1, ... into node packets."""
    if start + len(words) > PAIR_WORDS:
        raise ModelError(f"{len(words)} pair words from {start} run past pair word 1023")
    packets = []
    for offset in range(0, len(words), beats):
        chunk = words[offset:offset + beats]
        packet = [node_header(cluster, start + offset, len(chunk))] + list(chunk)
        packets.append([(data, index == len(packet) - 1) for index, data in enumerate(packet)])
    return packets


# Input stream

class Engine:
    """Transaction-level model of the engine behind s_axis and m_axis.

    Node memory and the incomplete flags start unknown (None), as after
    power-up. Samples are walked when they are accepted, which gives the same
    results as the hardware because a node image waits until no sample is in
    the engine.
    """

    def __init__(self, config=None):
        self.memory = [[None] * PAIR_WORDS for _ in range(CLUSTERS)]
        self.incomplete = [None] * CLUSTERS
        self.config = config or Config()
        self.errors = 0
        self.dropped = 0
        self.samples = 0
        self.results = []
        self.beats = []

    def send(self, packet):
        for data, last in packet:
            self.beat(data, last)

    def beat(self, data, last):
        self.beats.append((data, last))
        if last:
            self._packet(self.beats)
            self.beats = []

    def _packet(self, beats):
        head = beats[0][0]
        payload = [data for data, _ in beats[1:]]
        marker = head >> 48
        kind = head >> 44 & 0xF
        length = head >> 32 & 0xFFF
        start = head & 0x3FF
        cluster = head >> 16 & 3
        header_ok = False

        # checks in the order of the specification
        if marker != MARKER or kind not in (TYPE_SAMPLE, TYPE_NODE):
            error = ERROR_MARKER
        elif (kind == TYPE_SAMPLE and length != SAMPLE_BEATS) or (kind == TYPE_NODE and not 1 <= length <= MAX_NODE_BEATS):
            error = ERROR_LENGTH
        elif kind == TYPE_NODE and start + length > PAIR_WORDS:
            error = ERROR_RANGE
        elif not payload:
            error = ERROR_LENGTH
        elif kind == TYPE_SAMPLE and any(flag is not False for flag in self.incomplete):
            if None in self.incomplete:
                raise ModelError("a sample before every cluster has taken a whole node image")
            error = ERROR_IMAGE
        else:
            header_ok = True
            error = ERROR_LENGTH if len(payload) != length else 0

        # write node beats that came before the error showed
        # A short packet's tlast beat is taken as part of the drop and never
        # written, so only the beats ahead of it reach memory.
        if kind == TYPE_NODE and header_ok:
            self.incomplete[cluster] = True
            written = payload[:length] if len(payload) >= length else payload[:-1]
            for offset, data in enumerate(written):
                self.memory[cluster][start + offset] = data
            if len(payload) == length:
                self.incomplete[cluster] = False

        if error:
            self.errors |= error
            self.dropped += 1
            return
        if kind == TYPE_SAMPLE:
            self.samples += 1
            features = unpack_sample_beats(payload)
            cls, score, walk_error = evaluate(self.memory, self.config, features)
            if walk_error:
                self.errors |= ERROR_WALK
            self.results.append(result_beat(head & 0xFFFF, cls, score, walk_error))

    def reset_core(self):
        """Apply a ck_core reset between two beats.

        A packet in progress is lost. The interface leaves open which beats of
        a cut node image were written, so its pair words become unknown and
        its cluster stays incomplete. Results already in `results` are kept.
        """
        if self.beats:
            head = self.beats[0][0]
            length = head >> 32 & 0xFFF
            start = head & 0x3FF
            cluster = head >> 16 & 3
            node = head >> 48 == MARKER and head >> 44 & 0xF == TYPE_NODE
            if node and 1 <= length <= MAX_NODE_BEATS and start + length <= PAIR_WORDS:
                self.incomplete[cluster] = True
                for offset in range(min(len(self.beats) - 1, length)):
                    self.memory[cluster][start + offset] = None
        self.beats = []
        self.config = Config()
        self.errors = 0
        self.dropped = 0
        self.samples = 0


# Case files

def read_hex(path):
    values = []
    for line in Path(path).read_text().splitlines():
        line = line.strip()
        if line and not line.startswith("//"):
            values.append(int(line, 16))
    return values


def load_case(folder, suffix=""):
    """Return (config, image, used, samples, expected) of a case folder."""
    folder = Path(folder)
    registers = read_hex(folder / f"config{suffix}.hex")
    config = Config(mode=registers[0], classes=registers[1], trees=registers[2:6])
    flat = read_hex(folder / f"image{suffix}.hex")
    image = [flat[cluster * PAIR_WORDS:(cluster + 1) * PAIR_WORDS] for cluster in range(CLUSTERS)]
    used = read_hex(folder / f"used{suffix}.hex")
    lines = read_hex(folder / "samples.hex")
    samples = [(lines[index], unpack_sample_beats(lines[index + 1:index + 5])) for index in range(0, len(lines), 5)]
    expected = read_hex(folder / f"expect{suffix}.hex")
    return config, image, used, samples, expected


def check_case(folder, verbose=False):
    folder = Path(folder)
    if not (folder / "count.hex").exists():
        print(f"{folder}: no count.hex, not a case folder")
        return 1
    failures = 0
    count = read_hex(folder / "count.hex")[0]
    suffixes = [""] + (["_b"] if (folder / "image_b.hex").exists() else [])
    for suffix in suffixes:
        config, image, _, samples, expected = load_case(folder, suffix)
        if len(samples) != count or len(expected) != count:
            print(f"{folder.name}{suffix}: count {count}, samples {len(samples)}, expected {len(expected)}")
            failures += 1
        for (tag, features), beat in zip(samples, expected):
            cls, score, walk_error = evaluate(image, config, features)
            got = result_beat(tag, cls, score, walk_error)
            if verbose:
                shown = "walk error" if walk_error else f"class {cls} score {score}"
                print(f"{folder.name}{suffix} tag {tag:04x} {shown}")
            if got != beat:
                print(f"{folder.name}{suffix} tag {tag:04x}: model {got:016x}, file {beat:016x}")
                failures += 1
    return failures


def main():
    parser = argparse.ArgumentParser(description="Evaluate case folders with the reference model and compare with their expect files.")
    parser.add_argument("cases", nargs="+", help="case folders, such as tests/cases/workload")
    parser.add_argument("--verbose", action="store_true", help="print every result")
    arguments = parser.parse_args()
    failures = 0
    for folder in arguments.cases:
        print(f"checking {folder}")
        failures += check_case(folder, arguments.verbose)
    print("model agrees with every case" if not failures else f"{failures} failures")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
