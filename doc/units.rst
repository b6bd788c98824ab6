Unit interfaces
===============

The top ``fec_decoder`` instantiates one ``reset_sync`` for each domain and
passes the released resets (``rx_rst_n_sync`` and so on) to the units, with
``test_mode`` and ``scan_en``. Every unit port below is on ``core_clk`` unless
the table says otherwise. A valid and ready pair transfers in a cycle where
both are high. Words of a symbol are packed with word 0 in bits 31..0.

Wrappers
--------

=================  ===========================================================
Module             Ports
=================  ===========================================================
``sram_512x32``    ``clk``, ``test_mode``; port 0: ``csb0``, ``web0``,
                   ``wmask0[3:0]``, ``addr0[8:0]``, ``din0[31:0]``,
                   ``dout0[31:0]``; port 1: ``csb1``, ``addr1[8:0]``,
                   ``dout1[31:0]``. Both macro clocks are ``clk``.
                   ``test_mode`` forces both chip selects high.
``sram_1024x8``    the same with ``wmask0[0:0]``, ``addr[9:0]`` and 8-bit data
``clock_gate``     ``clk``, ``enable``, ``test_enable``, ``gated_clk``
                   (sky130_fd_sc_hd__sdlclkp_1 or _2 or _4)
``sync_bit``       ``clk``, ``rst_n``, ``d``, ``q``: two flops, reset low
``reset_sync``     ``clk``, ``rst_n``, ``test_mode``, ``rst_n_sync``: asserts
                   asynchronously, releases after two rising edges, and
                   passes ``rst_n`` straight through when ``test_mode`` is high
=================  ===========================================================

An SRAM read issued at a rising edge gives data after the following falling
edge, valid until just after the next rising edge, so it must be registered
at that next rising edge, with at most two levels of logic before the
register or the SRAM's own input.

Crossings
---------

``async_fifo #(WIDTH)`` has 16 entries and the connection handshake of the
specification. Its entries are flops without a reset, written through one
clock gate, so ``rd_data`` is unknown in simulation until the entry it shows
has been written, and is meaningful only with ``rd_valid``.

==================  ====  ====================================================
Port                Dir   Meaning
==================  ====  ====================================================
``wr_clk``          in    writer clock
``wr_rst_n``        in    writer reset, released
``wr_valid``        in    write request
``wr_data``         in    ``WIDTH`` bits
``wr_ready``        out   connected and not full
``wr_connected``    out   writer ``up`` and reader ``ack`` both seen
``rd_clk``          in    reader clock
``rd_rst_n``        in    reader reset, released
``rd_valid``        out   an entry is available
``rd_data``         out   the oldest entry
``rd_ready``        in    take the entry
``rd_connected``    out   reader ``ack`` and writer ``up`` both seen
``scan_en``         in    clock gate test enable
==================  ====  ====================================================

Receive path
------------

``ingress`` to ``deinterleaver``: ``byte_valid``, ``byte_ready``,
``byte_data[7:0]``, ``byte_erasure``, ``byte_restart`` (restart mark),
``byte_position[7:0]`` (0 to 159, meaningful with the mark).

``deinterleaver`` to ``packet_framer``: ``out_valid`` (one cycle a byte),
``out_data[7:0]``, ``out_erased``, ``out_first`` (the byte starts a packet),
``out_restart`` (one cycle, before the first byte after a mark). Also
``hold`` in, ``quiet`` out (no SRAM access in flight), ``busy`` out (the
SRAM port is in use this cycle).

``packet_framer`` to ``peeling_engine``: ``pkt_valid``, ``pkt_ready``,
``pkt_block[15:0]``, ``pkt_seed[15:0]``, ``pkt_payload[255:0]``,
``pkt_resync`` (the first good packet after a restart mark). Event pulses
``drop_bad`` and ``drop_overrun``; ``restart_seen`` pulses once a mark.

Decoder
-------

``neighbor_generator`` serves the engine alone and is instantiated inside it.
The degree table reaches the engine as ``degree_table[39*16-1:0]``, T[1] in
bits 15..0.

``peeling_engine`` to ``output_unit``:

=======================  ====  ===============================================
Port                     Dir   Meaning
=======================  ====  ===============================================
``blk_valid``            out   a decoded block waits in output slots
``blk_number[15:0]``     out   its block number
``blk_taken``            in    one cycle: the output unit has started it
``blk_done``             in    one cycle: the output unit has read or
                               abandoned it and freed its slots, so the next
                               block may be decoded
``table_source[6:0]``    in    source index to look up
``table_slot[7:0]``      out   the output slot whose index is
                               ``table_source``
``sym_rd_valid``         in    read request
``sym_rd_slot[7:0]``     in    slot
``sym_rd_word[2:0]``     in    word
``sym_rd_grant``         out   the request is issued this cycle
``sym_rd_data_valid``    out   one cycle after a grant
``sym_rd_data[31:0]``    out   the word
``free_valid``           in    one cycle: free ``free_slot``
``free_slot[7:0]``       in    an output slot
``blk_abandon``          in    with ``blk_done``: free every output slot at once
=======================  ====  ===============================================

Event pulses from the engine to the counters:
``drop_no_slot``, ``drop_list``, ``drop_park``, ``drop_old`` (old, finished or
redundant), ``blk_decoded``, ``blk_failed``; levels ``dec_busy`` (engine has
work, a parked block or a pending peel restart), ``cur_valid``,
``cur_block[15:0]``, ``resync_pending``.
``drop_park`` pulses only for a packet that would be parked and finds no free
slot, or belongs to neither the current block nor the parked block.

The engine parks a packet of a new block in the lowest slot that was free in
the previous cycle (state parked). When a slot is free but the registered
free-slot pick does not show it yet, the packet waits one cycle. The engine
keeps the packet's 16-bit seed in that slot's degree, index and seed fields,
which are otherwise idle while the slot is parked. One register holds
the parked block's number. Once the current block has no work, it ends, the
parked block becomes current, and the parked slots are replayed in ascending
slot index. A packet of the new block that waits at the framer is taken ahead
of the next parked slot. No pop starts until every parked slot is replayed.

A ``drop_no_slot`` sets the engine's pending peel restart, which holds
``pkt_ready`` low and keeps a replay from starting. Once the block has no
work, one cycle clears the use-count planes and sets every pending slot's
state to free. The recovered map, the holding slots and the rest of the slot
state are left as they are. Outside a replay, the drop rules of a packet wait
while the free-slot pick is empty and the block has work.

PKT_OK counts the framer's handovers
(``pkt_valid`` and ``pkt_ready``). The output
unit raises ``out_busy`` while it holds a symbol SRAM port; DEC_BUSY counts
``dec_busy | out_busy``. It raises ``blk_taken`` only while its buffer and
the output FIFO are empty and the synchronised ``port_idle`` level from its
host side shows no word on m_axis.

Control
-------

``stop_control``: ``core_stop_req`` (port), ``quiet`` from the deinterleaver,
engine, output unit and register ring; ``hold`` to all of them;
``core_stop_ack`` (port, from a flop).

``register_ring`` contains the ring side, the request crossing, and on
core_clk the register file, the degree table, the counters and their
snapshot. It takes the event pulses and levels above and gives
``degree_table``. Its ring ports are the top's ``ring_*`` ports.
