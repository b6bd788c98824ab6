fec_decoder specification
=========================

fec_decoder is the receive half of the forward error correction of an optical
ground terminal. It takes the demodulator's bytes on ``rx_clk``, undoes the
transmitter's convolutional interleaving, frames 40-byte packets, and recovers
each block of source symbols with an LT peeling decoder on ``core_clk``.
Decoded blocks leave on an AXI4-Stream port on ``host_clk``. A register ring on
``ring_clk`` programs the degree table and reads the status counters. The block
is one flat level on sky130hd with ten SRAM macros of the kit.

This document is the reference for the RTL, the reference model and the
testbench. What is seen at the ports and registers is specified in the
interface specification, and the floorplan and clocking are derived in the
physical plan.

Parameters
----------

=====================  ========  ===========================================
Name                   Value     Meaning
=====================  ========  ===========================================
``SOURCE_SYMBOLS``     96..128   K, source symbols per block (top parameter)
symbol size            32 bytes  eight 32-bit words
slots                  192       encoded-symbol slots, 64 in each symbol SRAM
list capacity          16        packets of one block that may name a source
degree table           39        programmable thresholds, degrees 1 to 40
``RING_NODE_ID``       ``0x5A``  ring address of the block (top parameter)
=====================  ========  ===========================================

Units and data flow
-------------------

Bytes flow west to east through the units below.

======================  ==================  ====================================
Unit                    Clock               Job
======================  ==================  ====================================
``ingress``             rx_clk, core_clk    registers the west port, counts the
                                            stream position, crosses bytes to
                                            core_clk in a 16-entry Gray FIFO
``deinterleaver``       core_clk            32 branches, branch *b* delays by
                                            16 *b* bytes, read-merge-write in
                                            SRAM
``packet_framer``       core_clk            40-byte packets, CRC-32 and erasure
                                            check, two packet buffers
``neighbor_generator``  core_clk            degree and distinct source indices
                                            from the seed
``peeling_engine``      core_clk            slots, edge lists, degree counters,
                                            ripple, walks
``output_unit``         core_clk, host_clk  reads decoded blocks in source
                                            order, 16-entry Gray FIFO, m_axis
``register_ring``       ring_clk, core_clk  ring forwarding, frame decode,
                                            request and acknowledge crossing
``stop_control``        core_clk            core_stop_req and core_stop_ack
======================  ==================  ====================================

Kit cells are used only behind the wrappers ``sram_512x32``, ``sram_1024x8``,
``clock_gate`` (sdlclkp), ``sync_bit`` (two flops) and ``reset_sync``.

Stream and packet format
------------------------

Transmitter
~~~~~~~~~~~

The transmitter cuts each block of K source symbols into encoded packets,
concatenates the packets into a byte stream, and interleaves the stream. Byte
*n* of the packet stream enters interleaver branch *n* mod 32, which delays it
by 16 (31 - *b*) visits of that branch, or 512 (31 - *b*) bytes. The
deinterleaver's branch *b* delays by 16 *b* visits, so every byte leaves the
deinterleaver exactly 15,872 bytes after it entered the interleaver.

Packet
~~~~~~

A packet has 40 bytes in this order.

=======  =====================================================================
Bytes    Content
=======  =====================================================================
0, 1     block number, most significant byte first
2, 3     seed, most significant byte first
4..35    payload, eight 32-bit words; word *w* is bytes 4+4 *w* to 7+4 *w*,
         most significant byte first
36..39   CRC-32 of bytes 0..35, least significant byte first
=======  =====================================================================

The CRC is the IEEE 802.3 CRC-32 (polynomial ``0x04C11DB7``, reflected, initial
value all ones, final inversion), as computed by zlib's ``crc32``. A receiver
that runs the same register over all 40 bytes without the final inversion ends
at the residue ``0xDEBB20E3`` when the packet is intact.

A packet is dropped when any of its 40 bytes is erased (``rx_erasure`` was set,
or the deinterleaver flags it) or when the CRC fails.

Encoded symbol
~~~~~~~~~~~~~~

