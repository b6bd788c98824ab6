"""Reference model self-tests"""

import math
import random

from degree_table import DEFAULT_TABLE, HIGH_TABLE, mean_degree
from fec_model import (BlockDecoder, CRC_RESIDUE, Decoder, LIST_CAPACITY, NeighbourCache, PACKET_BYTES, SLOTS,
                       Receiver, SPAN, build_packet, crc_register, encode, interleaved_byte,
                       neighbours)
from make_cases import LaggingBlock, Run, repeated_pair

K = 128

SPEC_DEFAULT = [
    2869, 29355, 38595, 43422, 46442, 48537, 50093, 51304, 52281, 53089,
    53773, 54362, 54876, 55330, 55736, 56101, 56432, 56735, 57013, 63406,
    63526, 63635, 63735, 63827, 63911, 63988, 64060, 64127, 64189, 64247,
    64302, 64353, 64400, 64445, 64488, 64528, 64566, 64602, 64636]

SPEC_HIGH = [
    1723, 28579, 37750, 42445, 45327, 47293, 48728, 49828, 50702, 51415,
    52011, 52518, 52955, 53336, 53673, 53974, 54244, 54488, 54710, 54914,
    55101, 55274, 55435, 55585, 55725, 55856, 55979, 56095, 56205, 56309,
    56408, 56502, 56591, 56677, 56758, 56836, 56911, 56983, 64602]


def test_crc_residue():
    rng = random.Random(1)
    for _ in range(20):
        packet = build_packet(rng.randrange(65536), rng.randrange(65536), rng.getrandbits(256))
        assert len(packet) == PACKET_BYTES
        assert crc_register(packet) == CRC_RESIDUE
        damaged = bytearray(packet)
        damaged[rng.randrange(PACKET_BYTES)] ^= 1 << rng.randrange(8)
        assert crc_register(damaged) != CRC_RESIDUE


def test_interleaver_round_trip():
    rng = random.Random(2)
    stream = bytes(rng.randrange(256) for _ in range(SPAN + 4000))
    receiver = Receiver()
    receiver.output = []
    for m in range(len(stream)):
        receiver.byte(interleaved_byte(stream, m), 0, m)
    for n, (data, erased) in enumerate(receiver.output):
        if n >= SPAN:
            assert (data, erased) == (stream[n - SPAN], 0)
    assert all(erased for _, erased in receiver.output[SPAN - 1:SPAN])


def test_first_packet_after_restart():
    rng = random.Random(3)
    sources = [rng.getrandbits(256) for _ in range(K)]
    draw = NeighbourCache(K, DEFAULT_TABLE)
    stream = bytearray()
    for seed in range(1000):
        stream += build_packet(7, seed, encode(seed, sources, draw))
    receiver = Receiver()
    for m in range(len(stream) + SPAN):
        receiver.byte(interleaved_byte(stream, m), 0, m)
    packets = [e for e in receiver.events if e[0] == "packet"]
    assert [e[3] for e in packets] == list(range(1000))
    assert packets[0][1] == SPAN + PACKET_BYTES - 1


def test_tables_match_specification():
    assert DEFAULT_TABLE == SPEC_DEFAULT
    assert HIGH_TABLE == SPEC_HIGH
    assert round(mean_degree(DEFAULT_TABLE), 2) == 6.44
    assert round(mean_degree(HIGH_TABLE), 2) == 9.23


def test_neighbours_distinct():
    for seed in range(0, 65536, 97):
        named, _ = neighbours(seed, K, DEFAULT_TABLE)
        assert len(named) == len(set(named))
        assert all(0 <= j < K for j in named)


def test_block_decodes():
    rng = random.Random(4)
    draw = NeighbourCache(K, DEFAULT_TABLE)
    sources = [rng.getrandbits(256) for _ in range(K)]
    decoder = BlockDecoder(9, K, draw)
    for seed in rng.sample(range(65536), 400):
        decoder.take(seed, encode(seed, sources, draw))
        if decoder.decoded:
            break
    assert decoder.decoded
    assert [decoder.symbol[j] for j in range(K)] == sources


def test_list_full_drops_whole_packet():
    draw = NeighbourCache(K, DEFAULT_TABLE)
    sources = list(range(K))
    wide = [s for s in range(65536) if len(draw(s)[0]) >= 3]
    target = draw(wide[0])[0][1]
    naming = [s for s in wide if target in draw(s)[0]]
    decoder = BlockDecoder(1, K, draw)
    for seed in naming[:LIST_CAPACITY]:
        assert decoder.take(seed, encode(seed, sources, draw)) == "taken"
    assert decoder.use_count[target] == LIST_CAPACITY
    victim = next(s for s in naming[LIST_CAPACITY:] if draw(s)[0][0] != target)
    before = list(decoder.use_count)
    lists = [list(entries) for entries in decoder.lists]
    assert decoder.take(victim, encode(victim, sources, draw)) == "list"
    assert decoder.use_count == before
    assert [list(entries) for entries in decoder.lists] == lists
    assert decoder.counts["list"] == 1


