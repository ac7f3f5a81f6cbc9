#!/usr/bin/env python3
"""Cycle-level throughput model."""

import argparse
import sys
import time
from pathlib import Path

from tte_model import BANKS, CLUSTERS, ModelError, bank_of, load_case, walk

THREADS = 8
CLASSES = 8
RESULT_CREDITS = 2
SAMPLE_SLOTS = 128
STREAM_BEATS = 5
TAIL_THREADS = 3

# Cycles from the dispatcher's decision to beat 0 at its output register, and
# from a result start to the next one (eight reads, three adder stages and the
# queue write).
READ_LATENCY = 4
RESULT_SPACING = 13


# Workload

def bank_paths(folder):
    """Return, for each cluster and sample, the bank sequence of every tree."""
    config, image, _, samples, _ = load_case(folder)
    paths = []
    for cluster in range(CLUSTERS):
        per_sample = []
        for _, features in samples:
            trees = []
            for tree in range(config.trees[cluster]):
                trees.append(walk_banks(image[cluster], tree, features, config.mode == 1))
            per_sample.append(trees)
        paths.append(per_sample)
    return paths


def walk_banks(words, tree, features, forest):
    trace = []
    if walk(words, tree, features, forest, trace) is None:
        raise ModelError(f"tree {tree} never reaches a leaf, and the cycle model has no walk limit")
    return tuple(bank_of(address) for address in trace)


# Lane

class Lane:
    def __init__(self, index, lanes):
        self.index = index
        self.lanes = lanes
        self.free = True
        self.walking = False
        self.done = False
        self.hold_full = False
        self.sample = None
        self.trees = ()
        self.next_tree = 0
        self.busy = [False] * THREADS
        self.ready = [False] * THREADS
        self.path = [()] * THREADS
        self.position = [0] * THREADS
        self.current = None
        self.request_bank = None
        self.c1 = None
        self.c2 = None
        self.c3 = None
        self.c4_leaf = False

    def combine(self, cycle):
        """Work out the lane's signals of this cycle from its registers."""
        self.child = None
        self.leaf = None
        if self.c3 is not None:
            thread, is_leaf = self.c3
            if is_leaf:
                self.leaf = thread
            else:
                self.child = thread
        all_started = self.next_tree == len(self.trees)
        self.start = self.walking and not all_started and not all(self.busy)
        self.finished = all_started and not any(self.busy) and not self.c4_leaf
        self.move = ((self.walking and self.finished) or self.done) and not self.hold_full

        # pick the next request, owned bank of the coming cycle first
        self.pick = None
        candidates = [thread for thread in range(THREADS) if self.ready[thread] and thread != self.current]
        owned = [thread for thread in candidates
                 if (self.path[thread][self.position[thread]] + cycle + 1) % self.lanes == self.index]
        if self.child is not None:
            child_bank = self.path[self.child][self.position[self.child] + 1]
            if (child_bank + cycle + 1) % self.lanes == self.index or not owned:
                self.pick = (self.child, child_bank)
        if self.pick is None and candidates:
            thread = owned[0] if owned else candidates[0]
            self.pick = (thread, self.path[thread][self.position[thread]])

    def update(self, granted, load, release):
        """Clock the lane, with the grant, load and release of this cycle."""
        if not self.free or load is not None:
            self.clock_threads(granted)
        if load is not None:
            self.sample, self.trees = load
            self.next_tree = 0

        finished = self.finished
        move = self.move
        walking = self.walking
        if load is not None:
            self.free = False
            self.walking = True
        else:
            if move:
                self.free = True
            if finished:
                self.walking = False
        if move:
            self.done = False
        elif walking and finished:
            self.done = True
        if move:
            self.hold_full = True
        elif release:
            self.hold_full = False

    def clock_threads(self, granted):
        current = self.current
        if granted:
            self.ready[current] = False
        if self.start:
            thread = self.busy.index(False)
            self.busy[thread] = True
            self.ready[thread] = True
            self.path[thread] = self.trees[self.next_tree]
            self.position[thread] = 0
            self.next_tree += 1
        if self.child is not None:
            self.ready[self.child] = True
            self.position[self.child] += 1
        if self.leaf is not None:
            self.busy[self.leaf] = False

        # load the request register, C0
        if self.pick is not None:
            self.current, self.request_bank = self.pick
        elif granted:
            self.current, self.request_bank = None, None

        # move the tags through C1 to C3, then the leaf add
        self.c4_leaf = self.leaf is not None
        self.c3 = self.c2
        self.c2 = self.c1
        if granted:
            self.c1 = (current, self.position[current] == len(self.path[current]) - 1)
        else:
            self.c1 = None


