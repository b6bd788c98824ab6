fec_decoder interface
=====================

fec_decoder takes the demodulator's bytes on its west edge, sends decoded
blocks on an AXI4-Stream port on its east edge, is programmed and read over
the chip's register ring on its north edge, and takes the core clock with its
stop handshake and the test pins on its south edge. This document gives what
you see at those ports and in the registers. The decoding itself is defined in
the specification, and the port budgets, drivers and loads in the integration
notes (section Port budgets).

Ports
-----

Every input is sampled, and every output driven by a flop, on the rising edge
of the clock given in the table. The resets are asynchronous.

=====================  ===  =====  ========  ===================================
Port                   Dir  Width  Clock     Meaning
=====================  ===  =====  ========  ===================================
``rx_clk``             in   1      clock     demodulator clock, 31.25 MHz
``rx_rst_n``           in   1      async     receive reset, active low
``rx_data``            in   8      rx_clk    byte
``rx_valid``           in   1      rx_clk    ``rx_data`` holds a byte
``rx_erasure``         in   1      rx_clk    the byte lies in a fade
``core_clk``           in   1      clock     core clock, 79 MHz
``core_rst_n``         in   1      async     core reset, active low
``core_stop_req``      in   1      core_clk  clock stop request
``core_stop_ack``      out  1      core_clk  the core is quiet and its clock
                                             may be stopped
``host_clk``           in   1      clock     host fabric clock, 50 MHz
``host_rst_n``         in   1      async     host reset, active low
``m_axis_tdata``       out  32     host_clk  stream data
``m_axis_tvalid``      out  1      host_clk  stream valid
``m_axis_tlast``       out  1      host_clk  last word of a block
``m_axis_tuser``       out  1      host_clk  the block was cut short
``m_axis_tready``      in   1      host_clk  the host takes the word
``ring_clk``           in   1      clock     register ring clock, 10 MHz
``ring_rst_n``         in   1      async     ring reset, active low
``ring_in_data``       in   8      ring_clk  ring byte in
``ring_in_strobe``     in   1      ring_clk  ``ring_in_data`` holds a byte
``ring_out_data``      out  8      ring_clk  ring byte out
``ring_out_strobe``    out  1      ring_clk  ``ring_out_data`` holds a byte
``test_mode``          in   1      static    scan test
``scan_en``            in   1      scan_clk  scan shift enable
``scan_in``            in   12     scan_clk  scan chain inputs
``scan_out``           out  12     scan_clk  scan chain outputs
=====================  ===  =====  ========  ===================================

Top parameters: ``SOURCE_SYMBOLS`` (K, 96 to 128) and ``RING_NODE_ID``
(default ``0x5A``).

The four functional clocks are mutually asynchronous. In shift mode all four
clock pins carry one 25 MHz scan clock (``scan_clk``).

West port
---------

The demodulator presents one byte in each ``rx_clk`` cycle in which
``rx_valid`` is high, with ``rx_erasure`` high when the byte lies in a fade.
``rx_data`` and ``rx_erasure`` are ignored while ``rx_valid`` is low. The port
has no ready signal. A byte is registered at the port and then written to a
16-entry FIFO into ``core_clk``. A byte that finds the FIFO full, or the core
side of the FIFO in reset, flushed or not yet reconnected, is lost, and the
next byte that is written carries a restart mark (specification, section
Restart mark). At 31.25 MHz a byte can come in every cycle.

The block counts the stream position of every byte that ``rx_valid`` marks,
modulo 160 (the least common multiple of 32 branches and 40 bytes), whether or
not the byte can be written. Only ``rx_rst_n`` clears the count.

The demodulator resets the receive domain at every relock. After ``rx_rst_n``
rises, it must hold ``rx_valid`` low on the first 4 rising edges of
``rx_clk``. The first byte of the relocked stream, on the 5th rising edge or
later, must be at stream position 0, which is a byte of branch 0 and a
multiple of 160 bytes from the start of the transmitter's interleaved stream.
The packet and stream format is given in the specification, section Stream
and packet format.