The payload of a packet with seed *s* is the XOR of the source symbols whose
indices the neighbour draw below gives for *s*. Source symbol *j* of a block is
sent on m_axis in the same word order as the payload.

Neighbour draw
~~~~~~~~~~~~~~

The draw uses a 32-bit xorshift generator. Its state starts at
``x0 = {seed, ~seed}``, which is never zero, and each step is::

    x = x ^ (x << 13)
    x = x ^ (x >> 17)
    x = x ^ (x << 5)

with all shifts on 32 bits. The first step gives the degree draw
*r* = ``x1[31:16]``, and the degree is

    *d* = 1 + (number of *i* in 1..39 with T[*i*] <= *r*)

where T is the degree table. Every later step gives one candidate index
*c* = (``x[31:16]`` * K) >> 16. A candidate that was already taken for this
packet is skipped, so a packet names *d* distinct sources, in the order in
which they were taken. The hardware makes one step a cycle.

Degree table
~~~~~~~~~~~~

The table holds T[1] to T[39], 16 bits each. T[*d*] is the cumulative
probability of a degree of at most *d*, in units of 1/65536. At reset it holds
the robust soliton distribution for K = 128, c = 0.1 and delta = 0.5 (spike at
degree 20), truncated at degree 40, which gives a mean degree of 6.44.

The 100-cycle throughput bound covers every robust soliton table for K from 96
to 128 with c >= 0.03 and delta >= 0.01. The highest mean degree in that range
is 9.23 (K = 128, c = 0.03, delta = 0.01, spike at degree 39).

T[*d*] for *d* = round(65536 times the cumulative probability), capped at
65535::

    default (K 128, c 0.1, delta 0.5)
     2869 29355 38595 43422 46442 48537 50093 51304 52281 53089
    53773 54362 54876 55330 55736 56101 56432 56735 57013 63406
    63526 63635 63735 63827 63911 63988 64060 64127 64189 64247
    64302 64353 64400 64445 64488 64528 64566 64602 64636

    high degree (K 128, c 0.03, delta 0.01)
     1723 28579 37750 42445 45327 47293 48728 49828 50702 51415
    52011 52518 52955 53336 53673 53974 54244 54488 54710 54914
    55101 55274 55435 55585 55725 55856 55979 56095 56205 56309
    56408 56502 56591 56677 56758 56836 56911 56983 64602

The reference model computes both tables (``model/degree_table.py``). A write
to the table applies to every packet whose degree is drawn after the write has
completed on core_clk.

A packet that is taken from the framer is drawn while it waits at the head of
the framer, before its drop rules. A packet that is parked is not drawn then.
The lowest parked slot is drawn while the current block still peels, and is
drawn again when a lower slot is parked or a packet at the framer takes the
generator. The replay uses the last of these draws, which can start at any
time between the parking and the replay. When a table write completes between
the parking and the replay of a packet, either table can therefore be used for
it, and the testbench must accept both.

Receive path
------------

West port and stream position
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The demodulator's byte stream, the stream position modulo 160 and the first
byte after a relock are specified in the interface specification, section
West port.

Restart mark
~~~~~~~~~~~~

A byte cannot be written when the FIFO is full or when the ingress crossing is
not connected, because its core half is in reset, flushed or not yet
reconnected. The next byte that is written carries a restart mark and its
stream position after any of these:

* a byte that could not be written,
* ``rx_rst_n``,
* a loss of the connection, even when no byte arrived while it was lost (for
  example a core reset while ``rx_clk`` is stopped).

The core side discards every byte after its own reset or flush until a marked
byte arrives.

Deinterleaver
~~~~~~~~~~~~~

Branch *b* (1 to 31) holds 16 *b* bytes in a circular buffer that starts at
byte address 8 *b* (*b* - 1) of the data store (7,936 bytes in 1,984 words of
four 512x32 SRAMs, word *w* in macro *w* / 512). Its erasure flags use the same
byte address, one bit a byte, in the 1024x8 flag SRAM (address / 8, bit
address mod 8). Branch 0 has no storage and passes its byte through.

