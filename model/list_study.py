#!/usr/bin/env python3
"""List-full rule study"""

import argparse
import random

from degree_table import DEFAULT_TABLE, HIGH_TABLE, thresholds
from estimates import PACKET_CYCLES, walk_cycles
from fec_model import LIST_CAPACITY, SLOTS, SYMBOL_WORDS, NeighbourCache

FRAMER_WAIT = 2 * PACKET_CYCLES


class Block:
    """Slots, lists and ripple of one block, without payloads."""

    def __init__(self, k, rule):
        self.k = k
        self.rule = rule
        self.count = [0] * k
        self.lists = [[] for _ in range(k)]
        self.recovered = set()
        self.degree = {}
        self.index = {}
        self.pending = set()
        self.free = list(range(SLOTS))
        self.ripple = []
        self.drops = {"list": 0, "redundant": 0, "no_slot": 0}
        self.unlisted = 0
        self.stale = 0
        self.restarts = 0

    def rules(self, named):
        open_sources = [j for j in named if j not in self.recovered]
        if self.rule == "1.2":
            if any(self.count[j] >= LIST_CAPACITY for j in named):
                return "list"
        elif len(open_sources) >= 2 and any(self.count[j] >= LIST_CAPACITY for j in open_sources):
            return "list"
        if not open_sources:
            return "redundant"
        if not self.free:
            return "no_slot"
        return None

    def take(self, named):
        self.free.sort()
        slot = self.free.pop(0)
        degree = 0
        index = 0
        folded = 0
        for j in named:
            if self.rule == "1.2":
                self.count[j] += 1
            if j in self.recovered:
                folded += 1
                continue
            degree += 1
            index ^= j
            if self.rule == "1.2" or self.count[j] < LIST_CAPACITY:
                self.lists[j].append(slot)
                if self.rule != "1.2":
                    self.count[j] += 1
            else:
                self.unlisted += 1
        if degree == 0:
            self.free.append(slot)
        else:
            self.degree[slot] = degree
            self.index[slot] = index
            self.pending.add(slot)
            if degree == 1:
                self.ripple.append(slot)
        return len(named) + SYMBOL_WORDS + SYMBOL_WORDS * folded

    def pop(self):
        """Make one pop and return its cycles."""
        slot = self.ripple.pop(0)
        j = self.index[slot]
        if self.degree[slot] != 1 or j in self.recovered:
            if self.degree[slot] == 1:
                self.stale += 1
            self.pending.discard(slot)
            self.free.append(slot)
            return 1
        self.pending.discard(slot)
        self.recovered.add(j)
        targets = [t for t in self.lists[j] if t != slot]
        for target in targets:
            self.degree[target] -= 1
            self.index[target] ^= j
            if self.degree[target] == 1:
                self.ripple.append(target)
            elif self.degree[target] == 0 and target not in self.ripple:
                self.pending.discard(target)
                self.free.append(target)
        return SYMBOL_WORDS + len(self.lists[j]) + walk_cycles(targets)

    def peel(self, budget=None):
        """Pop until the ripple is empty, or until the budget is spent. Return the cycles used."""
        used = 0
        while self.ripple and not self.done() and (budget is None or used < budget):
            used += self.pop()
        return used

    def restart(self):
        self.free.extend(self.pending)
        self.pending.clear()
        self.count = [0] * self.k
        self.lists = [[] for _ in range(self.k)]
        self.restarts += 1

    def done(self):
        return len(self.recovered) == self.k


def play(k, draw, seeds, rule, timing):
    """Play one block's packets a packet time apart. Return the block and the list-full holds."""
    block = Block(k, rule)
    holds = []
    for seed in seeds:
        if block.done():
            break
        named = draw(seed)[0]
        if timing == "at once":
            block.peel()
        outcome = block.rules(named)

        # Hold a no-slot drop, and in the hold variant a list-full drop, until the peel ends
        if block.ripple and (outcome == "no_slot" or (outcome == "list" and timing == "hold")):
            waited = block.peel()
            if outcome == "list":
                holds.append((waited, block.done()))
            if block.done():
                break
            outcome = block.rules(named)

        if outcome:
            block.drops[outcome] += 1
            if outcome == "no_slot":
                block.restart()
            spare = PACKET_CYCLES
        else:
            spare = PACKET_CYCLES - block.take(named)
        if timing != "at once":
            block.peel(spare)
    block.peel()
    return block, holds


def decode(k, draw, seeds, rule, restart=True):
    """Take packets one at a time, with pops at once, until the block decodes or no packet can be taken.

    Returns the block, the packets used or None when it does not decode, and why it stopped.
    """
    block = Block(k, rule)
    for count, seed in enumerate(seeds, start=1):
        outcome = block.rules(draw(seed)[0])
        if outcome:
            block.drops[outcome] += 1
            if outcome == "no_slot" and restart:
                block.restart()
        else:
            block.take(draw(seed)[0])
        block.peel()
        if block.done():
            return block, count, None
        if not block.free and not restart:
            return block, None, "slots"
        if rule == "1.2" and all(block.count[j] >= LIST_CAPACITY for j in range(k) if j not in block.recovered):
            return block, None, "lists"
    return block, None, "limit"


