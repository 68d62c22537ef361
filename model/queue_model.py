#!/usr/bin/env python3
import argparse
import random
import sys
import time
from collections import deque

NUM_BANKS = 8
NUM_LANES = 2
INPUT_DEPTH = 8
EAST_BANKS = (2, 3, 6, 7)
PREFIX = 0
HOST = 1

# every delay counts from the cycle in which a decision is taken to the first cycle that can use its effect.
# A request on the pins in cycle t is at the head of its input queue, hashed and checked for a bank credit, in t + 2
REQUEST_TO_HEAD = 2
# input queue pop to the next send: credit pulse register, then the credit register of the sender. The lane round
# trip is 4 cycles, well inside 8 credits
POP_TO_SENDER_CREDIT = 2
# bank select (cycle 2 or 11) to arbitration in the bank: spine register (east only) and bank input register
SELECT_TO_ARBITRATION = {"east": 3, "west": 2}
# probe queue pop to the top spending that credit again: credit register in the bank, spine register (east only)
# and the counter in the top. The probe credit round trip is 6 cycles east and 4 west
POP_TO_PROBE_CREDIT = {"east": 3, "west": 2}
# arbitration to a result that the concentrator can pick: SRAM read, correction, compare and result register,
# spine register (east only) and return buffer
ARBITRATION_TO_RESULT = {"east": 5, "west": 4}
# a prefix result waits one cycle in its return buffer before the prefix concentrator can pick it, and a host result
# one cycle before the response concentrator can
PREFIX_BUFFER_WAIT = 1
HOST_BUFFER_WAIT = 1
# concentrator pick to the bank issuing against that return credit again: pulse register in the top, spine register
# (east only), bank input register and the counter in the bank. With the cycle a result waits in its return buffer,
# the return credit round trip is 10 cycles east and 8 west, so RETURN_DEPTH 2 holds an eastern bank below its mean load of a quarter probe per class and cycle
PICK_TO_RETURN_CREDIT = {"east": 4, "west": 3}
# prefix concentrator pick to the host hash and bank select of its output slot
PICK_TO_HOST_SELECT = 1
# response concentrator pick to the response on the pins, through the response output register
PICK_TO_PINS = 2
# one engine access every 8 cycles: issue, bank input register, SRAM read, correction, result register and the
# registered AND-OR read bus back to the engine, which then issues the next access
UPDATE_INTERVAL = 8

HORIZON = 16


def side(bank):
    return "east" if bank in EAST_BANKS else "west"


class Lookup:
    __slots__ = ("sent", "prefix_bank", "host_bank", "hit", "ready")

    def __init__(self, sent, prefix_bank, host_bank, hit):
        self.sent = sent
        self.prefix_bank = prefix_bank
        self.host_bank = host_bank
        self.hit = hit
        self.ready = 0