The byte at stream position *p* belongs to branch *p* mod 32. Each byte reads
the oldest byte of its branch and writes itself and its flag in that place, so
the port is busy for two core cycles a byte.

On a restart mark the deinterleaver takes the marked position for its
commutator and packet phase, and starts a count *V* of bytes since the mark
(0 for the marked byte, saturating at 15,872). A byte read from branch *b* is
erased when *V* < 512 *b*, because it was stored before the mark. The SRAMs are
never cleared. An output byte starts a packet when its stream position *p*
satisfies *p* mod 40 = 32.

A restart therefore costs one interleaver span, 15,872 bytes or about 397
packets, which the code absorbs as lost packets. While core_clk is stopped, the
ingress FIFO fills within 16 bytes, so every stop longer than about 0.4 us ends
in a restart.

Packet framer
~~~~~~~~~~~~~

The framer collects the 40 bytes of a packet, checks erasures and the CRC, and
keeps up to two good packets for the decoder. A good packet that finds both
buffers full is dropped and counted as an overrun. A restart mark discards the
packet being collected and is passed to the decoder.

Decoder
-------

Block numbers
~~~~~~~~~~~~~

Block numbers compare by serial arithmetic on 16 bits: block *a* is newer than
the current block *c* when (*a* - *c*) mod 65536 lies in 1..32767, and older
when it lies in 32768..65535. After a core reset, and after each restart mark,
a resynchronize flag is set, and the next packet taken makes its block current
whatever the comparison says. The flag then clears. A packet of the current
block, once it has decoded, is dropped as old even while the flag is set, and
the flag stays set.

A replay of parked slots (see Block end and parking) also clears the flag when
it begins, because the parked block becomes current. When a restart mark comes
while packets of block *p* are parked and the current block still has work,
every later packet of a block other than *p* and the current block is dropped
as PARK until the replay begins. From then on such a packet is compared with
*p* by serial arithmetic, and it is dropped as old when its block reads as
older than *p*.

Slots
~~~~~

A slot holds one encoded symbol in a symbol SRAM (slot *s* in macro *s* / 64,
words 8 (*s* mod 64) to 8 (*s* mod 64) + 7) and, in flops, its degree counter,
the XOR of its remaining source indices, and its state.

===========  ==================================================================
State        Meaning
===========  ==================================================================
free         may be allocated
pending      an encoded symbol of the current block
holding      a recovered source symbol of the current block
parked       the payload of a packet of a newer block, waiting for the change
output       a source symbol of a decoded block that the output unit has not
             read yet
===========  ==================================================================

Each source *j* has an edge list of up to 16 slot numbers in an edge-list SRAM
(source *j* in macro *j* / 64, entry *e* at address 16 (*j* mod 64) + *e*) and
a use count, the length of its list (0 to 16). A source is recovered once a
slot holds it.

Free slots are allocated through a registered pick. In each core cycle the
pick offers the lowest slot that was free in the previous cycle. It offers
none when no slot was free then, or when a packet or a replayed slot passed
its drop rules then or a packet was parked then. A slot that is freed in one
cycle (by the output unit, a discard, a degree update to zero, an intake of
degree zero, a list-full drop of a replayed slot, a peel restart, a block end,
a decode or an abandoned output block) is free from the next cycle on, but the
pick offers it one cycle later still. A decision that can take a slot
therefore waits one cycle when a slot is free and the pick offers none (see
Taking a packet, and Block end and parking). The pick offers a slot in the
next cycle, so such a wait never lasts longer, and the RTL asserts this. A
packet that takes a slot gets the lowest slot that was free in the cycle
before its allocation, and a lower slot freed in that cycle is left for a
later packet.

Taking a packet
~~~~~~~~~~~~~~~

A packet of the current block is taken in the following order. The first rule
that applies decides.

1. If it names two or more open sources, that is, sources not recovered in
   the cycle in which the rules are applied, and one of them has a use count
   of 16, the packet is dropped whole and counted as list full.
2. If every source that it names is recovered, it is dropped and counted as
   redundant.
