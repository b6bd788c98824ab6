"""fec_decoder reference model"""

import zlib

from degree_table import DEFAULT_TABLE

PACKET_BYTES = 40
SYMBOL_BYTES = 32
SYMBOL_WORDS = 8
BRANCHES = 32
BRANCH_STEP = 16
SPAN = BRANCH_STEP * BRANCHES * (BRANCHES - 1)
POSITION_MODULUS = 160
PACKET_PHASE = 32
SLOTS = 192
SLOTS_PER_MACRO = 64
LIST_CAPACITY = 16
CRC_RESIDUE = 0xDEBB20E3
MASK32 = 0xFFFFFFFF


# Packet format

def crc32(data):
    return zlib.crc32(bytes(data)) & MASK32


def crc_register(data):
    """Reflected CRC-32 register over data, initial all ones, no final inversion."""
    register = MASK32
    for byte in data:
        register ^= byte
        for _ in range(8):
            if register & 1:
                register = (register >> 1) ^ 0xEDB88320
            else:
                register >>= 1
    return register


def build_packet(block, seed, payload):
    header = bytes([(block >> 8) & 0xFF, block & 0xFF, (seed >> 8) & 0xFF, seed & 0xFF])
    body = header + payload.to_bytes(SYMBOL_BYTES, "big")
    return body + crc32(body).to_bytes(4, "little")


def parse_packet(data):
    block = (data[0] << 8) | data[1]
    seed = (data[2] << 8) | data[3]
    payload = int.from_bytes(bytes(data[4:36]), "big")
    return block, seed, payload


def packet_intact(data):
    return crc_register(data) == CRC_RESIDUE


def symbol_words(symbol):
    return [(symbol >> (32 * (SYMBOL_WORDS - 1 - w))) & MASK32 for w in range(SYMBOL_WORDS)]


# Neighbour draw

def xorshift(x):
    x ^= (x << 13) & MASK32
    x ^= x >> 17
    x ^= (x << 5) & MASK32
    return x


def draw_degree(seed, table):
    x = xorshift(((seed & 0xFFFF) << 16) | (~seed & 0xFFFF))
    r = x >> 16
    return 1 + sum(1 for t in table if t <= r), x


def neighbours(seed, k, table):
    """Return the distinct source indices in draw order and the generator steps taken."""
    degree, x = draw_degree(seed, table)
    taken = []
    steps = 1
    while len(taken) < degree:
        x = xorshift(x)
        steps += 1
        candidate = ((x >> 16) * k) >> 16
        if candidate not in taken:
            taken.append(candidate)
    return taken, steps


class NeighbourCache:
    def __init__(self, k, table):
        self.k = k
        self.table = list(table)
        self.cache = {}

    def __call__(self, seed):
        entry = self.cache.get(seed)
        if entry is None:
            entry = neighbours(seed, self.k, self.table)
            self.cache[seed] = entry
        return entry


def encode(seed, sources, draw):
    payload = 0
    for j in draw(seed)[0]:
        payload ^= sources[j]
    return payload


# Transmitter

def interleaved_byte(stream, m):
    """Byte m of the interleaved stream, from delay lines that start at zero."""
    source = m - BRANCH_STEP * BRANCHES * (BRANCHES - 1 - m % BRANCHES)
    if 0 <= source < len(stream):
        return stream[source]
    return 0


class Transmitter:
    def __init__(self, k):
        self.k = k
        self.stream = bytearray()
        self.packets = []
        self.end = 0

    def add_packet(self, block, seed, payload):
        start = len(self.stream)
        self.stream += build_packet(block, seed, payload)
        self.packets.append((start, block, seed))
        self.end = len(self.stream)
        return start

    def add_filler(self, data):
        self.stream += data


# Receiver: stream position, restart marks, deinterleaver and packet filter

