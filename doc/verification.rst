Verification
============

The reference model (``model/``, Python) is bit-exact for everything that does
not depend on cycle timing: the transmitter (encoder, packet format, CRC,
interleaver), the channel (erasures, CRC errors, gaps, stops and resets at
given stream positions), the deinterleaver with its restart rules, the packet
filter, and the peeling decoder with the drop rules of the specification. It
writes the test cases into ``tests/cases``. The self-checking testbench
``tb/fec_decoder_tb.sv`` plays the cases against the design and compares
every decoded block.

Case files
----------

Each run reads the files of one folder ``tests/cases/RUN/``, all in
``$readmemh`` form, one value a line.

``rx.hex``
    One line for each ``rx_clk`` cycle of the stream, 10 bits:
    bit 9 ``rx_valid``, bit 8 ``rx_erasure``, bits 7..0 ``rx_data``.

``events.hex``
    Pairs of 32-bit words, ``index`` then ``action``, sorted by index, ended
    by the pair ``FFFFFFFF FFFFFFFF``. The action is carried out before the
    stream line ``index`` is presented. ``action[31:24]`` is the code and
    ``action[23:0]`` its argument.

    ====  ======================================================  ==========
    Code  Action                                                  Argument
    ====  ======================================================  ==========
    01    stop rx_clk, then resume                                ns
    02    stop core_clk through the stop handshake, then resume   core cycles
    03    rx reset at minimum length, rx_clk running              rx cycles
    04    core reset                                              core cycles
    05    host reset                                              host cycles
    06    ring reset                                              ring cycles
    07    hold m_axis_tready low (1) or release it (0)            0 or 1
    08    program the degree table from ``table.hex``             none
    09    all four resets together, each at its minimum length    offset ns
    0A    rx reset while core_clk is stopped                      rx cycles
    0B    check a counter: bits 23..20 the kind (1 at least,      see left
          2 at most, 3 record, 4 unchanged since the record),
          bits 19..16 the counter in register order, bits 15..0
          the value
    ====  ======================================================  ==========

``table.hex``
    39 lines, T[1] to T[39], when the run programs the table.

``expect.hex``
    For each block the model expects, in order: a header word
    ``{flags[15:0], block[15:0]}`` (flag bit 0: the block must appear; clear:
    it may appear), then 8K words of the decoded symbols. Ended by
    ``FFFFFFFF``.

``info.hex``
    Run figures: K, the number of stream lines, the number of expected
    blocks, and the number of packets sent.

A block must appear when the model decodes it without any packet at risk. A
packet is at risk when it lies within one interleaver span after a stop,
reset, gap or relock, when it arrives while the previous block may still be
peeling (parking), or while the host holds ``m_axis_tready`` low.

Runs
----

At most twelve runs, under 40 seconds together.

==================  ==========================================================
Run                 Purpose
==================  ==========================================================
workload            sustained traffic at line rate, several blocks, each
                    block's decisive packet sent last; prints
                    ``FIGURE cycles_per_packet`` from the ring counters and
                    gives the power activity
workload_high       the highest-degree table programmed over the ring
erasures            fades and CRC errors
stop_restart        rx_clk stop mid-packet, core_clk stop, relock while
                    core_clk is stopped
reset_rx            rx reset alone in mid-traffic, first byte in the first
                    allowed cycle, block number jump of more than 32,768
                    after the relock
reset_core          core reset alone at several stream positions, block
                    number jump
reset_host          host reset alone with tready low, an access in the first
                    cycle after
reset_ring          ring reset alone during a register write
resets_together     all resets together at minimum length, swept across the
                    cycles of crossing transfers
ring                register reads and writes, snapshot, busy status
backpressure        host holds block N while block N+1 recovers sources
limits              all-degree-one block, full lists, parking overflow, slot
                    exhaustion
==================  ==========================================================

Known weaknesses
----------------

These are known from probes and from reasoning, and are not yet covered.

* The model does not time the decoder, so a block is marked "must" only when
  it decodes in every scenario that the generator tries: with all packets,
  without the packets at risk, and with nine partial subsets of them. This is
  a sampled judgement, not a proof.
* The cycle-cost estimate of the model finds that an 8-entry parking queue
  overflows in about 98% of blocks whose decisive packet comes last, because
  the final peel lasts a median of 4,157 core cycles, in which about 41
  packets of the next block arrive. About 4% of blocks at the default table
  can never decode, because the 192 slots fill with pending symbols that do
  not peel. Both lose packets that the code must make up.
* The handover of a decoded block waits while the output unit still holds the
  previous one, and the decoder takes no packet meanwhile, so a host that
  holds ``m_axis_tready`` low makes the framer overrun.
* Each FIFO entry has a written flag that the writer's reset clears
  asynchronously and the reader reads. A writer reset on the reader's
  sampling edge can still pass one corrupted entry. The ingress CRC check
  catches it, and in the output FIFO the cut-short block is closed with
  ``m_axis_tuser``. The crossings check does not judge reset-domain
  crossings.
* The testbench covers a reset inside a crossing transfer only at the
  offsets that the cases choose, not in every cycle of a FIFO transfer. It
  checks the 64-cycle recovery of the ring and core domains by time-outs,
  that of rx only through the restart count and the required blocks, and
  only prints the host's. It does not check bytes 2 and 3 of busy frames,
  status bits 3 to 7, the BLOCK register or the exact drop counts.
* The pop latency bound of 7 core cycles is an assertion in the RTL, which
  the ports cannot show.
* Icarus Verilog 13 reads neither the engine's assertions nor the kit's SRAM
  models, so the four-state Icarus run after reset needs a model of its own
  for the SRAMs, which does not exist yet.
* The twelve runs take 40 to 50 s together on a loaded machine, against a
  budget of 40 s.