# Cluster

class Cluster:
    def __init__(self, index, lanes, paths):
        self.index = index
        self.lane_count = lanes
        self.lanes = [Lane(lane, lanes) for lane in range(lanes)]
        self.paths = paths
        self.after_last = [(1 << lanes) - 1] * BANKS
        self.beats = {}
        self.lane_of = {}

        # command port
        self.stage_busy = False
        self.stage_full = False
        self.stage_sample = None

        # result port
        self.order = []
        self.result_credits = RESULT_CREDITS
        self.credit_in = False
        self.sending = False
        self.read_class = 0

        # lane credits
        self.free_before = [True] * lanes
        self.occupied_before = False
        self.owed = 0
        self.credit_valid = False

        # counts
        self.requests = 0
        self.grants = 0
        self.lane_cycles = {"walking": 0, "holding": 0, "free": 0, "tail": 0}

    def arbitrate(self, cycle):
        """Return the lanes granted in this cycle, owner first, then round robin."""
        granted = [False] * self.lane_count
        for bank in range(BANKS):
            asking = 0
            for lane in self.lanes:
                if lane.request_bank == bank:
                    asking |= 1 << lane.index
            if not asking:
                continue
            owner = 1 << ((bank + cycle) % self.lane_count)
            if asking & owner:
                pick = owner
            else:
                upper = asking & self.after_last[bank]
                pool = upper if upper else asking
                pick = pool & -pool
                self.after_last[bank] = ~(pick | (pick - 1)) & ((1 << self.lane_count) - 1)
            granted[pick.bit_length() - 1] = True
        return granted

    def step(self, cycle, result_credit, counting):
        """Run one cycle. Return (lane credit out, cycle of a vector's last beat or None)."""
        lanes = self.lanes
        for lane in lanes:
            lane.combine(cycle)
        granted = self.arbitrate(cycle)
        for lane in lanes:
            if lane.request_bank is not None:
                self.requests += 1
                self.grants += granted[lane.index]

        # start and end vectors
        head_ready = bool(self.order) and lanes[self.order[0]].hold_full
        start = not self.sending and head_ready and self.result_credits > 0
        last = self.sending and self.read_class == CLASSES - 1
        release = self.order[0] if last else None

        # take a beat and load a full sample
        beat = self.beats.pop(cycle, None)
        load = None
        if self.stage_full:
            for lane in lanes:
                if lane.free:
                    load = lane.index
                    break
        if beat is not None and self.stage_full and load is None:
            raise AssertionError(f"cluster {self.index}: beat at cycle {cycle} while a full sample waits")

        # Count a credit for every lane that becomes free, and one more for the
        # staging register while the cluster holds any sample.
        free = [lane.free for lane in lanes]
        occupied = self.stage_busy or not all(free)
        owed_add = sum(now and not before for now, before in zip(free, self.free_before))
        owed_add += int(occupied and not self.occupied_before) - int(self.occupied_before and not occupied)
        credit_out = self.credit_valid

        # sort the lane-cycles
        if counting:
            for lane in lanes:
                if lane.free:
                    self.lane_cycles["free"] += 1
                elif lane.done:
                    self.lane_cycles["holding"] += 1
                else:
                    self.lane_cycles["walking"] += 1
                    if sum(lane.busy) <= TAIL_THREADS:
                        self.lane_cycles["tail"] += 1

        # clock the lanes
        for lane in lanes:
            loaded = None
            if load == lane.index:
                loaded = (self.stage_sample, self.paths[self.stage_sample % len(self.paths)])
            lane.update(granted[lane.index], loaded, release == lane.index)

        # update the staging register
        if beat is not None and beat[1] == 0:
            self.stage_busy = True
        elif load is not None:
            self.stage_busy = False
        if beat is not None and beat[1] == 3:
            self.stage_full = True
            self.stage_sample = beat[0]
        elif load is not None:
            self.stage_full = False

        # update the result port
        if last:
            self.order.pop(0)
        if load is not None:
            self.order.append(load)
            self.lane_of[self.stage_sample] = load
        self.result_credits += int(self.credit_in) - int(start)
        self.credit_in = result_credit
        if start:
            self.sending = True
            self.read_class = 0
        elif self.sending:
            if last:
                self.sending = False
            self.read_class += 1
        self.credit_valid = self.owed != 0
        self.owed += owed_add - int(self.owed != 0)
        self.free_before = free
        self.occupied_before = occupied
        return credit_out, cycle if last else None