3. If no slot is free, it is dropped and counted as no slot, and the peel of
   the block restarts (see Peel restart).
4. Otherwise it takes the slot that the pick offers (see Slots), which becomes
   pending.
   For each named source, the symbol of a source that is recovered is XORed
   into the payload. An open source counts towards the
   slot's degree and, when its use count is below 16, gets the slot appended
   to its list, and its use count rises by one. The payload is then written to
   the slot, and the slot joins the ripple when its degree is one.

A packet whose one open source has a full list is therefore taken, unless no
slot is free, as a slot of degree one that no list holds. Its pop recovers the
source and walks the full list. If another pop recovers the source first, that
walk does not reach the slot, and the slot's own pop discards it (see
Peeling). Full lists therefore never stop a block, and a packet with two or
more open sources is dropped as list full only until the source with the full
list is recovered or the peel restarts.

Rules 1 and 2 depend on the sources recovered when they are applied, and so on
how far the peel of earlier packets has got, which the host's reads can slow
(see Output). A packet can be dropped as list full while a pop still to come
would recover one of its open sources. The reference model applies the rules
after the peel of every earlier packet has ended, so it can take such a
packet. The testbench must not require a block whose decode depends on such a
packet.

The rules are applied in a cycle in which no pop recovers a source. They are
not applied in the first cycle after a block begins, so that they see the
slots that the ended block freed, nor in a cycle in which a slot is free but
the pick offers none. A packet is therefore dropped as no slot only when no
slot is free in the cycle in which its rules are applied, and the RTL asserts
this. A parked slot that is replayed waits in the same cycles, although it
keeps its own slot.

Outside a replay, the rules of a packet are also not applied while no slot is
free and the block has work. The peel can still free a slot, and the packet
then takes it. A packet is therefore dropped as no slot only once the peel has
ended, so the drop and its peel restart depend on the packets taken and not on
how fast the engine peels. The RTL asserts this. During a replay the pops are
held back, so a packet taken then is not held, and its rules are applied with
the slots as they stand.

Peeling
~~~~~~~

A slot whose degree falls to one joins the ripple. A pop takes a slot from the
ripple and checks that its degree is still one. If it is not, the entry is
discarded, and the slot is freed when its degree is zero. A slot of degree one
whose source is already recovered (a slot taken past a full list) is discarded
and freed too. Otherwise the slot
becomes holding, its source *j* (the remaining index) is marked recovered, and
its eight words are loaded into a buffer. A holding or output slot keeps *j* in
its index field, which is how the engine and the output unit find the slot of a
source. The walk then reads *j*'s list as it stood at the pop, skips the popped
slot, and for every other listed slot XORs the buffer into the slot word by
word, decrements its degree and removes *j* from its index XOR. A slot whose
degree reaches zero is freed unless it is in the ripple.

Pops are made one at a time. A pop starts only after the previous pop has
been discarded or its walk has ended, and a walk ends only when the XOR and
the degree update of its last target are written. Two ripple entries with the
same remaining source are therefore taken in turn. The first recovers the
source, and its walk XORs the symbol into the other slot, whose degree falls to
zero. That slot stays in the ripple until its own pop, which discards and frees
it. A source is never recovered twice in a block, and the RTL asserts this.

The walk sends each target to the XOR unit of the target's symbol SRAM, so up
to three targets of a walk are written at once. A pop writes its first XORed
word within 7 core cycles, because the first target has priority over intake
and the output unit, and the buffer's reads alternate with the target's reads
when both use one SRAM. The RTL asserts this bound.

The order of pops is free. The set of sources recovered from a given set of
taken packets does not depend on it.

Peel restart
~~~~~~~~~~~~

Pending symbols that do not peel can fill every slot, and then no slot would be
freed again. A packet dropped as no slot therefore restarts the peel of its
block. The restart is pending from the drop until the block has no work, that
is, until its ripple is empty, no pop, walk or intake of it is in progress and
no replay is under way. Meanwhile the packet at the framer is not decided
(none is taken, parked or dropped) and no replay begins. Then, in one cycle:

