#!/usr/bin/env python3
"""Decoder cycle estimate"""

import argparse
import math
import random

from degree_table import DEFAULT_TABLE, HIGH_TABLE, mean_degree
from fec_model import BlockDecoder, NeighbourCache, SLOTS, SLOTS_PER_MACRO, SYMBOL_WORDS, encode

CORE_NS = 12.66
RX_NS = 32.0
PACKET_CYCLES = 40 * RX_NS / CORE_NS
SLOT_WRITE = SYMBOL_WORDS
XOR_CYCLES = SYMBOL_WORDS
FRAMER_BUFFERS = 2


def walk_cycles(targets):
    per_macro = {}
    for target in targets:
        macro = target // SLOTS_PER_MACRO
        per_macro[macro] = per_macro.get(macro, 0) + 1
    return XOR_CYCLES * max(per_macro.values(), default=0)


def operation_cycles(entry):
    kind = entry[0]
    if kind == "intake":
        _, _, steps, folded = entry
        return steps + SLOT_WRITE + XOR_CYCLES * folded
    if kind == "drop":
        return entry[2] + 1
    if kind == "pop":
        _, _, _, list_length, targets = entry
        return SYMBOL_WORDS + list_length + walk_cycles(targets)
    if kind == "discard":
        return 1
    return 0


class Timeline:
    def __init__(self):
        self.busy = 0
        self.final_peel = 0.0
        self.longest_wait = 0.0
        self.parked = 0
        self.slot_drops = 0
        self.least_free = SLOTS


def schedule(trace, arrivals, scale=1.0, reserved=0, later=None):
    """Replay a block's operations on one engine.

    A waiting packet is taken before the next pop, and the pops that an intake
    causes wait for that intake. Packets of the next block arrive at line rate
    after the last one, or at the times in later, and are parked in free slots while work remains. Slots
    are taken at intake and given back when the operation that frees them ends.
    Pops take scale times their estimate, to bound the engine's own schedule.
    """
    intakes = []
    pops = []
    if ("decoded",) in trace:
        trace = trace[:trace.index(("decoded",))]
    owner = None
    for entry in trace:
        if entry[0] in ("intake", "drop"):
            owner = [operation_cycles(entry), 1 if entry[0] == "intake" else 0]
            intakes.append(owner)
        elif entry[0] in ("pop", "discard"):
            owner = [len(intakes) - 1, scale * operation_cycles(entry), 0]
            pops.append(owner)
        elif entry[0] == "free" and owner is not None:
            owner[-1] -= 1
    decisive = len(intakes) - 1

    result = Timeline()
    clock = 0.0
    taken = 0
    popped = 0
    used = reserved
    if later is None:
        parked_arrival = arrivals[-1] + PACKET_CYCLES if arrivals else 0.0
    else:
        later = list(later) + [float("inf")]
        parked_arrival = later.pop(0)
    while popped < len(pops):
        if taken < len(intakes) and arrivals[taken] <= clock:
            result.longest_wait = max(result.longest_wait, clock - arrivals[taken])
            cycles, change = intakes[taken]
            taken += 1
        elif taken == len(intakes) and parked_arrival <= clock:
            parked_arrival = parked_arrival + PACKET_CYCLES if later is None else later.pop(0)
            if used >= SLOTS:
                result.slot_drops += 1
                cycles, change = 1, 0
            else:
                result.parked += 1
                cycles, change = 1 + SLOT_WRITE, 1
        elif pops[popped][0] < taken:
            _, cycles, change = pops[popped]
            popped += 1
        else:
            clock = arrivals[taken] if taken < len(intakes) else max(clock, parked_arrival)
            continue
        clock += cycles
        result.busy += cycles
        used += change
        result.least_free = min(result.least_free, SLOTS - used)
    while taken < len(intakes):
        clock = max(clock, arrivals[taken]) + intakes[taken][0]
        result.busy += intakes[taken][0]
        taken += 1
    result.final_peel = clock - arrivals[decisive] if pops else 0.0
    return result


def block_timeline(trace, arrivals):
    """Busy cycles, final peel (decisive arrival to the last recovery) and longest framer wait."""
    result = schedule(trace, arrivals)
    return result.busy, result.final_peel, result.longest_wait