# Top

def run(paths, lanes, samples, interval=0, limit=2_000_000):
    """Return the result start cycles, arrival cycles and clusters of one run.

    Cluster k lies k + 1 band stages from the top in each direction, which
    sets the delays of its beats, credits, vectors and result credits below.
    """
    clusters = [Cluster(index, lanes, paths[index]) for index in range(CLUSTERS)]
    credits = [lanes] * CLUSTERS
    pointers = [0] * CLUSTERS
    credit_returns = {}
    result_credits = {}
    fifos = [[] for _ in range(CLUSTERS)]
    arrival = []
    popped = []
    decide_from = 0
    next_result = 0
    max_credit = lanes
    counting = False
    window = result_window(samples)

    cycle = 0
    while len(popped) < samples:
        if cycle > limit:
            raise RuntimeError(f"no progress after {limit} cycles, {len(popped)} results")

        # Samples come in five beats each, held back while the engine holds
        # its full number of samples.
        if len(arrival) < samples:
            due = len(arrival) * max(interval, STREAM_BEATS)
            if len(arrival) >= SAMPLE_SLOTS:
                room = len(popped) > len(arrival) - SAMPLE_SLOTS
                due = max(due, cycle) if room else None
            if due is not None and due <= cycle:
                arrival.append(cycle)
        written = len(arrival)

        # Dispatch the lowest eligible cluster's sample to every cluster at it.
        # A read that meets a sample write on its macro would wait a cycle,
        # which is not modelled.
        eligible = [credits[k] > 0 and pointers[k] < written for k in range(CLUSTERS)]
        if cycle >= decide_from and any(eligible):
            sample = pointers[eligible.index(True)]
            for k in range(CLUSTERS):
                if eligible[k] and pointers[k] == sample:
                    pointers[k] += 1
                    credits[k] -= 1
                    for beat in range(4):
                        clusters[k].beats[cycle + READ_LATENCY + k + 2 + beat] = (sample, beat)
            decide_from = cycle + READ_LATENCY
        for k in range(CLUSTERS):
            credits[k] += credit_returns.pop((cycle, k), 0)
            max_credit = max(max_credit, credits[k])

        # run the clusters and return their credits
        counting = window is not None and window[0] <= len(popped) < window[1]
        for k, cluster in enumerate(clusters):
            credit_out, last = cluster.step(cycle, result_credits.pop((cycle, k), False), counting)
            if credit_out:
                credit_returns[(cycle + k + 1, k)] = 1
            if last is not None:
                fifos[k].append(last + k + 3)

        # add the four head vectors once all have arrived
        if cycle >= next_result and all(fifo and fifo[0] <= cycle for fifo in fifos):
            for k, fifo in enumerate(fifos):
                fifo.pop(0)
                result_credits[(cycle + 10 + k, k)] = True
            popped.append(cycle)
            next_result = cycle + RESULT_SPACING
        cycle += 1

    return popped, arrival, clusters, max_credit


