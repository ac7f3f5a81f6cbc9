#!/usr/bin/env python3
"""Cycle-level throughput model.

Usage: python3 model/cycle_model.py [--lanes N...] [--passes N] [--credit-delay N] [--case FOLDER]
"""

import argparse
import sys
import time
from pathlib import Path

from tte_model import BANKS, CLUSTERS, bank_of, load_case, walk

LOOP = 4
THREADS = 8
VECTOR_BEATS = 8
SAMPLE_BEATS = 4
RESULT_CREDITS = 2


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
                trace = []
                walk(image[cluster], tree, features, config.mode == 1, trace)
                trees.append(tuple(bank_of(address) for address in trace))
            per_sample.append(trees)
        paths.append(per_sample)
    return paths


# Cluster

class Thread:
    __slots__ = ("banks", "position", "ready")

    def __init__(self, banks, ready):
        self.banks = banks
        self.position = 0
        self.ready = ready


class Lane:
    def __init__(self, index):
        self.index = index
        self.sample = None
        self.start = 0
        self.trees = []
        self.next_tree = 0
        self.threads = []
        self.last_leaf = 0
        self.finished = None

    def load(self, sample, trees, start):
        self.sample = sample
        self.trees = trees
        self.start = start
        self.next_tree = 0
        self.threads = []
        self.last_leaf = start
        self.finished = None

        # hand the first trees to the threads
        while self.next_tree < len(trees) and len(self.threads) < THREADS:
            self.threads.append(Thread(trees[self.next_tree], start))
            self.next_tree += 1

    def walking(self, cycle):
        return self.sample is not None and self.finished is None and cycle >= self.start

    def pick(self, cycle, lanes):
        """Return the thread to present, preferring one whose bank this lane owns now."""
        best = None
        best_key = None
        for thread in self.threads:
            if thread is None or thread.ready > cycle:
                continue
            bank = thread.banks[thread.position]
            owned = (bank + cycle) % lanes == self.index
            key = (not owned, thread.ready)
            if best_key is None or key < best_key:
                best, best_key = thread, key
        return best

    def granted(self, slot, cycle):
        thread = self.threads[slot]
        thread.position += 1
        if thread.position < len(thread.banks):
            thread.ready = cycle + LOOP
            return

        # leaf at C3, so the next tree's root goes out one loop later
        self.last_leaf = max(self.last_leaf, cycle + LOOP - 1)
        if self.next_tree < len(self.trees):
            self.threads[slot] = Thread(self.trees[self.next_tree], cycle + LOOP)
            self.next_tree += 1
        else:
            self.threads[slot] = None
            if all(other is None for other in self.threads):
                self.finished = self.last_leaf + 1


class Cluster:
    def __init__(self, lanes, paths):
        self.lane_count = lanes
        self.lanes = [Lane(index) for index in range(lanes)]
        self.paths = paths
        self.order = []
        self.result_credits = RESULT_CREDITS
        self.port_free = 0
        self.round_robin = [0] * BANKS
        self.requests = 0
        self.grants = 0

    def free_lane(self):
        for lane in self.lanes:
            if lane.sample is None:
                return lane
        return None

    def load(self, sample, start):
        lane = self.free_lane()
        lane.load(sample, self.paths[sample % len(self.paths)], start)
        self.order.append(lane)

    def step(self, cycle):
        # pick one request in every walking lane
        asking = [[] for _ in range(BANKS)]
        for lane in self.lanes:
            if not lane.walking(cycle):
                continue
            thread = lane.pick(cycle, self.lane_count)
            if thread is None:
                continue
            self.requests += 1
            asking[thread.banks[thread.position]].append((lane, lane.threads.index(thread)))

        # grant the owner first, then round robin
        for bank, requests in enumerate(asking):
            if not requests:
                continue
            owner = (bank + cycle) % self.lane_count
            winner = None
            for lane, slot in requests:
                if lane.index == owner:
                    winner = (lane, slot)
            if winner is None:
                pointer = self.round_robin[bank]
                winner = min(requests, key=lambda request: (request[0].index - pointer) % self.lane_count)
                self.round_robin[bank] = (winner[0].index + 1) % self.lane_count
            self.grants += 1
            winner[0].granted(winner[1], cycle)

    def send_result(self, cycle):
        """Start the oldest finished vector and return the cycle of its last beat."""
        if not self.order or self.port_free > cycle or self.result_credits == 0:
            return None
        lane = self.order[0]
        if lane.finished is None or lane.finished > cycle:
            return None
        self.order.pop(0)
        self.result_credits -= 1
        self.port_free = cycle + VECTOR_BEATS
        lane.sample = None
        return cycle + VECTOR_BEATS - 1