def pair_block(k=16, copies=LIST_CAPACITY):
    """Decoder whose sources 0 and 1 have full lists, from copies of one pair that never peels."""
    named = {100 + n: [0, 1] for n in range(copies)}
    sources = [700 + j for j in range(k)]

    def draw(seed):
        return named[seed], 1

    decoder = BlockDecoder(3, k, draw)
    for seed in list(named):
        assert decoder.take(seed, encode(seed, sources, draw)) == "taken"
    return decoder, named, sources, draw


def test_list_full_needs_two_open_sources():
    decoder, named, sources, draw = pair_block()
    assert decoder.use_count[:2] == [LIST_CAPACITY, LIST_CAPACITY]
    named.update({1: [0, 2], 2: [2], 3: [2, 0]})

    # Two open sources, one of them full
    assert decoder.take(1, encode(1, sources, draw)) == "list"
    assert decoder.counts["list"] == 1 and decoder.use_count[2] == 0

    # With source 2 recovered, source 0 is the one open source and the packet is taken
    assert decoder.take(2, encode(2, sources, draw)) == "taken"
    assert decoder.take(3, encode(3, sources, draw)) == "taken"
    assert decoder.counts["list"] == 1
    assert set(decoder.recovered) == {0, 1, 2}
    assert all(decoder.symbol[j] == sources[j] for j in decoder.recovered)


def test_take_past_full_list_as_degree_one():
    decoder, named, sources, draw = pair_block()
    named[4] = [0]
    lists = [list(entries) for entries in decoder.lists]
    assert decoder.take(4, encode(4, sources, draw)) == "taken"
    slot = decoder.recovered[0]
    assert slot == LIST_CAPACITY and slot not in decoder.lists[0]
    assert decoder.use_count[0] == LIST_CAPACITY and decoder.lists[:2] == lists[:2]
    pops = [entry for entry in decoder.trace if entry[0] == "pop"]
    assert pops[0][1:4] == (slot, 0, LIST_CAPACITY)
    assert [entry[2] for entry in pops] == [0, 1]
    assert decoder.symbol[0] == sources[0] and decoder.symbol[1] == sources[1]

    # The other pairs reach degree zero in the ripple, and their pops free them
    assert sorted(decoder.slot_state.items()) == [(0, "holding"), (slot, "holding")]


def test_recovered_full_source_drops_nothing():
    decoder, named, sources, draw = pair_block()
    named.update({4: [0], 5: [1, 3, 0], 6: [3]})
    decoder.take(4, encode(4, sources, draw))
    assert decoder.take(5, encode(5, sources, draw)) == "taken"
    assert decoder.use_count[:2] == [LIST_CAPACITY, LIST_CAPACITY]
    assert decoder.use_count[3] == 1 and 3 in decoder.recovered
    assert decoder.symbol[3] == sources[3]
    assert decoder.take(6, encode(6, sources, draw)) == "redundant"


def test_stale_pop_discarded_and_freed():
    decoder, named, sources, draw = pair_block()
    named.update({4: [0], 5: [0]})

    # Hold the pops back, as during a replay, so both degree-one slots of source 0 wait in the ripple
    decoder.deferred = True
    assert decoder.take(4, encode(4, sources, draw)) == "taken"
    assert decoder.take(5, encode(5, sources, draw)) == "taken"
    waiting = list(decoder.ripple)
    assert len(waiting) == 2 and all(slot not in decoder.lists[0] for slot in waiting)
    decoder.resume()

    assert decoder.recovered[0] == waiting[0]
    assert ("discard", waiting[1]) in decoder.trace
    assert waiting[1] in decoder.free and waiting[1] not in decoder.slot_state
    assert [entry[2] for entry in decoder.trace if entry[0] == "pop"] == [0, 1]
    assert decoder.symbol[0] == sources[0] and decoder.symbol[1] == sources[1]