class Pipeline:
    def __init__(self, probe_depth, return_depth, seed=1, hit_fraction=1.0, update_interval=UPDATE_INTERVAL,
                 shares=None):
        self.probe_depth = probe_depth
        self.return_depth = return_depth
        self.random = random.Random(seed)
        self.hit_fraction = hit_fraction
        self.update_interval = update_interval
        self.shares = shares
        self.cycle = 0
        self.events = [[] for _ in range(HORIZON)]

        self.sender_credits = [INPUT_DEPTH] * NUM_LANES
        self.input_queues = [deque() for _ in range(NUM_LANES)]
        self.probe_credits = [[[probe_depth] * NUM_LANES for _ in range(2)] for _ in range(NUM_BANKS)]
        self.probe_queues = [[[deque() for _ in range(NUM_LANES)] for _ in range(2)] for _ in range(NUM_BANKS)]
        self.round_robin = [[0, 0] for _ in range(NUM_BANKS)]
        self.return_credits = [[return_depth, return_depth] for _ in range(NUM_BANKS)]
        self.return_buffers = [[deque() for _ in range(NUM_BANKS)] for _ in range(2)]
        self.slots = [None] * NUM_LANES
        self.prefix_pointer = 0
        self.response_pointer = 0

        self.responses = 0
        self.latency_total = 0
        self.latency_largest = 0
        self.latencies = []

    def schedule(self, delay, event):
        assert 0 < delay < HORIZON
        self.events[(self.cycle + delay) % HORIZON].append(event)

    def apply_events(self):
        now = self.events[self.cycle % HORIZON]
        self.events[self.cycle % HORIZON] = []
        for event in now:
            kind = event[0]
            if kind == "sender_credit":
                self.sender_credits[event[1]] += 1
            elif kind == "probe":
                _, bank, probe_class, lane, lookup = event
                queue = self.probe_queues[bank][probe_class][lane]
                queue.append(lookup)
                assert len(queue) <= self.probe_depth
            elif kind == "probe_credit":
                _, bank, probe_class, lane = event
                self.probe_credits[bank][probe_class][lane] += 1
            elif kind == "return_credit":
                _, bank, probe_class = event
                self.return_credits[bank][probe_class] += 1
            elif kind == "result":
                _, bank, probe_class, lookup = event
                buffer = self.return_buffers[probe_class][bank]
                buffer.append(lookup)
                assert len(buffer) <= self.return_depth
            elif kind == "response":
                latency = self.cycle - event[1].sent
                self.responses += 1
                self.latency_total += latency
                self.latency_largest = max(self.latency_largest, latency)
                self.latencies.append(latency)

    def send(self, lane, prefix_bank, host_bank, hit=True):
        self.sender_credits[lane] -= 1
        lookup = Lookup(self.cycle, prefix_bank, host_bank, hit)
        lookup.ready = self.cycle + REQUEST_TO_HEAD
        self.input_queues[lane].append(lookup)
        assert len(self.input_queues[lane]) <= INPUT_DEPTH

    # shares, when given, are two lists of eight bank weights, for the prefix bank and for the host bank
    def send_random(self):
        for lane in range(NUM_LANES):
            if self.sender_credits[lane]:
                hit = self.random.random() < self.hit_fraction
                if self.shares is None:
                    banks = self.random.randrange(NUM_BANKS), self.random.randrange(NUM_BANKS)
                else:
                    banks = [self.random.choices(range(NUM_BANKS), weights)[0] for weights in self.shares]
                self.send(lane, *banks, hit)

    # prefix hash and bank select, head of line only
    def select_prefix_banks(self):
        for lane in range(NUM_LANES):
            queue = self.input_queues[lane]
            if not queue or queue[0].ready > self.cycle:
                continue
            bank = queue[0].prefix_bank
            if not self.probe_credits[bank][PREFIX][lane]:
                continue
            self.probe_credits[bank][PREFIX][lane] -= 1
            self.schedule(POP_TO_SENDER_CREDIT, ("sender_credit", lane))
            self.schedule(SELECT_TO_ARBITRATION[side(bank)], ("probe", bank, PREFIX, lane, queue.popleft()))

    # an engine access takes both SRAM groups of its bank for the cycle
    def arbitrate(self):
        update_bank = None
        if self.update_interval and self.cycle % self.update_interval == 0:
            update_bank = self.random.randrange(NUM_BANKS)
        for bank in range(NUM_BANKS):
            if bank == update_bank:
                continue
            for probe_class in (PREFIX, HOST):
                if not self.return_credits[bank][probe_class]:
                    continue
                queues = self.probe_queues[bank][probe_class]
                first = self.round_robin[bank][probe_class]
                for lane in (first, 1 - first):
                    if queues[lane]:
                        break
                else:
                    continue
                lookup = queues[lane].popleft()
                self.round_robin[bank][probe_class] = 1 - lane
                self.return_credits[bank][probe_class] -= 1
                self.schedule(POP_TO_PROBE_CREDIT[side(bank)], ("probe_credit", bank, probe_class, lane))
                wait = PREFIX_BUFFER_WAIT if probe_class == PREFIX else HOST_BUFFER_WAIT
                self.schedule(ARBITRATION_TO_RESULT[side(bank)] + wait, ("result", bank, probe_class, lookup))

    # host hash and bank select of each concentrator output slot
    def select_host_banks(self):
        for lane in range(NUM_LANES):
            lookup = self.slots[lane]
            if lookup is None or not lookup.hit or lookup.ready > self.cycle:
                continue
            bank = lookup.host_bank
            if not self.probe_credits[bank][HOST][lane]:
                continue
            self.probe_credits[bank][HOST][lane] -= 1
            self.slots[lane] = None
            self.schedule(SELECT_TO_ARBITRATION[side(bank)], ("probe", bank, HOST, lane, lookup))

    # up to two of the eight host return buffers and the two prefix-miss slots
    def concentrate_responses(self):
        picked = 0
        last = None
        for offset in range(NUM_BANKS + NUM_LANES):
            if picked == NUM_LANES:
                break
            source = (self.response_pointer + offset) % (NUM_BANKS + NUM_LANES)
            if source < NUM_BANKS:
                buffer = self.return_buffers[HOST][source]
                if not buffer:
                    continue
                lookup = buffer.popleft()
                self.schedule(PICK_TO_RETURN_CREDIT[side(source)], ("return_credit", source, HOST))
            else:
                lookup = self.slots[source - NUM_BANKS]
                if lookup is None or lookup.hit or lookup.ready > self.cycle:
                    continue
                self.slots[source - NUM_BANKS] = None
            self.schedule(PICK_TO_PINS, ("response", lookup))
            picked += 1
            last = source
        if last is not None:
            self.response_pointer = (last + 1) % (NUM_BANKS + NUM_LANES)

    # up to two of the eight prefix return buffers into free output slots, slot 0 first
    def concentrate_prefix_results(self):
        free = [lane for lane in range(NUM_LANES) if self.slots[lane] is None]
        last = None
        for offset in range(NUM_BANKS):
            if not free:
                break
            bank = (self.prefix_pointer + offset) % NUM_BANKS
            buffer = self.return_buffers[PREFIX][bank]
            if not buffer:
                continue
            lookup = buffer.popleft()
            lookup.ready = self.cycle + PICK_TO_HOST_SELECT
            self.slots[free.pop(0)] = lookup
            self.schedule(PICK_TO_RETURN_CREDIT[side(bank)], ("return_credit", bank, PREFIX))
            last = bank
        if last is not None:
            self.prefix_pointer = (last + 1) % NUM_BANKS

    def step(self, traffic=True):
        self.apply_events()
        if traffic:
            self.send_random()
        self.select_prefix_banks()
        self.arbitrate()
        self.select_host_banks()
        self.concentrate_responses()
        self.concentrate_prefix_results()
        self.cycle += 1


