#!/usr/bin/env python3
"""Prints the figures on uneven bank shares of the Colugo-FIB Specification, section Throughput."""
import argparse
import random
import statistics
import sys
import time
from fractions import Fraction
from math import comb

import fib_model
import gen_hash
import queue_model

NUM_BANKS = queue_model.NUM_BANKS
EAST_BANKS = queue_model.EAST_BANKS
PROBE_DEPTH = 4
RETURN_DEPTH = fib_model.package_parameter("RETURN_DEPTH")
REQUIRED_RATE = 1.8
# the model has given up to 0.04 lookups per cycle more than the RTL for the same bank shares, seed spread included,
# so the bound keeps the model that far above the requirement
MARGIN = 0.04
LOADED_BANK = 6
HOSTS_PER_PREFIX = 2
# shares are in tenths of the mean share of a class
GRID = range(10, 19)


def share_name(tenths):
    return "%.1f" % (tenths / 10)


def rate(shares, seeds, cycles, warmup):
    return statistics.mean(queue_model.sustained(PROBE_DEPTH, RETURN_DEPTH, cycles, warmup, seed, shares=shares)[0]
                           for seed in seeds)


def one_bank_shares(tenths):
    share = tenths / 10 / NUM_BANKS
    return [share if bank == LOADED_BANK else (1 - share) / (NUM_BANKS - 1) for bank in range(NUM_BANKS)]


# prefixes go to way 0, else way 1, and a refused prefix is drawn again. Host inserts are taken as placed, because
# the host table is at most a quarter full here
def draw_table(generator, prefixes):
    taken = set()
    prefix_counts = [0] * NUM_BANKS
    host_counts = [0] * NUM_BANKS
    placed = 0
    while placed < prefixes:
        vrf = generator.getrandbits(12)
        prefix = generator.getrandbits(64)
        bank, row0, row1 = gen_hash.split(fib_model.prefix_hash(vrf, prefix))
        free = [way for way, row in enumerate((row0, row1)) if (bank, way, row) not in taken]
        if not free:
            continue
        way = free[0]
        row = (row0, row1)[way]
        taken.add((bank, way, row))
        pid = fib_model.make_pid(bank, way, row)
        placed += 1

        for _ in range(HOSTS_PER_PREFIX):
            prefix_counts[bank] += 1
            host_bank = gen_hash.split(fib_model.host_hash(pid, generator.getrandbits(64)))[0]
            host_counts[host_bank] += 1
    return prefix_counts, host_counts


# most loaded eastern bank of either class, in multiples of the mean share
def worst_share(table):
    total = sum(table[0])
    return max(counts[bank] for counts in table for bank in EAST_BANKS) * NUM_BANKS / total


def above(table, tenths):
    total = sum(table[0])
    return any(counts[bank] * NUM_BANKS * 10 > tenths * total for counts in table for bank in EAST_BANKS)


# summed square excess of the eastern banks over the mean, to pick the hardest tables within a bound
def excess(table):
    total = sum(table[0])
    return sum(max(0.0, counts[bank] * NUM_BANKS / total - 1) ** 2 for counts in table for bank in EAST_BANKS)


# one bank above the bound, with uniform banks and no refusals
def binomial_tail(keys, tenths):
    smallest = tenths * keys // (10 * NUM_BANKS) + 1
    return Fraction(sum(comb(keys, count) * (NUM_BANKS - 1) ** (keys - count) for count in range(smallest, keys + 1)),
                    NUM_BANKS ** keys)


# any eastern bank of either class above the bound, taking the banks as independent
def binomial_above(prefixes, tenths):
    inside = Fraction(1)
    for keys in (prefixes, prefixes * HOSTS_PER_PREFIX):
        inside *= (1 - binomial_tail(keys, tenths)) ** len(EAST_BANKS)
    return float(1 - inside)


def one_in(part):
    return "%.0f" % (1 / part) if part else "-"