def test_lagging_pops_drop_list_full():
    named = {100 + n: [0, 1] for n in range(LIST_CAPACITY)}
    named.update({1: [0], 2: [0, 2]})
    sources = [700 + j for j in range(16)]

    def draw(seed):
        return named[seed], 1

    # The pop of the degree-one packet of source 0 has not run when the pair {0, 2} arrives
    outcomes = []
    for decoder in (BlockDecoder(3, 16, draw), LaggingBlock(3, 16, draw), LaggingBlock(3, 16, draw)):
        for seed in list(named)[:LIST_CAPACITY + 1]:
            assert decoder.take(seed, encode(seed, sources, draw)) == "taken"
        if len(outcomes) == 2:
            decoder.spend(math.inf)
        outcomes.append(decoder.take(2, encode(2, sources, draw)))
        decoder.peel()
        assert set(decoder.recovered) == ({0, 1} if outcomes[-1] == "list" else {0, 1, 2})
        assert all(decoder.symbol[j] == sources[j] for j in decoder.recovered)
    assert outcomes == ["taken", "list", "taken"]


OUT_OF_RANGE_TABLE = [3277, 32768] + [32768] * 37


def test_use_count_is_list_length():
    rng = random.Random(5)
    draw = NeighbourCache(96, OUT_OF_RANGE_TABLE)
    for _ in range(6):
        sources = [rng.getrandbits(256) for _ in range(96)]
        decoder = BlockDecoder(5, 96, draw)
        for seed in rng.sample(range(65536), 600):
            named = draw(seed)[0]
            open_before = [j for j in named if j not in decoder.recovered]
            recovered_before = set(decoder.recovered)
            counts_before = list(decoder.use_count)
            outcome = decoder.take(seed, encode(seed, sources, draw))
            if outcome == "list":
                assert len(open_before) >= 2
                assert any(counts_before[j] == LIST_CAPACITY for j in open_before)
            if len(open_before) == 1 and outcome != "no_slot":
                assert open_before[0] in decoder.recovered
            for j in range(96):
                assert decoder.use_count[j] == len(decoder.lists[j]) <= LIST_CAPACITY
                if j in recovered_before and outcome != "no_slot":
                    assert decoder.use_count[j] == counts_before[j]
            if decoder.decoded:
                break
        assert decoder.decoded
        assert [decoder.symbol[j] for j in range(96)] == sources


def test_two_ripple_entries_for_one_source():
    named = {1: [5, 9], 2: [5, 9], 3: [9]}
    sources = list(range(100, 116))

    def draw(seed):
        return named[seed], 1

    decoder = BlockDecoder(2, 16, draw)
    for seed in (1, 2):
        decoder.take(seed, encode(seed, sources, draw))
    decoder.take(3, encode(3, sources, draw))
    pops = [entry for entry in decoder.trace if entry[0] == "pop"]
    assert [entry[2] for entry in pops] == [9, 5]
    assert ("discard", 1) in decoder.trace
    assert decoder.symbol[5] == sources[5]
    assert decoder.symbol[9] == sources[9]
    assert 1 in decoder.free and 1 not in decoder.slot_state
    assert decoder.slot_state == {0: "holding", 2: "holding"}


def test_replay_lowest_slot_first():
    named = {10: [0, 1], 15: [0, 1], 11: [0], 20: [2], 21: [3], 23: [0], 30: [1]}
    sources = [100, 101, 102, 103]

    def draw(seed):
        return named[seed], 1

    decoder = Decoder(4)
    decoder.draw_cache[tuple(decoder.table)] = draw
    for seed in (10, 15):
        decoder.packet(1, seed, encode(seed, sources, draw), 0)

    # Park one packet, then free a lower slot, then park another
    assert decoder.packet(2, 20, encode(20, sources, draw), 1, busy=True) == "parked"
    decoder.packet(1, 11, encode(11, sources, draw), 2, busy=True)
    assert 1 not in decoder.current.slot_state
    assert decoder.packet(2, 21, encode(21, sources, draw), 3, busy=True) == "parked"
    assert decoder.parked == {2: (20, 102), 1: (21, 103)}

    # Another block while parked is dropped, and counted
    assert decoder.packet(3, 30, encode(30, sources, draw), 4, busy=True) == "park_block"
    assert decoder.counts["park_block"] == 1

    # The lowest slot is replayed first, a waiting packet of the new block goes ahead of the
    # next parked slot, and no pop starts before the replay ends
    decoder.change_block()
    decoder.replay(1)
    decoder.packet(2, 23, encode(23, sources, draw), 5)
    state = decoder.current
    intakes = [entry[1] for entry in state.trace if entry[0] == "intake"]
    assert intakes[0] == 1 and intakes[1] not in (1, 2)
    assert state.recovered == {}
    decoder.replay()
    intakes = [entry[1] for entry in state.trace if entry[0] == "intake"]
    assert intakes[2] == 2
    assert not decoder.replaying()
    assert set(state.recovered) == {0, 2, 3}
    assert all(state.symbol[j] == sources[j] for j in state.recovered)