class Receiver:
    def __init__(self):
        self.storage = [[(0, 0)] * (BRANCH_STEP * b) for b in range(BRANCHES)]
        self.pointer = [0] * BRANCHES
        self.position = 0
        self.volume = 0
        self.mark_pending = True
        self.discarding = True
        self.collecting = None
        self.collect_erased = False
        self.events = []
        self.bad_packets = 0
        self.good_packets = 0
        self.restarts = 0
        self.output = None
        self.late_mark = 0

    def rx_reset(self):
        self.position = 0
        self.mark_pending = True
        self.discarding = True

    def core_reset(self, line):
        self.mark_pending = True
        self.discarding = True
        self.collecting = None
        self.events.append(("core_reset", line))

    def byte(self, data, erasure, line):
        position = self.position
        self.position = (self.position + 1) % POSITION_MODULUS

        # Restart mark, taken late_mark bytes after the event at the latest
        if self.mark_pending and self.late_mark > 0:
            self.late_mark -= 1
            return
        if self.mark_pending:
            self.mark_pending = False
            self.discarding = False
            self.volume = 0
            self.collecting = None
            self.restarts += 1
            self.events.append(("restart", line))
        if self.discarding:
            return

        # Read merge write
        branch = position % BRANCHES
        if branch == 0:
            out_data, out_flag = data, erasure
        else:
            slot = self.pointer[branch]
            out_data, out_flag = self.storage[branch][slot]
            self.storage[branch][slot] = (data, erasure)
            self.pointer[branch] = (slot + 1) % (BRANCH_STEP * branch)
            if self.volume < BRANCH_STEP * BRANCHES * branch:
                out_flag = 1
        if self.volume < SPAN:
            self.volume += 1
        if self.output is not None:
            self.output.append((out_data, out_flag))

        # Packet framing
        if position % PACKET_BYTES == PACKET_PHASE:
            self.collecting = bytearray()
            self.collect_erased = False
        if self.collecting is None:
            return
        self.collecting.append(out_data)
        self.collect_erased = self.collect_erased or bool(out_flag)
        if len(self.collecting) < PACKET_BYTES:
            return
        packet = self.collecting
        self.collecting = None
        if self.collect_erased or not packet_intact(packet):
            self.bad_packets += 1
            return
        self.good_packets += 1
        block, seed, payload = parse_packet(packet)
        self.events.append(("packet", line, block, seed, payload))


# Peeling decoder of one block

