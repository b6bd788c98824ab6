Design review
=============

Before design work began, the architecture of fec_decoder (units, memories,
peeling engine, clocking, floorplan and timing budgets) was checked against its
requirements by working concrete cases through it and recomputing its budgets.
Every fault that could be shown with a failing case is listed below with the
change it led to and the testbench run or flow run that checks it.

The runs are those of the verification plan. A testbench result is that of
all twelve runs on the RTL at the frozen netlist's commit; a layout result
names its run in the run records.

Findings
--------

.. list-table::
   :header-rows: 1
   :widths: 4 38 8 30 14 6

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Test or run
     - Result
   * - R1
     - Slot 0 recovers source 5, so source 5's list holds slot 0. A walk over
       every listed slot XORs slot 0 with its own words, zeroes it and takes
       its degree to zero, so every recovered symbol is lost.
     - serious
     - A pop marks its slot holding first, and the walk skips the popped slot.
     - limits (block of degree-one packets, compared word by word)
     - pass
   * - R2
     - A block leaves a median of about 4,400 cycles of pops after its
       completing packet (worst seen 15,200), while the next block's first
       packet comes 101 cycles later and ended the block mid-peel. An
       insertion of degree 40 with 31 recovered neighbours took 265 cycles,
       so a third packet overran the framer's two buffers.
     - serious
     - A block ends only when it has no walk or ripple work. Packets of a
       newer block are parked (payload in a free slot, header in an
       8-entry queue) and dropped and counted when the queue or the slots
       are full. Insertion no longer waits for XOR work (see below).
     - workload (decisive packet of each block sent last), limits (parking
       overflow)
     - pass
   * - R3
     - Block N's holding slot for source 9 waits for the output unit while
       block N+1 recovers its own source 9. With one slot state and one
       source-to-slot table, the output unit reads or frees the wrong slot.
     - serious
     - Slots of a decoded block take the state output, which intake, walks
       and allocation ignore. A second source-to-slot table is swapped in at
       decode, and the swap waits while the output unit holds the other one.
     - backpressure
     - pass
   * - R4
     - Packet p in slot 40 appends to the lists of sources 3 and 9, then finds
       source 77's list full and is dropped, so slot 40 goes to packet q.
       Source 3's walk later XORs into q. Some list passed 16 entries in 44%
       to 94% of simulated blocks.
     - serious
     - A packet that names any source with 16 uses is dropped whole before
       anything is appended or XORed.
     - limits (full lists)
     - pass
   * - R5
     - With every non-holding edge costing an 8-cycle XOR, 8-word pop loads
       and the output unit's 1,024 reads a block on the same port, the
       highest-degree table (c 0.03, delta 0.01) needs about 102 cycles a
       packet against 100. The first estimate left the output reads out.
     - serious for high-degree tables
     - Appends are made while the payload is written, up to three XOR units
       work at once, the output unit reads through port 0 when the engine is
       not writing that SRAM, and the decoder busy count includes the output
       unit's port use. The specification states the table constants that
       the 100-cycle bound covers.
     - workload and workload_high (FIGURE cycles_per_packet, at most 100)
     - pass
   * - R6
     - A core reset at stream position 57 of 160 restarted the deinterleaver
       at branch 0 with no restart mark, so every later packet failed its CRC
       and no relock came to recover. The first byte after a relock also
       moved by one rx cycle with clock phase.
     - serious
     - The ingress counts the position of every byte, cleared only by
       rx_rst_n. After any byte that could not be written, the next written
       byte carries a restart mark and its position, and the core discards
       bytes after its own reset until a marked one arrives. After rx_rst_n
       rises, rx_valid stays low for at least 4 rx_clk edges.
     - reset_core (several positions), stop_restart (relock while core_clk is
       stopped), reset_rx (first byte in the first allowed cycle)
     - pass
   * - R7
     - With m_axis_tready held low, a core reset cleared the host half of the
       output FIFO, so m_axis_tvalid fell without a transfer and block 5 was
       never closed. A ring reset inside the setup window of a degree-table
       write could write part of an entry.
     - serious
     - Another domain's reset arrives only as a synchronous flush. Port stages
       take only their own reset, and a reset never creates a request.
       Crossings reconnect by handshake (see below).
     - reset_host (tready low, access in the first cycle after), reset_ring
       (during a table write), reset_core, resets_together (every cycle of a
       crossing transfer)
     - pass
   * - R8
     - After a 7 s fade the transmitter is about 36,500 blocks further on,
       which 16-bit serial arithmetic reads as 29,000 behind, so every block
       is dropped as old for another 5.6 s.
     - serious
     - A core reset and every restart mark set a resynchronize flag, and the
       next packet taken makes its block current.
     - reset_core and reset_rx (block number jump of more than 32,768)
     - pass
   * - R9
     - A core stop longer than about 0.5 us overflows the 16-entry ingress
       FIFO, and the restart flags all 15,872 stored bytes erased, so about
       397 packets are lost where the missing bytes alone would erase far
       fewer.
     - moderate
     - None. A gap-exact skip needs per-branch arithmetic modulo 16 *b*, and
       the fountain code absorbs the loss. The specification states the rule
       and the model follows it.
     - stop_restart
     - pass
   * - R10
     - A deinterleaver SRAM mirrored so that port 0 faces east puts csb1 and
       five addr1 pins on the face against the west core edge, and clk1 on a
       face against the north or south edge. Their ties cannot be routed, so
       csb1 floats, port 1 is never deselected and LVS fails.
     - serious
     - No SRAM pin face lies against a core edge. A strip of at least 15 um
       with rows and taps is left there.
     - floorplan check in CI (orientation, edge clearance), routed design
       with no open on an SRAM pin
     - pass (frozen-3: floorplan check, LVS clean, no open)
   * - R11
     - Popped slot 5 and its first target, slot 40, are both in symbol SRAM 0.
       The buffer load holds port 1 until cycle 8, so the first XORed word is
       written in cycle 10, in about one pop in three, and later still with
       intake or an output read.
     - serious
     - The pop's first target has priority over intake and the output unit,
       and buffer reads alternate with target reads on port 1, which writes
       the first word in cycle 4.
     - RTL assertion on pop-to-first-write latency, in every run
       (workload and backpressure read output while popping)
     - pass
   * - R12
     - The half-cycle SRAM budget was 6.33 ns less 0.58 ns of SRAM output and
       0.38 ns of uncertainty, 5.4 ns, with nothing for the capture flop's
       0.7 ns setup, skew or clock OCV. Net, it is about 3.8 ns. The degree
       loop has about 9.4 ns net, of which a mux4 tree takes 5.2 ns.
     - moderate
     - Budgets are stated net. At most two logic levels follow a half-cycle
       read, and the slot number is registered and decoded one-hot before
       the degree loop.
     - placed timing report at ss with scan flops, clock gates, OCV and
       uncertainty, SRAM read paths and degree loop reported by name
       (estimates: typical-only SRAM view)
     - +0.16 ns (full-4, estimate)