def sustained(probe_depth, return_depth, cycles, warmup, seed, update_interval=UPDATE_INTERVAL, shares=None):
    pipeline = Pipeline(probe_depth, return_depth, seed, update_interval=update_interval, shares=shares)
    for _ in range(warmup):
        pipeline.step()
    responses = pipeline.responses
    latency = pipeline.latency_total
    for _ in range(cycles):
        pipeline.step()
    count = pipeline.responses - responses
    return count / cycles, (pipeline.latency_total - latency) / count


def unloaded_latency(prefix_bank, host_bank, hit=True):
    pipeline = Pipeline(4, 4, update_interval=0)
    pipeline.send(0, prefix_bank, host_bank, hit)
    while pipeline.responses == 0:
        pipeline.step(traffic=False)
        assert pipeline.cycle < 100
    return pipeline.latencies[0]


def main():
    parser = argparse.ArgumentParser(description="sustained lookups per cycle of the lookup pipeline")
    parser.add_argument("--cycles", type=int, default=20000)
    parser.add_argument("--warmup", type=int, default=2000)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--update-interval", type=int, default=UPDATE_INTERVAL, help="0 turns engine accesses off")
    args = parser.parse_args()
    start = time.time()

    depths = (2, 4, 8)
    engine = "one engine access every %d cycles" % args.update_interval if args.update_interval else "no engine access"
    print("lookups per cycle, random keys that all hit, %s" % engine)
    print("PROBE_DEPTH | " + " | ".join("RETURN_DEPTH %d" % depth for depth in depths))
    for probe_depth in depths:
        row = []
        for return_depth in depths:
            rate, latency = sustained(probe_depth, return_depth, args.cycles, args.warmup, args.seed,
                                      args.update_interval)
            row.append("%.3f (%.1f)" % (rate, latency))
        print("%11d | %s" % (probe_depth, " | ".join("%15s" % cell for cell in row)))
    print("(mean latency in cycles in parentheses)")

    print("unloaded latency, request cycle to response cycle on the pins:")
    for prefix_bank, host_bank in ((2, 3), (2, 0), (0, 3), (0, 1)):
        print("  prefix bank %d (%s), host bank %d (%s): %d" % (
            prefix_bank, side(prefix_bank), host_bank, side(host_bank), unloaded_latency(prefix_bank, host_bank)))
    print("  prefix miss in bank %d (%s): %d" % (2, side(2), unloaded_latency(2, 0, hit=False)))
    print("  largest over every pair of banks: %d" % max(unloaded_latency(p, h) for p in range(NUM_BANKS)
                                                     for h in range(NUM_BANKS)))
    print("run time %.1f s" % (time.time() - start))
    return 0


if __name__ == "__main__":
    sys.exit(main())