East port
---------

The port follows AXI4-Stream. A word is transferred on a rising edge of
``host_clk`` at which ``m_axis_tvalid`` and ``m_axis_tready`` are both high.
Once ``m_axis_tvalid`` is high, it stays high, and ``m_axis_tdata``,
``m_axis_tlast`` and ``m_axis_tuser`` stay unchanged, until the word is taken.
Only ``host_rst_n`` clears a word that is presented. ``m_axis_tready`` may be
held low for any time. The output FIFO then fills, and the block being sent
keeps its output slots. The next block takes its packets into the slots that
are left, and while too few are left for it to decode, a packet that finds no
free slot is dropped as NO_SLOT (or PARK, for one that would be parked), and a
block that cannot decode ends as FAILED when a newer block arrives. Once the
next block has decoded, its handover waits for the output unit (specification,
section Block end and parking), so packets wait in the framer, and good packets
that find both framer buffers full are dropped as OVERRUN.

A decoded block has 1 + 8K words:

========  =================================  ==========  ==========
Word      ``m_axis_tdata``                   ``tlast``   ``tuser``
========  =================================  ==========  ==========
0         ``{16'h0000, block number}``       0           0
1 to 8K   source symbols, source 0 first,    1 on word   0
          in the payload's word order        8K only
========  =================================  ==========  ==========

A block that is cut short because the core domain was reset while it was being
sent ends with one extra word that has ``m_axis_tdata`` zero and both
``m_axis_tlast`` and ``m_axis_tuser`` high. ``m_axis_tuser`` is high on no
other word. Blocks come out in the order in which they were decoded.

The output unit starts reading a block only once the host has taken every
word of the previous one, so ``m_axis_tvalid`` is low for a few host cycles
between two blocks. When the next block is already decoded, with
``core_clk`` running and no stop requested, its header is presented 7 to 10
host cycles after the previous block's ``m_axis_tlast`` word is taken.

Register ring
-------------

Frames
~~~~~~

The ring carries bytes on ``ring_in_data`` with ``ring_in_strobe`` high. The
block forwards every byte to ``ring_out_data``, with its strobe on
``ring_out_strobe``, one ``ring_clk`` cycle later. A frame is five strobed
bytes in consecutive cycles after at least one cycle with the strobe low. A
run of strobed bytes longer than five is not decoded past its fifth byte, and
a run shorter than five makes no request and changes neither the held read
result nor bit 1.

====  ========================================================================
Byte  Content
====  ========================================================================
0     node ID
1     bit 7: 1 for a write, 0 for a read. Bits 6..0: register address
2     data bits 15..8
3     data bits 7..0
4     status, sent as zero and filled in by the addressed node
====  ========================================================================

A frame whose node ID is ``RING_NODE_ID`` is addressed to this block. The block
forwards it with byte 4 replaced by the status below and, in a read frame,
bytes 2 and 3 replaced by the result of the last completed read. Frames to
other nodes are forwarded unchanged.

=====  =======================================================================
Bit    Status bit
=====  =======================================================================
0      accepted: the request was taken
1      read data valid (read frames only): bytes 2 and 3 hold the result of
       the previous read request, which has completed
2      busy: an earlier request has not completed, and this one was ignored
7..3   zero
=====  =======================================================================

Exactly one of bits 0 and 2 is set. The accepted or busy decision, and bit 1,
are taken at byte 1 of the frame. A read therefore takes two read frames: the
first makes the request, and the next read frame returns the result. A write
frame does not change the held read result or bit 1. An accepted read clears
bit 1 until it completes.

Request timing
~~~~~~~~~~~~~~

A request is taken at byte 4 of an accepted frame and crosses to ``core_clk``
by a request and acknowledge handshake. The register access is made on one
``core_clk`` edge, the third on which the core side sees the request. While
``core_clk`` runs at 79 MHz and no stop is requested, the request completes 6
or 7 ring cycles after byte 4, so a frame to this block that follows the
previous one after at least 6 cycles with the strobe low is never busy. A
frame to this block whose byte 1 comes on the 6th ``ring_clk`` edge after byte
4 of the previous request, or earlier, returns busy. One whose byte 1 comes on
the 8th edge or later is accepted, and on the 7th either can happen. While
``core_stop_req`` or ``core_stop_ack`` is high, or ``core_clk`` is stopped, a
request waits in the crossing and later frames return busy. It is made after
the stop ends.

Registers
~~~~~~~~~

Registers are 16 bits wide. Counters are 32 bits wide in two registers, low
half first, and are read from a snapshot that a write of bit 0 of ``CONTROL``
takes of all counters on one ``core_clk`` edge. A counter adds one for each
``core_clk`` cycle with its event, wraps at 2\ :sup:`32` (after 54 s at the
earliest), and is cleared by ``core_rst_n`` and by bit 1 of ``CONTROL``.

=========  ========  ====  ===================================================
Address    Name      Type  Content
=========  ========  ====  ===================================================
0x00       ID        RO    release identifier, ``0xFEC3`` (see below)
0x01       CONTROL   WO    bit 0: take a snapshot of the counters. Bit 1:
                           clear the counters (after the snapshot when both).
                           Reads as zero
0x02       K         RO    ``SOURCE_SYMBOLS``
0x03       BLOCK     RO    current block number, zero after a core reset
0x04       STATUS    RO    bit 0: a block is current. Bit 1: the decoder
                           resynchronizes on the next packet. Bit 2: the
                           output unit has a symbol read pending. Bit 3:
                           reads as zero (see below)
0x10/0x11  DI_BUSY   RO    deinterleaver busy cycles
0x12/0x13  DEC_BUSY  RO    decoder busy cycles, counted as the
                           specification gives in section Throughput
0x14/0x15  PKT_OK    RO    good packets that the framer hands to the decoder
0x16/0x17  PKT_BAD   RO    packets dropped by the framer (erasure or CRC)
0x18/0x19  OVERRUN   RO    good packets dropped with both framer buffers full
0x1A/0x1B  NO_SLOT   RO    packets of the current block dropped with no free
                           slot
0x1C/0x1D  LIST      RO    packets dropped for a full edge list
0x1E/0x1F  PARK      RO    packets dropped at a block change, for want of a
                           free slot or because they belong to a third block
0x20/0x21  OLD       RO    packets of old or finished blocks, and redundant
                           packets
0x22/0x23  DECODED   RO    blocks decoded
0x24/0x25  FAILED    RO    blocks that ended undecoded
0x26/0x27  RESTART   RO    restart marks seen
0x40+i     DEGREE    RW    T[i+1] of the degree table, i = 0 to 38, default
                           after a core reset as in the specification,
                           section Degree table
=========  ========  ====  ===================================================

Reads of unlisted addresses, and of ``CONTROL``, return zero. Writes to
unlisted and read-only addresses are ignored. A read returns the register's
value on the ``core_clk`` edge on which the request is made, and a counter
read returns its value at the last snapshot, so both halves of a counter
come from the same instant as long as no snapshot is taken between the two
reads.

A request is never made while a stop is requested, so ``STATUS`` bit 3, which
carries ``core_stop_ack``, always reads as zero.

Software can tell each release from 1.2 on by ``ID``. Releases 1.0 and 1.1
read the same value.

=======  ==========
Release  ``ID``
=======  ==========
1.0      ``0xFEC1``
1.1      ``0xFEC1``
1.2      ``0xFEC2``
1.3      ``0xFEC3``
=======  ==========

Cycles per packet is the larger of DI_BUSY and DEC_BUSY, divided by PKT_OK less
PARK, all counted from the same clear. Clear the counters after the first
interleaver span of a stream, so that the fill, whose packets are all erased,
does not count.

Clock stop
----------

``core_stop_req`` and ``core_stop_ack`` are synchronous to ``core_clk``.

#. Raise ``core_stop_req`` and hold it high until ``core_stop_ack`` is high.
#. The core finishes every SRAM access and crossing handshake in flight and
   starts no new one. ``core_stop_ack`` rises at least 2 and at most 64 core
   cycles after the first rising edge that samples ``core_stop_req`` high.
#. Stop ``core_clk`` only while ``core_stop_ack`` is high.
#. Restart ``core_clk``, then lower ``core_stop_req``. ``core_stop_ack`` falls
   on the first rising edge that samples ``core_stop_req`` low, and work
   resumes on that edge where it stopped.

If ``core_stop_req`` falls before ``core_stop_ack`` has risen, the stop is
cancelled and work resumes. A ``core_clk`` stop longer than about 0.4 us,
counted from the raised request, overflows the west port's FIFO and ends in a
restart. An ``rx_clk`` stop without a reset is a pause. After every stop,
each domain accepts again within 64 of its own cycles. ``host_clk`` and
``ring_clk`` never stop.

Resets
------

Each reset asserts asynchronously and is released through a two-flop
synchronizer in its own domain, so every flop of a domain leaves reset on the
same edge. Hold each reset low for at least 4 cycles of its own clock, with
that clock running for those cycles. No other clock needs to run, because the
crossings reconnect by handshake. A port never accepts a transfer while the
logic behind it is in reset.

===========  ================================================================
Reset        What you see at the ports
===========  ================================================================
rx_rst_n     The west port takes nothing and the stream position returns to
             0. The core side takes up to three more bytes that were already
             in the FIFO and then discards bytes until the next marked byte.
             The packet being collected is lost, and every packet that needs
             a byte from before the mark is erased, about 397 packets (one
             interleaver span). RESTART counts one. The decoder keeps its
             block and resynchronizes. No other port changes.
core_rst_n   ``core_stop_ack`` falls at once. The decoder, the framer, the
             counters, the snapshot and the degree table are cleared (the
             table to its default). A ring request that was taken at byte 4
             before the reset and not completed is lost (for byte 4 after
             the reset, see Requests that meet). A frame accepted after the
             reset waits until the
             crossing reconnects, and later frames return busy. On m_axis, the host side completes the
             word it presents, may present up to three more words of the
             block that were in the FIFO, unchanged, and then closes an open
             block with the tuser word. The west port drops bytes until the
             crossing reconnects, then marks the next byte.
host_rst_n   ``m_axis_tvalid``, ``m_axis_tlast``, ``m_axis_tuser`` and
             ``m_axis_tdata`` fall at once, even under a presented word. The
             block being sent, including its words in the FIFO, is lost
             without a closing word, its slots are freed, and the next
             decoded block is sent whole after the reconnection. The block
             being sent is the one whose word m_axis presents, or, when none
             is presented, the one that the output unit has taken from the
             decoder to present next. With neither, no block is lost.
ring_rst_n   ``ring_out_data`` and ``ring_out_strobe`` fall at once, so a
             frame passing through is cut. A request in flight is made whole
             or not at all, and no register changes partly.
===========  ================================================================

After release:

* The west port ignores ``rx_valid`` on the first 4 rising edges of
  ``rx_clk`` and takes a byte on the 5th or later. Bytes before the crossing
  reconnects are dropped, and the first written byte carries a restart mark.
* The core accepts bytes, ring requests and stop requests within 64 core
  cycles.
* The host side presents the next decoded block within 64 host cycles of the
  reconnection.
* The ring forwards bytes from the 3rd rising edge of ``ring_clk`` (the 4th
  when ``ring_rst_n`` rises within the recovery window of the first edge). It
  decodes the first frame that follows a cycle with the strobe low, and
  accepts requests within 64 ring cycles. After a ring reset alone, with
  ``core_clk`` running and no stop requested, the edges below hold for every
  ``core_clk`` phase. The earliest frame that is decoded has byte 0 on the
  4th edge and is accepted. The request crossing connects again on the 8th
  edge, the one that takes that frame's byte 4, so its request is made
  without waiting. A read frame whose byte 1 comes on the 14th edge or
  earlier finds that request still busy, and one whose byte 1 comes on the
  15th edge or later returns its result. Each of these edges is one later
  when ``ring_rst_n`` rises within the recovery window of the first edge.

A reset of one domain while ``rx_clk`` or ``core_clk`` is stopped is taken by
the stopped domain when its clock restarts, and the 64 cycles then count from
the restart. A core reset while ``rx_clk`` is stopped makes the first byte
written after ``rx_clk`` restarts carry a restart mark, even if ``rx_valid``
stayed low meanwhile. After a relock reset while ``core_clk`` is stopped, the
west port writes no byte until ``core_clk`` restarts and the crossing
reconnects. The core side can first take up to three bytes from before the
relock, and the first byte written after the reconnection carries a restart
mark.

Scan and test
-------------

There are two modes, func and shift. In shift mode the chip drives all four
clock pins from one 25 MHz ``scan_clk``, so the block has no clock multiplexer.
Every flop is a scan flop in one of twelve chains, from ``scan_in[i]`` to
``scan_out[i]``, of 874 or 875 flops each (10,493 scan flops in release 1.3,
run final-15). Each chain begins and ends on a ``core_clk`` flop
and passes into another domain only through a lockup latch.

=============  ==============================================================
Pin            Use
=============  ==============================================================
``test_mode``  high for the whole test. It bypasses the reset synchronizers,
               so the reset pins reach the flops directly, and deselects
               every SRAM. Hold the four resets high while you shift.
``scan_en``    high to shift, low to capture. It also opens every clock gate.
``scan_in``    sampled on the rising edge of ``scan_clk`` while ``scan_en``
               is high
``scan_out``   driven by the last flop of each chain on the rising edge of
               ``scan_clk``
=============  ==============================================================

In functional mode, ``test_mode`` and ``scan_en`` must be low. ``scan_out``
then carries no function. The 816 flops of the two FIFOs' storage words have
no reset and shift out unknown until they are first loaded.

Requests that meet
------------------

The table gives the outcome wherever two requests can meet on one register,
port or resource. Where the outcome depends on the phase of two asynchronous
clocks, the table says that the order is free, and a test must accept either
order.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Outcome
   * - A ring write to a DEGREE entry while the neighbour generator reads the
       table
     - The generator compares a packet's degree draw against all 39 entries
       on one ``core_clk`` edge. A write made on that same edge or later
       leaves that packet on the old value, and one made earlier applies. An
       entry changes whole, never partly. A table update of several entries
       is seen entry by entry, so packets drawn between two writes use a
       mix. Which packet is the first to see a write depends on the
       ``ring_clk`` to ``core_clk`` phase and is free.
   * - A counter read, a clear and an increment in one cycle
     - Requests are made one at a time, so a read and a clear never meet. A
       read returns the snapshot and never sees a live increment. An event
       in the cycle of a clear is kept and counted in the new interval, so
       the counter reads 1 at the next snapshot if nothing else happened.
   * - A snapshot and a clear in one write of ``CONTROL``
     - The snapshot takes the counts up to the write's cycle, and the clear
       starts the new interval with that cycle's events. No event is lost or
       counted twice.
   * - A frame to this block while an earlier request has not completed
     - The frame returns busy and is ignored, and the earlier request is
       unchanged.
   * - A stop request during a ring request
     - A request that the core side has not yet made waits and is made after
       the stop ends. A request already made completes its handshake over
       the ring before ``core_stop_ack`` rises. Frames keep being forwarded
       during the stop, and a waiting request makes later frames to this
       block return busy.
   * - A packet's drop rules while the peel recovers a source that it names
     - The rules are never applied in the cycle of a pop that recovers a
       source, and they see every source recovered before it. Whether such a
       packet is taken, or dropped as redundant or as list full, depends on
       how far the peel has got, which the host's reads can slow, and is
       free (specification, section Taking a packet).
   * - A stop request during a walk, an intake or a block change
     - The engine finishes the SRAM accesses in flight and pauses between
       words. Work resumes where it stopped, and decoded data do not change.
       The 7-cycle bound from a pop to its first XORed word does not count
       across a stop.
   * - A stop request while a block is being sent
     - The output unit makes no new SRAM read, and words already in flight
       reach the FIFO. m_axis keeps presenting the words in the FIFO and
       then holds ``m_axis_tvalid`` low until ``core_clk`` runs again. The
       block stays open and is not closed with a tuser word.
   * - A stop request while bytes arrive
     - The west port keeps writing into the FIFO. It takes at least 15
       bytes, counted from the first ``core_clk`` edge that samples
       ``core_stop_req`` high until 4 ``rx_clk`` cycles after the edge that
       samples it low, because a byte written just before the request can
       still be in the FIFO. A 16th byte in that time can be lost, and the
       first byte written after a lost byte carries a restart mark.
   * - A core reset during a stop
     - ``core_stop_ack`` falls at once, even while ``core_clk`` is stopped.
       If ``core_stop_req`` is still high after the reset ends,
       ``core_stop_ack`` rises again once the core is quiet.
   * - ``m_axis_tready`` low on the ``m_axis_tlast`` word
     - The word is held until it is taken. The block's slots are already
       free. No word of the next decoded block queues behind it (0 words),
       because the output unit starts a block only once the host has taken
       every word of the previous one. The decoder can decode that next
       block, which waits in its slots, and the one after it waits until
       the host takes the word.
   * - A core reset while m_axis presents a word, or during a block
     - The word is held until it is taken. Up to three further words of the
       block that were in the FIFO can follow, unchanged. Then, if the block
       is open, the tuser word closes it. If the last word presented had
       ``m_axis_tlast`` high, no closing word is sent. How many of the three
       words appear depends on the clock phase and is free.
   * - A host reset during a block
     - The port clears at once. The rest of the block is lost without a
       closing word, and the next block is sent whole.
   * - A host reset just after the host takes a ``m_axis_tlast`` word, with
       the next block decoded
     - The output unit takes the next block a few core cycles after the
       take, once it sees the port idle, and presents its header 7 to 10
       host cycles after the take. A reset before the output unit takes it
       loses no block, and the next block is sent whole after the
       reconnection. A reset after that loses it, since it is the block
       being sent. Near that instant either can happen, and which one is
       free.
   * - A relock reset during a packet
     - The packet is lost, and so is every packet that needs a byte from
       before the restart mark. The decoder keeps its current block, which
       can still decode from packets after the mark.
   * - A reset of either side during a transfer across a crossing (west
       FIFO, output FIFO, ring request)
     - A word written before the reset is either taken unchanged or not at
       all, never partly. The reader takes at most three more words
       (bytes on the west, m_axis words on the east) before it flushes. A
       ring request is made whole or not at all, and a ring request raised
       before a core reset is never made after it, and one whose byte 4
       comes after the reset is lost or made after the reconnection (see the
       next row). Which
       of these happens depends on the clock phase and is free.
   * - A ring write to a register and a core reset
     - The reset wins. Registers and the degree table return to their reset
       values whether or not the write was made. A frame accepted before the
       reset whose byte 4 comes after it is either lost or made after the
       reconnection. Which one happens is free.
   * - Two reads of the two halves of a counter around a snapshot
     - A snapshot between the two reads gives halves from two instants. Take
       the snapshot first, then read both halves.