* every pending slot of the current block is freed,
* the use count of every source returns to zero, which empties every edge
  list, because list entries are addressed by use count.

Recovered sources keep their holding slots, and the recovered sources and
their count are unchanged. Parked and output slots are not affected. Packets
taken after the restart build a new peel on the recovered sources, whose
symbols are XORed into them at intake. A decode cancels a pending restart, and
a block never ends with one pending. The RTL asserts that the restart is made
only with no work and that no framer packet is decided while it is pending.

A packet dropped as no slot during a replay restarts the peel once the replay
and the pops that follow it have ended. Meanwhile the replay goes on with the
parked slots alone, and the packet at the framer waits.

A list-full drop does not restart the peel. Late in a block that decodes
normally, list-full drops are common with the high table, and a restart there
would discard pending symbols that are about to peel. Full lists need no
restart (see Taking a packet).

Block end and parking
~~~~~~~~~~~~~~~~~~~~~

The decoder works on one block at a time. The current block has work while its
ripple holds an entry or a pop or walk of it is in progress. The packet at the
framer is decided only when no packet is being taken, that is, when the drop
rules, appends, XORs of recovered sources and payload write of the previous
packet, or the payload write of a parked packet, are complete, and no peel
restart is pending. A block
therefore never ends with an insertion, an XOR or a degree update of it still
outstanding, and the RTL asserts this.

Outside a replay, the packet at the framer is also not decided in a cycle in
which a slot is free but the free-slot pick offers none (see Slots). It waits
one cycle and is then decided with the block state of that cycle, which can
call for a block change where the previous cycle called for parking.

* When K sources are recovered, the block is decoded. Work still queued for it
  is discarded, its K holding slots become output slots, and its pending
  slots are freed. The block number is remembered as finished while the
  block stays current.
* The decode waits while the output unit still holds the previous block,
  which it does from that block's decode, when it is handed over, until it
  has read the last word of source K - 1, or abandoned the block after a host
  reset, and freed its slots. A decoded block that the output unit has not
  yet taken (see Output) is held in this sense too.
  Meanwhile the decoder takes no packet, makes no pop and parks nothing, and
  the holding slots keep the block in place. Packets wait in the framer, so
  once its two buffers are full, every further good packet is dropped and
  counted as an overrun. The previous block is sent whole and unchanged, and
  the decoded block follows it.
* The output unit looks a source up only among output slots, and the engine
  looks up a recovered source only among holding slots. No output slot of the
  previous block is left when a block is decoded, so the two blocks never
  share a lookup.
* A packet of a newer block that arrives while the current block has work is
  parked, and so is a packet of any other block while the resynchronize flag
  is set. Its payload is written to the slot that the pick offers (state
  parked), and its seed is kept in that slot's degree and index fields, which
  a parked slot does not use, together with three bits of its own. The block
  number of the first parked packet is held once for all of them. Parking is
  limited only by free slots.
* A packet that would be parked is dropped and counted as PARK when no slot is
  free in the cycle in which it is decided, or when it belongs to another
  block than the packets already parked. PARK counts nothing else. The RTL
  asserts that no packet is dropped as PARK for want of a slot while a slot is
  free.
* A packet of a newer block that arrives while the current block has no work
  and no slot is parked ends the current block and begins its own. While the
  resynchronize flag is set, a packet of any other block does the same, and
  is not parked. A block that ends undecoded is counted as failed, and its
  slots are freed.
* When the current block has no work and a slot is parked, the current block
  ends and the parked block becomes current. The parked slots are then taken
  in ascending slot number, the lowest first, each in place with the drop
  rules and appends of a new packet. A packet of the new block that waits at
  the framer meanwhile is taken ahead of the next parked slot, unless a peel
  restart is pending (see Peel restart). No pop of the
  new block starts until every parked slot has been taken. A packet of any
  other block waits at the framer until then, and this includes a packet of
  an older block, which is dropped as old only once the replay has ended.
* Outside a replay, packets of an older or finished block are dropped and
  counted as old.