def cycle_pairs(count):
    """Degree-two packets over sources 1 to 96, four uses each, that never peel on their own."""
    return {1000 + n: [1 + n % 96, 1 + (n + 1 + n // 96) % 96] for n in range(count)}


def test_peel_restart_after_no_slot():
    k = 97
    pairs = cycle_pairs(SLOTS)
    named = dict(pairs)
    named[1] = [0]
    named[2] = [0, 5]
    for j in range(1, k):
        named[10 + j] = [j]
    sources = [5000 + j for j in range(k)]

    def draw(seed):
        return named[seed], 1

    # Fill every slot with packets that do not peel
    decoder = BlockDecoder(4, k, draw)
    assert decoder.take(1, encode(1, sources, draw)) == "taken"
    for seed in list(pairs)[:SLOTS - 1]:
        assert decoder.take(seed, encode(seed, sources, draw)) == "taken"
    assert decoder.free_slots() == 0 and not decoder.ripple
    assert [slot for slot, state in decoder.slot_state.items() if state == "holding"] == [0]

    # A degree-one packet finds no slot, and the peel restarts on the recovered source
    assert decoder.take(15, encode(15, sources, draw)) == "no_slot"
    assert decoder.peel_restarts == 1 and not decoder.peel_restart_pending
    assert decoder.slot_state == {0: "holding"}
    assert decoder.use_count == [0] * k and all(entries == [] for entries in decoder.lists)
    assert decoder.free_slots() == SLOTS - 1
    assert ("peel_restart",) in decoder.trace

    # Packets taken after it fold the recovered source and decode the block
    assert decoder.take(2, encode(2, sources, draw)) == "taken"
    assert decoder.symbol[5] == sources[5]
    for j in range(1, k):
        decoder.take(10 + j, encode(10 + j, sources, draw))
    assert decoder.decoded and decoder.peel_restarts == 1
    assert [decoder.symbol[j] for j in range(k)] == sources


def test_peel_restart_waits_for_replay():
    k = 97
    pairs = cycle_pairs(SLOTS - 1)
    named = dict(pairs)
    named.update({10: [0, 1], 20: [0], 21: [7], 22: [0, 9]})
    sources = [5000 + j for j in range(k)]

    def draw(seed):
        return named[seed], 1

    decoder = Decoder(k)
    decoder.draw_cache[tuple(decoder.table)] = draw
    decoder.packet(1, 10, encode(10, sources, draw), 0)

    # Park the new block in every other slot and replay all but the last
    for n, seed in enumerate(pairs):
        assert decoder.packet(2, seed, encode(seed, sources, draw), n + 1, busy=True) == "parked"
    decoder.change_block()
    decoder.replay(SLOTS - 2)
    state = decoder.current
    assert len(decoder.parked) == 1

    # A packet of the new block takes the last free slot, and the next finds none
    assert decoder.packet(2, 20, encode(20, sources, draw), SLOTS) == "taken"
    assert decoder.packet(2, 21, encode(21, sources, draw), SLOTS + 1) == "no_slot"
    assert state.peel_restart_pending and state.peel_restarts == 0 and not state.recovered

    # The next packet waits for the replay, its pops and the restart
    assert decoder.packet(2, 22, encode(22, sources, draw), SLOTS + 2) == "taken"
    assert not decoder.replaying() and state.peel_restarts == 1
    assert set(state.recovered) == {0, 9}
    assert set(state.slot_state.values()) == {"holding"}
    assert state.symbol[9] == sources[9]


def several_sources(named, stuck=None, width=128):
    """The engine's pair tree over a source vector, with one node's OR optionally stuck at 0."""
    any_set = [1 if j in named else 0 for j in range(width)]
    two = [0] * width
    level = width // 2
    while level >= 1:
        for i in range(level):
            two[i] = two[2 * i] | two[2 * i + 1] | (any_set[2 * i] & any_set[2 * i + 1])
            any_set[i] = 0 if stuck == (level, i) else any_set[2 * i] | any_set[2 * i + 1]
        level //= 2
    return two[0]


def test_probes_cover_pair_tree():
    run = Run("limits", 96, 112, "probes")
    draw = run.draw()
    _, _, probes = repeated_pair(run, 0x0C0B)
    named = [draw(seed)[0] for seed in probes]
    assert all(several_sources(sources) for sources in named)

    # Every node below K but the root, whose OR no output uses, shows in some degree-two probe
    pairs = [sources for sources in named if len(sources) == 2]
    level = 64
    while level >= 2:
        for i in range(level):
            if i * (128 // level) < run.k:
                assert any(not several_sources(sources, (level, i)) for sources in pairs), (level, i)
        level //= 2