class BlockDecoder:
    """Decoder state for one block, with pops done at once after every intake.

    A source that a packet names and that is not recovered is open for it. Only open sources get list
    entries, so a use count is the length of its list, 0 to 16. A packet is dropped as list full only when
    it names two or more open sources and one of them has a full list. A packet whose one open source has
    a full list is taken as a degree-one slot that no list holds. If another pop recovers that source
    first, the slot's own pop finds the source recovered, and the slot is discarded and freed.

    A packet dropped for want of a slot restarts the peel once the peel is done. Every pending slot is
    freed and every use count returns to zero, which empties the edge lists, while recovered sources keep
    their holding slots. During a replay the peel restart waits for the replay and the pops after it.
    """

    def __init__(self, number, k, draw, redundancy_rule=True, slots_free=SLOTS, parked=()):
        self.number = number
        self.k = k
        self.draw = draw
        self.redundancy_rule = redundancy_rule
        self.use_count = [0] * k
        self.lists = [[] for _ in range(k)]
        self.recovered = {}
        self.symbol = {}
        self.slot_state = {}
        self.slot_degree = {}
        self.slot_xor = {}
        self.slot_payload = {}
        self.free = [slot for slot in range(SLOTS) if slot not in parked]
        self.reserved = SLOTS - slots_free
        self.deferred = False
        self.peel_restart_pending = False
        self.peel_restarts = 0
        self.ripple = []
        self.in_ripple = set()
        self.counts = {"taken": 0, "list": 0, "redundant": 0, "no_slot": 0}
        self.decoded = False
        self.trace = []

    def free_slots(self):
        return len(self.free) - self.reserved

    def allocate(self):
        self.free.sort()
        return self.free.pop(0)

    def release(self, slot):
        self.slot_state.pop(slot, None)
        self.free.append(slot)
        self.trace.append(("free", slot))

    def take(self, seed, payload, slot=None):
        """Apply the drop rules and take the packet, or replay a parked one in its slot. Returns the outcome."""
        named, steps = self.draw(seed)
        open_sources = [j for j in named if j not in self.recovered]
        outcome = None
        if len(open_sources) >= 2 and any(self.use_count[j] >= LIST_CAPACITY for j in open_sources):
            outcome = "list"
        elif slot is None and self.redundancy_rule and not open_sources:
            outcome = "redundant"
        elif slot is None and self.free_slots() <= 0:
            outcome = "no_slot"
        if outcome is not None:
            self.counts[outcome] += 1
            self.trace.append(("drop", outcome, steps))
            if slot is not None:
                self.release(slot)
            if outcome == "no_slot":
                self.peel_restart_pending = True
                if not self.deferred:
                    self.restart_peel()
            return outcome

        if slot is None:
            slot = self.allocate()
        degree = 0
        index_xor = 0
        folded = 0
        for j in named:
            if j in self.recovered:
                payload ^= self.symbol[j]
                folded += 1
                continue
            degree += 1
            index_xor ^= j
            if self.use_count[j] < LIST_CAPACITY:
                self.lists[j].append(slot)
                self.use_count[j] += 1
        self.counts["taken"] += 1
        self.trace.append(("intake", slot, steps, folded))
        if degree == 0:
            self.release(slot)
            return "taken"
        self.slot_state[slot] = "pending"
        self.slot_degree[slot] = degree
        self.slot_xor[slot] = index_xor
        self.slot_payload[slot] = payload
        if degree == 1:
            self.ripple.append(slot)
            self.in_ripple.add(slot)
        if not self.deferred:
            self.peel()
        return "taken"

    def resume(self):
        """End a replay: pops held back since the block change may start, then a peel restart held back."""
        self.deferred = False
        self.peel()
        if self.peel_restart_pending:
            self.restart_peel()

    def restart_peel(self):
        """Free every pending slot and clear every use count, unless the block is decoded."""
        self.peel_restart_pending = False
        if self.decoded:
            return
        for slot in sorted(s for s, state in self.slot_state.items() if state == "pending"):
            self.release(slot)
        self.use_count = [0] * self.k
        self.lists = [[] for _ in range(self.k)]
        self.peel_restarts += 1
        self.trace.append(("peel_restart",))

    def peel(self):
        while self.ripple and not self.decoded:
            self.pop()

    def pop(self):
        """Take the first ripple entry, and recover its source and walk its list, or discard it."""
        slot = self.ripple.pop(0)
        self.in_ripple.discard(slot)
        if self.slot_degree.get(slot) != 1 or self.slot_state.get(slot) != "pending":
            if self.slot_degree.get(slot) == 0 and self.slot_state.get(slot) == "pending":
                self.release(slot)
            self.trace.append(("discard", slot))
            return
        j = self.slot_xor[slot]

        # Discard a slot taken past a full list whose source another pop has recovered
        if j in self.recovered:
            self.release(slot)
            self.trace.append(("discard", slot))
            return

        self.slot_state[slot] = "holding"
        self.slot_degree[slot] = 0
        self.recovered[j] = slot
        buffer = self.slot_payload[slot]
        self.symbol[j] = buffer
        targets = [t for t in self.lists[j] if t != slot]
        self.trace.append(("pop", slot, j, len(self.lists[j]), targets))
        for target in targets:
            self.slot_payload[target] ^= buffer
            self.slot_degree[target] -= 1
            self.slot_xor[target] ^= j
            if self.slot_degree[target] == 1 and target not in self.in_ripple:
                self.ripple.append(target)
                self.in_ripple.add(target)
            elif self.slot_degree[target] == 0 and target not in self.in_ripple:
                self.release(target)
        if len(self.recovered) == self.k:
            self.decoded = True
            self.trace.append(("decoded",))


# Decoder across blocks, with pops done at once

def serial_newer(a, c):
    return 1 <= (a - c) % 65536 <= 32767