* Once another block has become current, by a replay or by a packet that
  begins its block, the finished block's number is no longer kept. A later
  packet of that block is compared with the new current block like any other
  packet. It is dropped as old when it reads as older, which holds unless the
  new block was parked or begun while the resynchronize flag was set. In that
  case the packet is parked, or begins the finished block again, as a packet
  of a newer block would.

Decoded blocks
~~~~~~~~~~~~~~

A block is decoded once the packets taken for it recover all K sources. Good
packets of a block whose packets would suffice can still be lost, or taken
without helping, through these drops:

* list full (see Taking a packet),
* overrun at the framer, while the decoder waits at a handover, for a peel
  restart, or for a slot while the block peels,
* PARK, for a packet of a newer block that finds no slot or that belongs to
  another block than the parked packets,
* no slot, for the packet itself, and the pending symbols that the peel
  restart after it discards,
* the end of the block, when a packet of a newer block, or of any other block
  while the resynchronize flag is set, arrives with no work left before
  enough packets of the block have arrived,
* a stop or reset (see Clocks, resets and stops).

Running out of slots or list entries does not keep a block from decoding. A
block whose slots all hold pending symbols that do not peel takes packets
again after its peel restart, and it decodes once the packets taken after the
restart suffice, together with the sources already recovered. A block whose
open sources all have full lists still takes every packet with one open
source, and that source is then recovered.

Output
~~~~~~

The output unit reads each decoded block in source order, eight words a
source, through port 0 of the symbol SRAMs when the decoder is not writing
them, frees each slot after its last word, and sends the block on m_axis. An
intake write holds the port for 8 cycles, and an XOR unit that meets a read
of the output unit yields every other cycle once its walk has written its
first word, so a read waits at most 12 core cycles for the port.

The output unit takes a block from the engine only when its own buffer and
the output FIFO are empty and m_axis presents no word, so no word of a block
ever waits behind the previous block's last word. A host reset then abandons
only the block at the port. The host side passes its idle level through a
two-flop synchroniser, one flop fewer than the read pointer's path, so the core
side sees a word at the port no later than it sees the FIFO empty of it. The
idle level is low during a host reset, so no block is taken that the reset
would abandon. A block that waits to be taken still counts as held by the
output unit, so the next block's decode waits for it (see Block end and
parking).

The words of a block on m_axis, and the closing word of a block that is cut
short, are given in the interface specification, section East port.

Throughput
~~~~~~~~~~

At line rate a byte arrives every 32 ns, so a packet takes 1,280 ns or 101.1
core cycles. Both the deinterleaver (80 cycles a packet) and the decoder must
need at most 100 core cycles of work a packet, sustained. The decoder's busy
count includes every cycle in which it has intake, pop, walk, parking or block
change work or a pending peel restart, or the output unit holds a symbol SRAM
port.

The figure is counted over the packets that the decoder takes in, that is,
PKT_OK less PARK, so a packet lost at a block change counts against it. The
final peel of a block lasts a median of 4,157 core cycles at the default
table (99%: 6,999), so about 41 packets of the next block (largest 74) are
parked at each block change, and up to 97 with the high table. The model's
cycle estimate at K = 96 finds the slots run out at 8 of 400 block changes
with the default table and at 36 of 398 with the high table, where the ending
block still holds most of its slots. It gives 80.1 and 80.6 cycles a packet.

Register ring
-------------

Frames, status bits and request timing are given in the interface
specification, section Register ring.

Registers
~~~~~~~~~

The register map, with access types and side effects, is given in the
interface specification, section Register ring.

Clocks, resets and stops
------------------------

==========  ========  ===========================  ===========================
Clock       Period    Source                       Stops
==========  ========  ===========================  ===========================
rx_clk      32.0 ns   demodulator                  on loss of lock
core_clk    12.66 ns  chip clock controller        on an idle request
host_clk    20.0 ns   host fabric                  no
ring_clk    100.0 ns  register ring                no
scan_clk    40.0 ns   chip test controller, on     shift mode only
                      all four clock pins