def decode_study(k, tables, blocks, limit, seed, restart):
    for label, table in tables:
        draw = NeighbourCache(k, table)
        print("%s table, K %d, %d blocks, up to %d packets each" % (label, k, blocks, limit), flush=True)
        rng = random.Random(seed)
        sequences = [rng.sample(range(65536), limit) for _ in range(blocks)]
        for rule in ("1.2", "1.3"):
            used = []
            stopped = {"slots": 0, "lists": 0, "limit": 0}
            restarted = 0
            most = 0
            drops = 0
            for seeds in sequences:
                block, count, cause = decode(k, draw, seeds, rule, restart)
                if count is None:
                    stopped[cause] += 1
                else:
                    used.append(count)
                restarted += block.restarts > 0
                most = max(most, block.restarts)
                drops += block.drops["list"]
            used.sort()
            print("  rule of %s: decoded %4d, stopped by full slots %3d, by full lists %3d, undecoded after %d "
                  "packets %3d, list drops %6d, blocks with a peel restart %3d (at most %d in a block), packets "
                  "median %d, largest %d"
                  % (rule, len(used), stopped["slots"], stopped["lists"], limit, stopped["limit"], drops, restarted,
                     most, used[len(used) // 2] if used else 0, used[-1] if used else 0), flush=True)


# Outside the covered range: 5% degree one, 45% degree two, 50% degree 40
OUTSIDE_TABLE = [3277, 32768] + [32768] * 37

TABLES = {"default": DEFAULT_TABLE, "high": HIGH_TABLE, "outside": OUTSIDE_TABLE}


def main():
    parser = argparse.ArgumentParser(description="compare the list-full rules of releases 1.2 and 1.3")
    parser.add_argument("--k", type=int, default=128)
    parser.add_argument("--blocks", type=int, default=400)
    parser.add_argument("--packets", type=float, default=1.5, help="packets a block, as a multiple of K")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--decode", action="store_true",
                        help="take random packets with pops at once until each block decodes, under both rules")
    parser.add_argument("--tables", nargs="*", choices=sorted(TABLES), default=["default", "high"])
    parser.add_argument("--soliton", nargs=2, type=float, action="append", default=[], metavar=("C", "DELTA"),
                        help="add the robust soliton table of K, c and delta")
    parser.add_argument("--limit", type=int, default=1000, help="packets a block at most, with --decode")
    parser.add_argument("--no-restart", action="store_true", help="no peel restart at a drop for want of a slot")
    args = parser.parse_args()
    tables = [(name, TABLES[name]) for name in args.tables]
    tables += [("c %g, delta %g" % (c, delta), thresholds(args.k, c, delta)) for c, delta in args.soliton]

    if args.decode:
        decode_study(args.k, tables, args.blocks, args.limit, args.seed, not args.no_restart)
        return

    variants = (("1.2, pops at once", "1.2", "at once"),
                ("1.3, pops at once", "1.3", "at once"),
                ("1.3, pops in spare cycles", "1.3", "spare"),
                ("1.3, list drops held", "1.3", "hold"))
    for label, table in tables:
        draw = NeighbourCache(args.k, table)
        rng = random.Random(args.seed)
        totals = {name: [0, 0, 0, 0, 0] for name, _, _ in variants}
        holds = []
        differ = 0
        count = int(args.k * args.packets)
        print("%s table, K %d, %d blocks of %d packets" % (label, args.k, args.blocks, count), flush=True)
        for _ in range(args.blocks):
            seeds = rng.sample(range(65536), count)
            decoded = {}
            for name, rule, timing in variants:
                block, block_holds = play(args.k, draw, seeds, rule, timing)
                row = totals[name]
                row[0] += block.done()
                row[1] += block.drops["list"]
                row[2] += block.unlisted
                row[3] += block.stale
                row[4] += block.restarts
                decoded[name] = block.done()
                if timing == "hold":
                    holds.extend(block_holds)
            if decoded["1.3, pops at once"] != decoded["1.3, pops in spare cycles"]:
                differ += 1
        for name, row in totals.items():
            print("  %-26s decoded %4d  list drops %5d  taken past a full list %4d  stale %3d  restarts %d"
                  % (name, *row))
        print("  blocks decoded at once but not in spare cycles, or the reverse: %d" % differ)
        print("  list-full holds: %d, longer than two packet times %d, through the final peel %d"
              % (len(holds), sum(1 for w, _ in holds if w > FRAMER_WAIT), sum(1 for _, d in holds if d)))


if __name__ == "__main__":
    main()
