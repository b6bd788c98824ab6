#!/usr/bin/env python3
"""Decoder cycle estimate"""

import argparse
import math
import random

from degree_table import DEFAULT_TABLE, HIGH_TABLE, mean_degree
from fec_model import (BlockDecoder, NeighbourCache, PARKING_DEPTH, SLOTS_PER_MACRO,
                       SYMBOL_WORDS, encode)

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


def block_timeline(trace, arrivals):
    """Replay a block's operations on one engine.

    A waiting packet is taken before the next pop, and the pops that an intake
    causes wait for that intake. Packets of the next block arrive at line rate
    after the last one and are parked while work remains. Returns the busy
    cycles, the final peel (decisive arrival to the last recovery) and the
    longest wait of a packet in the framer.
    """
    intakes = []
    pops = []
    if ("decoded",) in trace:
        trace = trace[:trace.index(("decoded",))]
    for entry in trace:
        if entry[0] in ("intake", "drop"):
            intakes.append(operation_cycles(entry))
        elif entry[0] in ("pop", "discard"):
            pops.append((len(intakes) - 1, operation_cycles(entry)))
    decisive = len(intakes) - 1

    clock = 0.0
    busy = 0
    taken = 0
    popped = 0
    longest_wait = 0.0
    parked_arrival = arrivals[-1] + PACKET_CYCLES if arrivals else 0.0
    while popped < len(pops):
        if taken < len(intakes) and arrivals[taken] <= clock:
            longest_wait = max(longest_wait, clock - arrivals[taken])
            cycles = intakes[taken]
            taken += 1
        elif taken == len(intakes) and parked_arrival <= clock:
            cycles = 1 + SLOT_WRITE
            parked_arrival += PACKET_CYCLES
        elif pops[popped][0] < taken:
            cycles = pops[popped][1]
            popped += 1
        else:
            clock = arrivals[taken] if taken < len(intakes) else parked_arrival
            continue
        clock += cycles
        busy += cycles
    while taken < len(intakes):
        clock = max(clock, arrivals[taken]) + intakes[taken]
        busy += intakes[taken]
        taken += 1
    final_peel = clock - arrivals[decisive] if pops else 0.0
    return busy, final_peel, longest_wait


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
    accepted = 0
    framed = 0
    peels = []
    waits = []
    stalled = 0
    for _ in range(blocks):
        decoder, packets = decode_until_done(k, table, rng, draw)
        if packets is None:
            stalled += 1
            continue
        busy, peel, wait = final_peel_cycles(decoder, packets)
        busy_total += busy
        accepted += decoder.counts["taken"]
        framed += packets + max(0, math.floor(peel / PACKET_CYCLES) - PARKING_DEPTH)
        peels.append(peel)
        waits.append(wait)

    engine = busy_total / accepted
    output = (busy_total + 8 * k * len(peels)) / accepted
    print("%s table, mean degree %.2f, %d blocks" % (label, mean_degree(table), len(peels)))
    print("  cycles per accepted packet: engine %.1f, with the output unit's reads %.1f"
          % (engine, output))
    print("  deinterleaver cycles per accepted packet, when the next block's first packets are sent during"
          " the final peel and dropped beyond %d parked: %.1f" % (PARKING_DEPTH, 80.0 * framed / accepted))
    print("  blocks that stall with every slot pending: %d of %d" % (stalled, blocks))
    print("  final peel in core cycles: median %d, 90%% %d, 99%% %d, largest %d"
          % (percentile(peels, 0.5), percentile(peels, 0.9), percentile(peels, 0.99), max(peels)))
    arriving = [math.floor(p / PACKET_CYCLES) for p in peels]
    over = sum(1 for a in arriving if a > PARKING_DEPTH)
    print("  next-block packets during the final peel: median %d, 90%% %d, largest %d"
          % (percentile(arriving, 0.5), percentile(arriving, 0.9), max(arriving)))
    print("  blocks whose final peel overflows %d parking entries: %d of %d (%.0f%%)"
          % (PARKING_DEPTH, over, len(arriving), 100.0 * over / len(arriving)))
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