==========  ========  ===========================  ===========================

The functional clocks are mutually asynchronous. Each has an active-low reset
that asserts asynchronously and is released by a ``reset_sync`` in its own
domain, so every flop of a domain leaves reset on the same edge. Every flop
has this reset except the storage words of the two FIFOs (see Crossings).

Crossings
~~~~~~~~~

Another domain's reset never reaches a flop asynchronously. Each crossing
(the ingress FIFO, the output FIFO and the ring request) has a writer half and
a reader half that connect by a handshake of three level signals, each through
a two-flop synchroniser:

* The writer raises ``up`` only when it sees the reader's ``ack`` low and the
  reader's ``down_seen`` high.
* The reader sets ``down_seen`` and flushes when it sees ``up`` low. It raises
  ``ack`` and clears ``down_seen`` when it sees ``up`` high after that.
* A half whose own reset asserts drops its signals at once. A writer that sees
  ``ack`` fall while ``up`` is high flushes and drops ``up``.
* A reader must not connect again after its reset until the writer has
  flushed. In the ring request crossing the writer needs two ring_clk cycles
  (200 ns or more) to see ``ack`` fall, longer than a core reset and the core
  half's reconnection take, and a request still raised then would be taken
  after the reset. The core half's synchroniser of ``up`` therefore resets
  high: after a core reset the core half raises neither ``ack`` nor
  ``down_seen`` until it has seen ``up`` fall, and the ring half drops ``up``
  on the edge where it flushes its request. The reset sweep of the regression
  asserts each reset in every cycle of each crossing's transfer.

Data moves only while the writer's ``up`` and the reader's ``ack`` are both
seen high. A flush clears the pointers and the handshake state, never the
port stages. Gray pointers cross through three flops, so a half never trusts
a pointer older than the connection. Because the connection is rebuilt by
handshake, a reset of either side needs no other clock to run while it is
asserted, and a reset of either side never creates a request.

A half sees the other half's reset only through these levels, and only while
its own clock runs. When one half is reset while the other half's clock is
stopped, the crossing stays disconnected and moves no data until that clock
restarts, because the reset half waits to see the stopped half's level fall.
Once the stopped clock runs, its half sees ``ack`` or ``up`` low, flushes, and
the two halves reconnect. Both halves have then flushed before any data moves,
whichever side was reset, and the connection is back within 64 cycles of the
slower of the two clocks after the restart.

The 16 storage words of each FIFO have no reset. A word changes only on an
enabled write edge of the writer, and the reader reads only words that the
synchronised write pointer shows as written since the last flush. A reset of
the writer therefore never changes a word that the reader may be taking. In
the at most three reader cycles before the reader sees ``up`` fall, it can
still take words written before the reset, unchanged, and it then flushes.
Until a word is first written, simulation shows it as unknown.

The ring request bank and the core's read data keep their resets. Each is
captured by the other side only while the level that guards it (the request,
or the done level) is seen low, and is used only after that level has been
seen high for three consecutive cycles. A reset that changes the bank or the
read data near a capture edge withdraws that level within two cycles, so the
captured value is never used.

Resets and clock stop at the ports
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

What a reset of one domain alone does at the ports, each reset's minimum
length, the accesses after release, resets while a clock is stopped, and the
clock stop handshake are specified in the interface specification, sections
Resets and Clock stop.

Scan and clock gating
---------------------

There are two modes, func and shift. In shift mode the chip drives all four
clock pins from one 25 MHz scan clock (``scan_clk``), so the block has no
clock multiplexer. ``test_mode`` bypasses the reset synchronisers and
deselects the SRAMs; ``scan_en`` selects scan data. Every flop becomes a scan
flop, stitched into twelve chains from ``scan_in[i]`` to ``scan_out[i]``. Each
chain begins and ends on core_clk flops, passes into another domain only
through a lockup latch, and never ends on a synchroniser's first stage.
Register banks with an enable are clocked through ``clock_gate`` (sdlclkp),
whose test enable is ``scan_en``. The scan pins are specified in the
interface specification, section Scan and test.