def decode_until_done(k, table, rng, draw, limit=600):
    sources = [rng.getrandbits(8 * 32) for _ in range(k)]
    decoder = BlockDecoder(0, k, draw)
    seeds = rng.sample(range(65536), limit)
    for count, seed in enumerate(seeds, start=1):
        decoder.take(seed, encode(seed, sources, draw))
        if decoder.decoded:
            return decoder, count
    return decoder, None


def final_peel_cycles(decoder, packets):
    arrivals = [i * PACKET_CYCLES for i in range(packets)]
    return block_timeline(decoder.trace, arrivals)


def percentile(values, fraction):
    ordered = sorted(values)
    return ordered[min(len(ordered) - 1, int(fraction * len(ordered)))]


def study(label, k, table, blocks, seed):
    rng = random.Random(seed)
    draw = NeighbourCache(k, table)
    busy_total = 0
    taken_in = 0
    accepted = 0
    framed = 0
    peels = []
    waits = []
    arriving = []
    drops = []
    late_drops = []
    stalled = 0
    for _ in range(blocks):
        decoder, packets = decode_until_done(k, table, rng, draw)
        if packets is None:
            stalled += 1
            continue
        arrivals = [i * PACKET_CYCLES for i in range(packets)]
        nominal = schedule(decoder.trace, arrivals)
        slow = schedule(decoder.trace, arrivals, scale=1.5)
        busy_total += nominal.busy
        taken_in += packets
        accepted += decoder.counts["taken"]
        framed += packets + nominal.slot_drops
        peels.append(nominal.final_peel)
        waits.append(nominal.longest_wait)
        arriving.append(nominal.parked + nominal.slot_drops)
        drops.append(nominal.slot_drops)
        late_drops.append(slow.slot_drops)

    # Divide by the packets that the engine takes in, as the testbench's figure does
    engine = busy_total / taken_in
    decoder_figure = (busy_total + 8 * k * len(peels)) / taken_in
    deinterleaver_figure = 80.0 * framed / taken_in
    print("%s table, mean degree %.2f, %d blocks" % (label, mean_degree(table), len(peels)))
    print("  decoder cycles per packet taken in: engine %.1f, with the output unit's reads %.1f"
          % (engine, decoder_figure))
    print("  engine cycles per packet taken into a slot: %.1f" % (busy_total / accepted))
    print("  deinterleaver cycles per packet taken in, the next block sent during the final peel: %.1f"
          % deinterleaver_figure)
    print("  line-rate figure, the larger of the two: %.1f cycles per packet taken in"
          % max(deinterleaver_figure, decoder_figure))
    print("  blocks that stall with every slot pending: %d of %d" % (stalled, blocks))
    print("  final peel in core cycles: median %d, 90%% %d, 99%% %d, largest %d"
          % (percentile(peels, 0.5), percentile(peels, 0.9), percentile(peels, 0.99), max(peels)))
    print("  next-block packets during the final peel: median %d, 90%% %d, largest %d"
          % (percentile(arriving, 0.5), percentile(arriving, 0.9), max(arriving)))
    print("  packets dropped for want of a free slot: %d in %d of %d blocks (largest %d in one block)"
          % (sum(drops), sum(1 for d in drops if d), len(drops), max(drops)))
    print("  with pops taking 1.5 times the estimate: %d in %d blocks"
          % (sum(late_drops), sum(1 for d in late_drops if d)))
    print("  longest framer wait: %d cycles (overrun beyond about %d)"
          % (max(waits), FRAMER_BUFFERS * PACKET_CYCLES))
    histogram = {}
    for a in arriving:
        bucket = min(a // 10, 10)
        histogram[bucket] = histogram.get(bucket, 0) + 1
    for bucket in sorted(histogram):
        name = "%d-%d" % (10 * bucket, 10 * bucket + 9) if bucket < 10 else "100+"
        print("    %-7s packets  %4d blocks" % (name, histogram[bucket]))
    return peels


def main():
    parser = argparse.ArgumentParser(description="estimate decoder cycles per packet and final peel lengths")
    parser.add_argument("--k", type=int, default=128)
    parser.add_argument("--blocks", type=int, default=400)
    parser.add_argument("--seed", type=int, default=7)
    args = parser.parse_args()

    print("one packet every %.1f core cycles at line rate" % PACKET_CYCLES)
    study("default", args.k, DEFAULT_TABLE, args.blocks, args.seed)
    study("high degree", args.k, HIGH_TABLE, args.blocks, args.seed + 1)


if __name__ == "__main__":
    main()