def main():
    parser = argparse.ArgumentParser(description="lookups per cycle against the bank shares of the probes")
    parser.add_argument("--cycles", type=int, default=20000)
    parser.add_argument("--warmup", type=int, default=2000)
    parser.add_argument("--seeds", type=int, default=3)
    parser.add_argument("--prefixes", type=int, default=256)
    parser.add_argument("--draws", type=int, default=2000)
    parser.add_argument("--checked", type=int, default=8, help="hardest drawn tables run through the model")
    parser.add_argument("--larger", type=int, nargs="*", default=[512, 1024])
    parser.add_argument("--larger-draws", type=int, default=500)
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()
    start = time.time()
    target = REQUIRED_RATE + MARGIN
    seeds = range(1, args.seeds + 1)

    # one loaded eastern bank
    print("lookups per cycle with bank %d (east) at a multiple of the mean share of one class, the rest even" %
          LOADED_BANK)
    print("PROBE_DEPTH %d, RETURN_DEPTH %d, one engine access every %d cycles, mean of %d seeds of %d cycles" % (
        PROBE_DEPTH, RETURN_DEPTH, queue_model.UPDATE_INTERVAL, args.seeds, args.cycles))
    print("share | prefix class: lookups, probes to bank %d | host class: lookups, probes to bank %d" % (
        LOADED_BANK, LOADED_BANK))
    even = [1] * NUM_BANKS
    sweep = {}
    for tenths in GRID:
        loaded = one_bank_shares(tenths)
        cells = []
        for shares in ([loaded, even], [even, loaded]):
            value = rate(shares, seeds, args.cycles, args.warmup)
            sweep.setdefault(tenths, []).append(value)
            cells.append("%.3f, %.3f" % (value, value * tenths / 10 / NUM_BANKS))
        print("  %s | %34s | %32s" % (share_name(tenths), cells[0], cells[1]), flush=True)
    passing = [tenths for tenths in GRID if min(sweep[tenths]) >= REQUIRED_RATE]
    print("largest share at %.2f or more: %s, at %.2f or more: %s" % (
        REQUIRED_RATE, share_name(max(passing)), target,
        share_name(max(tenths for tenths in GRID if min(sweep[tenths]) >= target))))

    # random tables
    generator = random.Random(args.seed)
    tables = [draw_table(generator, args.prefixes) for _ in range(args.draws)]
    worst = sorted(worst_share(table) for table in tables)
    print()
    print("%d draws of %d random prefixes with %d hosts each, keys drawn evenly from the hosts" % (
        args.draws, args.prefixes, HOSTS_PER_PREFIX))
    print("most loaded eastern bank of either class: median %.2f, largest %.2f times the mean share" % (
        statistics.median(worst), worst[-1]))
    print("bound | draws above | one draw in | binomial estimate, one draw in")
    for tenths in GRID[2:]:
        count = sum(above(table, tenths) for table in tables)
        print("  %s | %11d | %11s | %s" % (share_name(tenths), count, one_in(count / args.draws),
                                            one_in(binomial_above(args.prefixes, tenths))))

    # bound: the sweep and the hardest drawn tables inside it both stay at the target
    print()
    print("hardest %d drawn tables inside each bound, through the model (%d seeds each)" % (args.checked, args.seeds))
    bound = None
    for tenths in sorted((tenths for tenths in GRID if min(sweep[tenths]) >= target), reverse=True):
        inside = sorted((table for table in tables if not above(table, tenths)), key=excess, reverse=True)
        rates = [rate(list(table), seeds, args.cycles, args.warmup) for table in inside[:args.checked]]
        print("  %s: lookups per cycle %.3f to %.3f" % (share_name(tenths), min(rates), max(rates)), flush=True)
        if min(rates) >= target:
            bound = tenths
            break
    if bound is None:
        print("no bound found")
        return 1
    count = sum(above(table, bound) for table in tables)
    print("bound %s times the mean share, exceeded in %d of %d draws (one in %s)" % (
        share_name(bound), count, args.draws, one_in(count / args.draws)))
    outside = sorted((table for table in tables if above(table, bound)), key=worst_share, reverse=True)
    print("most loaded drawn tables above the bound, through the model:")
    for table in outside[:4]:
        print("  %.2f times the mean share: %.3f lookups per cycle" % (
            worst_share(table), rate(list(table), seeds, args.cycles, args.warmup)), flush=True)

    # larger tables
    print()
    print("larger tables, %d draws each, against the bound of %s" % (args.larger_draws, share_name(bound)))
    print("prefixes | draws above | largest share | binomial estimate, one draw in")
    for prefixes in args.larger:
        larger = [draw_table(generator, prefixes) for _ in range(args.larger_draws)]
        count = sum(above(table, bound) for table in larger)
        print("  %6d | %11d | %13.2f | %s" % (prefixes, count, max(worst_share(table) for table in larger),
                                             one_in(binomial_above(prefixes, bound))), flush=True)

    print("run time %.0f s" % (time.time() - start))
    return 0


if __name__ == "__main__":
    sys.exit(main())
