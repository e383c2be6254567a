#!/usr/bin/env python3
"""Cycle-level throughput estimate of the crossbar and banks on saturated ports."""

import argparse
import random
from collections import deque

from vue_model import BANKS, WINDOW_OFFSETS, bank_of, local_index, sram_of

PORTS = 4
CACHE_ENTRIES = 16
VICTIM_DEPTH = 4
QUEUE_DEPTHS = (8, 12, 16, 24, 32, 40)

# A grant in cycle t loads the crossbar output register at edge t+1, the link
# and bank input registers follow, and the queue entry is written at edge
# t+4, so the bank can dequeue it in cycle t+4. A dequeue in cycle d loads
# req_credit at edge d+1, the link register at d+2 and the counter at d+3,
# which makes the default round trip from grant to reuse of its credit 7.
FORWARD_CYCLES = 4


class Bank:
    def __init__(self, queue_depth, credit_cycles):
        self.credits = queue_depth
        self.queue_depth = queue_depth
        self.arriving = deque([[] for _ in range(FORWARD_CYCLES)])
        self.returning = deque([0] * credit_cycles)
        self.queue = deque()
        self.lookup = None
        self.slot_of = {}
        self.tags = [None] * CACHE_ENTRIES
        self.pointer = 0
        self.victims = deque()
        self.stages = [None, None, None]
        self.looked_up = 0
        self.merged = 0
        self.deepest = 0

    def step(self, granted):
        # Queue write
        self.queue.extend(self.arriving.popleft())
        self.arriving.append([granted] if granted is not None else [])
        self.deepest = max(self.deepest, len(self.queue))
        assert len(self.queue) <= self.queue_depth

        # Read-modify-write pipeline, stages S1 to S3 holding their SRAM
        writing = self.stages[2]
        room = len(self.victims) < VICTIM_DEPTH
        issued = None
        if self.victims and sram_of(self.victims[0]) != writing:
            issued = sram_of(self.victims.popleft())
        self.stages = [issued, self.stages[0], self.stages[1]]

        # Cache lookup
        # The lookup waits on the victim room at the start of the cycle,
        # because the bank registers that condition.
        consumed = self.lookup is not None and room
        if consumed:
            m = self.lookup
            self.looked_up += 1
            if m in self.slot_of:
                self.merged += 1
            else:
                victim = self.tags[self.pointer]
                if victim is not None:
                    del self.slot_of[victim]
                    self.victims.append(victim)
                self.tags[self.pointer] = m
                self.slot_of[m] = self.pointer
                self.pointer = (self.pointer + 1) % CACHE_ENTRIES

        # Dequeue into the lookup register
        dequeued = 0
        if self.lookup is None or consumed:
            self.lookup = None
            if self.queue:
                self.lookup = self.queue.popleft()
                dequeued = 1
        self.returning.append(dequeued)


def uniform_offsets(randomizer):
    while True:
        yield randomizer.randrange(WINDOW_OFFSETS)


def hot_offsets(randomizer, hot_count, hot_share):
    hot = randomizer.sample(range(WINDOW_OFFSETS), hot_count)
    while True:
        if randomizer.random() < hot_share:
            yield randomizer.choice(hot)
        else:
            yield randomizer.randrange(WINDOW_OFFSETS)


def workload_offsets(workload, randomizer):
    if workload == "uniform":
        return uniform_offsets(randomizer)
    return hot_offsets(randomizer, 64, 0.9)


def simulate(queue_depth, workload, cycles, warmup, seed, round_trip):
    randomizer = random.Random(seed)
    offsets = workload_offsets(workload, randomizer)
    credit_cycles = round_trip - FORWARD_CYCLES
    banks = [Bank(queue_depth, credit_cycles) for _ in range(BANKS)]
    pointers = [0] * BANKS
    heads = [next(offsets) for _ in range(PORTS)]
    taken = stalled = starved = 0

    for cycle in range(warmup + cycles):
        measured = cycle >= warmup

        # Credit return
        for bank in banks:
            bank.credits += bank.returning.popleft()

        # Round-robin allocation with credit check
        wanted = [bank_of(offset) for offset in heads]
        grants = [None] * BANKS
        for b in range(BANKS):
            requests = [port for port in range(PORTS) if wanted[port] == b]
            if not requests:
                continue
            if banks[b].credits == 0:
                starved += measured
                continue
            port = min(requests, key=lambda p: (p - pointers[b]) % PORTS)
            pointers[b] = (port + 1) % PORTS
            banks[b].credits -= 1
            grants[b] = local_index(heads[port])
            heads[port] = next(offsets)
            taken += measured
        if measured and sum(g is not None for g in grants) < PORTS:
            stalled += 1

        for b in range(BANKS):
            banks[b].step(grants[b])

    return {
        "rate": taken / cycles,
        "stall": stalled / cycles,
        "starved": starved,
        "deepest": max(bank.deepest for bank in banks),
        "merged": sum(bank.merged for bank in banks) / sum(bank.looked_up for bank in banks),
    }


def service_rate(workload, cycles, seed):
    """Lookups per cycle of one bank whose queue never runs empty."""
    randomizer = random.Random(seed)
    offsets = workload_offsets(workload, randomizer)
    bank = Bank(cycles, 1)
    for _ in range(cycles):
        while len(bank.queue) < 2:
            offset = next(offsets)
            if bank_of(offset) == 0:
                bank.queue.append(local_index(offset))
        bank.step(None)
    return bank.looked_up / cycles


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--cycles", type=int, default=200000)
    parser.add_argument("--warmup", type=int, default=5000)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--round-trip", type=int, default=7)
    arguments = parser.parse_args()

    for workload in ("uniform", "hot"):
        rate = service_rate(workload, arguments.cycles, arguments.seed)
        print("%s: one saturated bank serves %.3f updates per cycle" % (workload, rate))

    print("workload  depth  updates/cycle  stall cycles  credit-starved  deepest queue  merged")
    for workload in ("uniform", "hot"):
        for depth in QUEUE_DEPTHS:
            result = simulate(depth, workload, arguments.cycles, arguments.warmup, arguments.seed, arguments.round_trip)
            print("%-8s  %5d  %13.3f  %11.1f%%  %14d  %13d  %5.1f%%" % (
                workload, depth, result["rate"], 100 * result["stall"], result["starved"],
                result["deepest"], 100 * result["merged"]))


if __name__ == "__main__":
    main()