def lane_choices(paths, lanes, samples):
    """Return, for each cluster, the lane that each sample was copied into."""
    _, _, clusters, _ = run(paths, lanes, samples)
    return [[cluster.lane_of[sample] for sample in range(samples)] for cluster in clusters]


def result_window(samples):
    """Return the first and last result of the rate, as the testbench takes them."""
    last = min(samples, 160)
    first = 32 if last > 64 else 1
    return (first, last) if last > first else None


def measure(paths, lanes, samples):
    popped, _, clusters, max_credit = run(paths, lanes, samples)
    first, last = result_window(samples)
    span = last - first
    rate = (popped[last - 1] - popped[first - 1]) / span
    requests = sum(cluster.requests for cluster in clusters)
    grants = sum(cluster.grants for cluster in clusters)
    share = {name: sum(cluster.lane_cycles[name] for cluster in clusters) / CLUSTERS / span
             for name in clusters[0].lane_cycles}
    return rate, grants / requests, share, max_credit


def latency(paths, lanes, samples, interval):
    popped, arrival, _, _ = run(paths, lanes, samples, interval=interval)
    first = min(32, samples - 1)
    return sum(popped[index] - arrival[index] for index in range(first, samples)) / (samples - first)


def main():
    parser = argparse.ArgumentParser(
        description="Measure sustained cycles per sample with the cycle-level model.",
        epilog="Cycles per sample are taken from result 32 to result 160 (or the last), as the testbench's "
               "workload run takes them. Latency is from a sample's arrival to the start of its sums at the "
               "top, with samples arriving one per target interval.")
    parser.add_argument("--case", default=str(Path(__file__).resolve().parent.parent / "tests" / "cases" / "workload"),
                        help="case folder whose image and samples are walked (default: the workload case)")
    parser.add_argument("--lanes", type=int, nargs="+", default=[3, 4, 5], help="lane counts to run")
    parser.add_argument("--passes", type=int, default=1, help="times the case's samples are sent")
    arguments = parser.parse_args()

    print(f"walking {arguments.case}")
    try:
        paths = bank_paths(arguments.case)
    except ModelError as error:
        print(f"FAIL  {error}")
        return 1
    count = len(paths[0])
    reads = [sum(len(tree) for per_sample in cluster for tree in per_sample) / count for cluster in paths]
    print("reads per sample by cluster: " + " ".join(f"{value:.1f}" for value in reads))

    samples = count * arguments.passes
    if result_window(samples) is None:
        print(f"FAIL  {samples} samples are too few for a rate")
        return 1

    rows = []
    for lanes in arguments.lanes:
        began = time.time()
        rate, grant, share, max_credit = measure(paths, lanes, samples)
        target = 80 * 4 / lanes
        delay = latency(paths, lanes, samples, round(target))
        rows.append((lanes, rate, target, grant, delay))
        print(f"LANES {lanes}: {rate:.2f} cycles per sample, grant rate {grant:.3f}, "
              f"largest lane credit count {max_credit} ({time.time() - began:.1f} s)")
        print(f"  lane-cycles per sample and cluster: walking {share['walking']:.1f} "
              f"({share['tail']:.1f} with {TAIL_THREADS} threads or fewer busy), "
              f"waiting for the holding registers {share['holding']:.1f}, free {share['free']:.1f}")

    print()
    print("LANES  cycles/sample  normalized  target  margin  grant rate  latency at target")
    for lanes, rate, target, grant, delay in rows:
        print(f"{lanes:5d}  {rate:13.2f}  {rate * lanes / 4:10.2f}  {target:6.1f}  "
              f"{100 * (target - rate) / target:5.1f}%  {grant:10.3f}  {delay:17.0f}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