# Top

def run(paths, lanes, samples, interval=0, credit_delay=0, band_delay=2, warm_up=32):
    """Return (cycles per sample, grant rate, mean latency) of one run."""
    clusters = [Cluster(lanes, paths[cluster]) for cluster in range(CLUSTERS)]
    credits = [lanes] * CLUSTERS
    pointers = [0] * CLUSTERS
    events = []
    fifos = [[] for _ in range(CLUSTERS)]
    bus_free = 0
    popped = []
    arrival = [index * interval for index in range(samples)]

    cycle = 0
    while len(popped) < samples:
        # return lane and result credits that are due
        due = [event for event in events if event[0] <= cycle]
        events = [event for event in events if event[0] > cycle]
        for _, kind, cluster in due:
            if kind == "lane":
                credits[cluster] += 1
            else:
                clusters[cluster].result_credits += 1

        # dispatch the oldest waiting sample to every cluster that can take it
        if bus_free <= cycle:
            ready = [cluster for cluster in range(CLUSTERS)
                     if credits[cluster] and pointers[cluster] < samples and arrival[pointers[cluster]] <= cycle]
            if ready:
                oldest = min(pointers[cluster] for cluster in ready)
                for cluster in ready:
                    if pointers[cluster] == oldest:
                        credits[cluster] -= 1
                        pointers[cluster] += 1
                        clusters[cluster].load(oldest, cycle + SAMPLE_BEATS)
                bus_free = cycle + SAMPLE_BEATS

        # run the node loops
        for cluster in clusters:
            cluster.step(cycle)

        # send result vectors, freeing their lanes
        for index, cluster in enumerate(clusters):
            last = cluster.send_result(cycle)
            if last is not None:
                fifos[index].append(last + band_delay)
                events.append((last + 1 + credit_delay, "lane", index))

        # add the four heads once all have arrived
        if all(fifo and fifo[0] <= cycle for fifo in fifos):
            for index, fifo in enumerate(fifos):
                fifo.pop(0)
                events.append((cycle + band_delay, "result", index))
            popped.append(cycle)
        cycle += 1

    requests = sum(cluster.requests for cluster in clusters)
    grants = sum(cluster.grants for cluster in clusters)
    rate = (popped[-1] - popped[warm_up - 1]) / (samples - warm_up)
    latency = sum(popped[index] - arrival[index] for index in range(warm_up, samples)) / (samples - warm_up)
    return rate, grants / requests, latency


def main():
    parser = argparse.ArgumentParser(
        description="Measure sustained cycles per sample with the cycle-level model.",
        epilog="Cycles per sample are taken between the 32nd and the last result with every sample waiting "
               "from the start. Latency is from a sample's arrival to its sums at the top, with samples "
               "arriving one per target interval.")
    parser.add_argument("--case", default=str(Path(__file__).resolve().parent.parent / "tests" / "cases" / "workload"),
                        help="case folder whose image and samples are walked (default: the workload case)")
    parser.add_argument("--lanes", type=int, nargs="+", default=[3, 4, 5], help="lane counts to run")
    parser.add_argument("--passes", type=int, default=2, help="times the case's samples are sent")
    parser.add_argument("--credit-delay", type=int, default=0,
                        help="extra cycles from a lane's last result beat to its credit at the dispatcher")
    arguments = parser.parse_args()

    print(f"walking {arguments.case}")
    paths = bank_paths(arguments.case)
    count = len(paths[0])
    reads = [sum(len(tree) for per_sample in cluster for tree in per_sample) / count for cluster in paths]
    print("reads per sample by cluster: " + " ".join(f"{value:.1f}" for value in reads))

    samples = count * arguments.passes
    rows = []
    for lanes in arguments.lanes:
        began = time.time()
        rate, grant, _ = run(paths, lanes, samples, credit_delay=arguments.credit_delay)
        target = 80 * 4 / lanes
        _, _, latency = run(paths, lanes, samples, interval=round(target), credit_delay=arguments.credit_delay)
        rows.append((lanes, rate, target, grant, latency))
        print(f"LANES {lanes}: {rate:.1f} cycles per sample, grant rate {grant:.3f} ({time.time() - began:.1f} s)")

    print()
    print("LANES  cycles/sample  target  margin  grant rate  latency at target")
    for lanes, rate, target, grant, latency in rows:
        print(f"{lanes:5d}  {rate:13.1f}  {target:6.1f}  {100 * (target - rate) / target:5.1f}%  "
              f"{grant:10.3f}  {latency:17.0f}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