class Decoder:
    """Block change, parking, resynchronization and drop rules over a sequence of receiver events.

    The engine's timing is not modelled, so the caller says whether the current block still has
    work when a packet arrives (busy), whether a slot is free for a packet that would be parked,
    and when parked packets are replayed.
    """

    def __init__(self, k, table=None, redundancy_rule=True):
        self.k = k
        self.table = list(table if table is not None else DEFAULT_TABLE)
        self.redundancy_rule = redundancy_rule
        self.draw_cache = {}
        self.reset()
        self.decoded_blocks = []
        self.failed_blocks = []
        self.counts = {"taken": 0, "list": 0, "redundant": 0, "no_slot": 0, "old": 0,
                       "park_slot": 0, "park_block": 0, "peel_restart": 0}

    def reset(self):
        self.current = None
        self.finished = None
        self.resync = True
        self.parked_block = None
        self.parked = {}
        self.line = None

    def set_table(self, table):
        self.table = list(table)
        if self.current is not None:
            self.current.draw = self.draw()

    def draw(self):
        key = tuple(self.table)
        if key not in self.draw_cache:
            self.draw_cache[key] = NeighbourCache(self.k, self.table)
        return self.draw_cache[key]

    def end_current(self):
        if self.current is not None and not self.current.decoded:
            self.failed_blocks.append(self.current.number)
        if self.current is not None:
            for name in ("taken", "list", "redundant", "no_slot"):
                self.counts[name] += self.current.counts[name]
            self.counts["peel_restart"] += self.current.peel_restarts
        self.current = None

    def start(self, number):
        self.end_current()
        self.current = BlockDecoder(number, self.k, self.draw(), self.redundancy_rule, parked=self.parked)
        self.finished = None

    def core_reset(self):
        self.end_current()
        self.reset()
        self.table = list(DEFAULT_TABLE)

    def restart(self):
        self.resync = True

    def replaying(self):
        return self.current is not None and self.current.deferred

    # Parking

    def park(self, block, seed, payload, slot_free=True):
        """Park a packet that would start a new block while the current block has work."""
        if self.parked_block is not None and block != self.parked_block:
            self.counts["park_block"] += 1
            return "park_block"
        busy = set(self.current.slot_state) | set(self.parked)
        if not slot_free or len(busy) >= SLOTS:
            self.counts["park_slot"] += 1
            return "park_slot"
        slot = min(s for s in range(SLOTS) if s not in busy)
        if slot in self.current.free:
            self.current.free.remove(slot)
        self.parked_block = block
        self.parked[slot] = (seed, payload)
        return "parked"

    def change_block(self):
        """The current block has no work left: end it, and make the parked block current."""
        if self.parked_block is None or self.replaying():
            return
        number = self.parked_block
        self.start(number)
        self.current.deferred = True
        self.parked_block = None
        self.resync = False

    def replay(self, steps=None):
        """Take up to steps parked slots, the lowest slot first, and end the replay once none is left."""
        if not self.replaying():
            return
        while self.parked and (steps is None or steps > 0):
            slot = min(self.parked)
            seed, payload = self.parked.pop(slot)
            self.current.take(seed, payload, slot)
            if steps is not None:
                steps -= 1
        if not self.parked:
            self.current.resume()
            self.note_decode(self.current.number, self.line)

    def note_decode(self, block, line):
        current = self.current
        if current.decoded and self.finished is None:
            self.finished = block
            self.decoded_blocks.append((block, line, current))

    # Framer packets

    def packet(self, block, seed, payload, line, busy=False, slot_free=True):
        self.line = line
        if self.replaying() and (block != self.current.number or self.current.peel_restart_pending):
            # Another block's packet, or any packet while a peel restart waits, waits at the framer until the
            # replay is done
            self.replay()
        elif not busy and self.parked:
            self.change_block()
            if block != self.current.number:
                self.replay()
        current = self.current
        if current is None:
            self.start(block)
        elif block == current.number:
            if current.decoded:
                self.counts["old"] += 1
                return "old"
        elif self.resync or serial_newer(block, current.number):
            if busy:
                return self.park(block, seed, payload, slot_free)
            self.start(block)
        else:
            self.counts["old"] += 1
            return "old"
        self.resync = False
        current = self.current
        outcome = current.take(seed, payload)
        if not current.deferred:
            self.note_decode(block, line)
        return outcome

    def finish(self):
        if self.parked:
            self.change_block()
            self.replay()
        self.end_current()