Second review
-------------

A second reading of the architecture against the requirements gave the cases
below. Each was worked through the RTL and given a directed test or a timing
check, which was run on the design as it stood.

.. list-table::
   :header-rows: 1
   :widths: 4 38 8 30 14 6

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Test or run
     - Result
   * - R13
     - rx_clk pauses with both ingress pointers at 9 and core_rst_n pulses
       meanwhile, so the rx half never sees the reset and no byte is refused
       to cause a restart mark. The reverse, a relock while core_clk is
       stopped, leaves the read pointer at 9 against a write pointer of 0.
     - serious
     - Already handled by the crossing handshake. A half cannot reconnect
       until the other half has dropped and seen the drop in its own clock,
       both halves flush first, and the ingress marks the first byte written
       after any loss of connection, refused byte or not.
     - backpressure (core reset inside an rx_clk pause), stop_restart
       (relock while core_clk is stopped, 12 bytes before restart)
     - pass
   * - R14
     - The demodulator launches rx_data with the clock it forwards, so the
       data changes 1 ns after the edge at the pin. Counted from the mean
       register arrival of a 2 ns tree, hold looked met, while at the pin the
       registers took bits of the next byte.
     - serious
     - The west inputs are also constrained from the rx_clk pin with the
       tree's propagated delay, and hold is repaired with delay cells on the
       inputs. At ss the placed tree gave -0.43 ns before repair.
     - func SDC, hold at ss and ff in the clock-tree stage and at sign-off
     - pass (full-4)
   * - R15
     - The source-to-slot tables are swapped when a block decodes, while the
       output unit still reads the previous block under a stalled
       m_axis_tready, so its last sources are looked up in the new table.
     - serious
     - Already handled. Lookups match the slot's own state and index, and a
       decode waits until the output unit has read or abandoned the previous
       block and freed its slots. The decoder takes no packet meanwhile, so
       the framer overruns and counts the loss.
     - backpressure (tready held low after 64 of 96 sources while the next
       block arrives), RTL assertion on hand-over
     - pass
   * - R16
     - Two ripple entries hold the same single remaining source. A second
       pop while the first walk runs marks its slot holding, and the walk
       then XORs the source into it and zeroes it.
     - serious
     - Already handled. Pops are made one at a time, and a walk ends only
       after its last degree update is written. The twin slot reaches degree
       zero in the first walk, and its own pop discards and frees it.
     - backpressure (three twin sets in one block), RTL assertion that no
       source is recovered twice
     - pass
   * - R17
     - An asynchronous writer reset clears the FIFO words while the reader,
       which sees the reset two cycles later, is loading one. A closing
       m_axis word can leave half cleared with tlast and without tuser. A
       ring reset can likewise clear a request that the core is capturing.
     - serious
     - The FIFO words have no reset and change only on a write, so a word
       that the reader takes is always whole. The ring's request and read
       data were already held under their guard levels and needed no change.
     - port assertions on m_axis in every run, backpressure (core reset with
       words pending), reset_ring (50 resets swept across table writes)
     - pass
   * - R18
     - A block's last ripple entry is popped, which empties the queue, and a
       packet of the next block arrives 20 cycles into the walk that would
       have completed the block. The block is counted as failed.
     - serious
     - Already handled. A block ends only with no ripple entry, pop, walk,
       intake or queued XOR left. Until then the newer packet is parked.
     - backpressure (a block that decodes only through a chain of 40 walks,
       next block right after), RTL assertion at block end
     - pass
   * - R19
     - Parking change. A packet of a newer block is parked in the cycle after
       the output unit freed slot 5, with slot 20 the only other free slot.
       The registered free-slot pick still offers slot 20, or drops the
       packet as PARK when slot 20 is taken, although slot 5 is free.
     - minor
     - The pick stays registered, because the slot state update has only
       0.16 ns of setup margin at ss (run final-7). A packet at the framer
       or at the drop rules waits one cycle when a slot is free and the pick
       offers none, so it is dropped as PARK or no slot only with no slot
       free. A packet still takes the lowest slot that was free in the
       previous cycle (slot 20 in the case above), so the slots taken and
       the replay order do not change where the pick offers a slot. The
       specification states the rule (sections Slots, Taking a packet, and
       Block end and parking).
     - limits (slot freed at intake, slot freed at parking), RTL
       assertions that no drop for want of a slot happens while a slot is
       free and that a wait lasts one cycle, in every run
     - pass
   * - R20
     - Parking change. The replay starts in the cycle in which a packet of the
       parked block first reaches the framer. The comparison of that packet is
       one cycle late, so the pre-drawn parked slot is taken first, against
       the rule that a waiting framer packet goes ahead of the next parked
       slot.
     - minor
     - Open. The order of taking changes list-full drops only.
     - none yet
     - open
   * - R21
     - Parking change. A packet of the parked block waits at the framer when
       the current block's work ends. The head draw and the parked draw
       restart each other for two cycles, so the pre-drawn parked slot is
       drawn again and about two draws are lost at each block change.
     - minor
     - Open. Throughput only; the workload runs still give 79.95 and 79.97
       cycles a packet.
     - workload, workload_high
     - pass
   * - R22
     - A decode cancels an intake with a fold in flight while a slot is
       parked after a resynchronization. The stray fold data reaches the
       accumulator two cycles later, when the replay starts, and the RTL
       assertion that a block ends idle fires although no data is harmed.
     - minor
     - The assertion now ignores fold data that reaches the accumulator in
       the cycle after a decode, since the decode cancelled the intake that
       it served. No logic changed, because the next packet taken loads the
       accumulator whole and a replay does not use it.
     - RTL assertion at block end, in every run. No run reaches the case
       yet.
     - fixed, not reached
   * - R23
     - The specification is silent on five outcomes that the RTL fixes: a
       replay after a restart mark consumes the resynchronize flag; a packet
       of another block during a resynchronization with no work begins its
       block rather than parking; an old packet waits at the framer during a
       replay instead of being dropped; the finished block's number is lost
       after a replay; and which degree table a parked packet uses after a
       table write depends on when it is drawn.
     - minor
     - The specification states each outcome (sections Degree table, Block
       numbers, and Block end and parking). The degree table of a parked
       packet whose parking and replay straddle a table write is free.
     - none (specification text)
     - stated
   * - R24
     - A core reset asserted within about 430 ns after the ring_clk edge that
       samples the last byte of a register write leaves the write made after
       the reset, where the interface specification says that the reset
       wins. The core half's synchronizer of the ring half's ``up`` signal is
       reset with the core domain, so the core half reconnects without the
       ring half flushing its raised request, and the request is made again.
     - major
     - The core half's synchronizer of ``up`` resets high, so after a core
       reset the core half keeps ``ack`` and ``down_seen`` low until it has
       seen ``up`` fall. The ring half sees ``ack`` low, flushes its request
       and drops ``up``, and the halves then connect again. Found by the reset
       sweep of the regression; the change to the register ring is its fix.
     - ``make regress``, ring sweep with a core reset
     - pass (109 points on the RTL, 4 on run final-3's netlist)
   * - R25
     - Slot change. At K = 128 with the default table, 640 random packets of
       one block leave every slot pending and the ripple empty. The next 256
       packets are all dropped (NO_SLOT 334, LIST 368, OLD 2) and the block
       never decodes, because a pending slot is freed only by peeling. The
       model of the rules leaves 43 of 1,000 random blocks at K = 128 stuck
       this way with the default table and 70 of 1,000 with the high table.
     - serious
     - A packet dropped as no slot restarts the peel. Once the block has no
       work, every pending slot is freed and every use count cleared, while
       recovered sources keep their holding slots. No framer packet is
       decided while the restart is pending, and outside a replay the drop
       rules wait while no slot is free and the block has work, so the drop
       and the restart match the model. A list-full drop does not restart
       the peel. The specification states the rule (sections Taking a
       packet, Peel restart and Decoded blocks).
     - bench, limits run, stuck-block cases
     - fixed
   * - R26
     - Output change. With ``m_axis_tready`` low on block B0's tlast word,
       B1 decodes and waits to be taken. The specification said that the
       output unit holds a block from its handover, so B2 seemed free to
       decode beside it and share the output lookup.
     - serious (text)
     - The engine holds the output table from a block's decode until the
       output unit has read or abandoned it, so B2's decode waits. The
       specification now says so (sections Block end and parking, and
       Output).
     - none (specification text); RTL unchanged
     - stated
   * - R27
     - Peel restart. A packet dropped as no slot during a replay leaves a
       restart pending until the replay ends, while the replay takes a
       waiting framer packet first and the restart holds that packet, so
       the text read as a deadlock.
     - serious (text)
     - While a restart is pending, the replay goes on with the parked slots
       alone and the framer packet waits. The specification now says so
       (sections Peel restart, and Block end and parking).
     - model test of a restart held through a replay; no bench case
     - stated
   * - R28
     - Output change. A host reset that clears the port while B2 waits to be
       taken could let the core side see the port idle before the crossing
       falls, take B2 and abandon it.
     - serious
     - The idle level is low during a host reset, so the core side takes no
       block until the crossing has reconnected and the port is idle. The
       specification states it (section Output).
     - bench, reset_host run, held last word case
     - pass
   * - R29
     - Output change. "The block being sent" read as a block not yet
       decoded when no word is presented, and a host reset just after a
       tlast take could lose the next block or not, which the interface
       specification did not list as free.
     - major (text)
     - The interface specification defines the block being sent as the one
       presented or, with none, the one that the output unit has taken, and
       lists the reset near the take among the requests that meet.
     - bench, reset_host run, held header case
     - stated
   * - R30
     - Peel restart. While the host stalls in block B1 at K = 128, B2 has
       only 64 slots. A no-slot drop restarts B2's peel, although the output
       unit will free 128 slots once the host resumes. The model needs a
       median of 223 packets for B2 after a 70-packet stall, against 171
       without a restart while output slots are held.
     - major
     - No change. The restart costs packets only while the host stalls, and
       the block still decodes. A rule that depends on output slots would
       make the restart depend on when the host takes words, which the
       model does not time, so the model would no longer give the drops
       exactly.
     - none
     - accepted
   * - R31
     - DEC_BUSY was described in the register table as engine work or an
       SRAM port held, narrower than the busy count that the throughput
       figure uses.
     - minor
     - The register table refers to the specification's busy count
       (section Throughput).
     - bench, workload runs
     - stated
   * - R32
     - List change. At K = 96 with the default table, one packet of degree
       two (sources a and b) taken 16 times fills both lists while most
       slots are free. Every later packet that names a or b, their packets
       of degree one included, is dropped as list full, no packet is dropped
       as no slot, so no peel restart comes, and the block never decodes
       (LIST 30, DECODED 0). Pending symbols that name every source 16
       times stop a block the same way (LIST 480).
     - serious
     - A packet is dropped as list full only when it names two or more open
       sources, one of them with a full list. A packet whose one open source
       has a full list is taken as a slot of degree one that no list holds,
       and its pop recovers the source and walks the full list. A pop
       discards and frees a slot of degree one whose source is already
       recovered. A use count rises only for an open source with room, so
       it is the length of the list. The specification states the rule
       (sections Slots, Taking a packet, Peeling and Decoded blocks).
     - bench, limits run, blocks 0C0B and 0C0C, which fail on the RTL before
       the change
     - pass
   * - R33
     - List change. The list-full rule now depends on how far the peel has
       got. A packet with open sources a and b, a with a full list, is
       dropped while a pop still to come would recover b, where the model,
       which pops at once, takes it and recovers a. With pops limited to
       the spare cycles of each packet time, 3 of 400 blocks of 144 packets
       at K = 96 and 5 of 400 blocks of 192 at K = 128, both with the high
       table, differ from the model in whether they decode, and none with
       the default table (``model/list_study.py``).
     - major
     - No change to the rule. Holding a list-full drop until the peel ends,
       as a no-slot drop is held, would make the RTL match the model, but
       would hold the packet at the framer through the final peel in 151
       of 400 blocks at K = 96 with the high table (55 with the default
       table), and the next block's packets would then overrun the framer.
       The specification states the dependence (section Taking a packet),
       the interface specification lists it among the requests that meet,
       and the testbench does not require a block whose decode depends on
       such a packet.
     - model study; bench, all runs
     - accepted

Where the specification settles a finding differently
-----------------------------------------------------

The fixes above were first made in the architecture. The specification then
settled five of them more precisely, and the runs check the specification's
rule.

* List full (R4). A use count is the length of a source's list, and it rises
  only for a source that is not recovered. The list-full rule drops a packet
  only when it names two or more open sources, one of them with a full list
  (R32), so the rule depends on how far decoding has got (R33).
* Walks (R2, R5). Walks run one at a time. Up to three XOR units, one for each
  symbol SRAM, work on the targets of that one walk, rather than three walks
  running at once.
* XOR at intake (R2, R11). The symbols of sources that are already recovered
  are XORed into a new packet's payload before it is written. No XOR stays
  queued against a slot, so the rule that a slot is not popped while such an
  XOR is queued is no longer needed.
* Parking (R2). When the current block ends, the parked packets are taken in
  ascending slot number before the first pop of the new block, and parking is
  limited only by free slots. Rows R19 to R23 come from the review of that
  change, which was given only the specification and the change. Rows R26 to
  R31 come from the same kind of review of the peel restart and of the output
  unit's wait for an idle port, and row R33 from the review of the list-full
  rule of row R32.
* Crossings (R7). Each crossing's writer and reader halves reconnect by a
  handshake of three level signals (``up``, ``ack``, ``down_seen``). A reset
  of either side needs no other clock to run while it is asserted, and each
  reset's minimum length is counted in its own clock alone.

A later change to the architecture is reviewed the same way and adds rows to
the table.
