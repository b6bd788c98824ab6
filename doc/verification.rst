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
          2 at most, 3 record, 4 unchanged since the record, 5
          grown by exactly the value since the record), bits
          19..16 the counter in register order, bits 15..0 the
          value
    10    pause rx_clk and reset the core inside the pause, with  ns
          tready toggling over the held block
    11    rx reset while core_clk is stopped, with core_clk       rx cycles
          restarting that many rx cycles after the release
    12    hold m_axis_tready low once the host has taken a        see left
          number of sources of a block: bits 23..16 the
          sources, bits 15..0 the block
    13    release the hold of code 12                             none
    14    ring resets in 10 ns steps across degree-table writes   none
    15    while tready is held low (code 07 or 12), raise it a    see left
          delay after the event until the host has taken a
          number of words: bits 23..16 the words, bits 15..0
          the delay in ns
    16    hold m_axis_tready low once the host has taken all but  see left
          a number of words of a block: bits 23..16 the words
          (1 holds the last word, 0 the next block's header),
          bits 15..0 the block
    17    host reset at minimum length while a word is held       see left
          (code 16), after which a given block must be the first
          presented: bits 15..0 the block, bit 16 set when the
          held word is a last word and that block has decoded
          behind it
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

A block must appear when the model decodes it without any packet at risk, with
its pops done at once and with pops that lag intake (see Known weaknesses). A
packet is at risk when it lies within one interleaver span after a stop,
reset, gap or relock, when it arrives while the previous block may still be
peeling (parking), or while the host holds ``m_axis_tready`` low. Two blocks
of the limits run must appear although the model leaves them undecoded, and a
host reset of code 17 loses only the block whose word is held (see Directed
cases).

Runs
----

At most twelve runs, under 40 seconds together.

==================  ==========================================================
Run                 Purpose
==================  ==========================================================
workload            sustained traffic at line rate, several blocks, each
                    block's decisive packet sent last; prints
                    ``FIGURE cycles_per_packet`` from the ring counters and
                    gives the power activity; fails unless PARK equals the
                    model's count of drops for want of a free slot
workload_high       the highest-degree table programmed over the ring, the
                    same PARK check, and blocks 0204 and 0205: the decisive
                    packet last in the longest final peel, with the next
                    block arriving at line rate throughout it
erasures            fades and CRC errors
stop_restart        rx_clk stop mid-packet, core_clk stop, relock while
                    core_clk is stopped, with core_clk restarting at once
                    and after 12 new bytes
reset_rx            rx reset alone in mid-traffic, first byte in the first
                    allowed cycle, block number jump of more than 32,768
                    after the relock
reset_core          core reset alone at several stream positions, block
                    number jump, a closing word that waits behind a word
                    the host holds
reset_host          host reset alone with tready low, an access in the first
                    cycle after, host resets with a last word or a header
                    held, then a stop request and a few cycles of
                    ``test_mode`` while the host stalls the last block
reset_ring          ring reset alone during a register write, both bounds of
                    the reconnection after a ring reset, core resets while
                    the ring crossing reconnects
resets_together     all resets together at minimum length, swept across the
                    cycles of crossing transfers
ring                register reads and writes, snapshot, busy status, stop
                    requests while a write crosses, reset synchroniser
                    bypass in test mode
backpressure        host holds block N while block N+1 recovers sources,
                    and the directed decoder and pause cases below
limits              all-degree-one block with packets of an older block
                    amid it, full lists, packets of a third block dropped at
                    a block change, slot exhaustion, single slots freed by
                    the host at the drop rules and at parking, blocks whose
                    pending symbols fill every slot, blocks whose lists fill
                    while their sources are open
==================  ==========================================================

Every run ends with a snapshot of the counters and reads of ``STATUS`` and
``BLOCK``. After the last block has come out, ``STATUS`` must read 0x0001 and
``BLOCK`` must hold that block's number. The idle tail of a stream is cut
short once every required block has come out, ``m_axis`` has been quiet for
30 us and no byte or event is left, which is where the drain would end.

Regression
----------

Two regressions run outside the twelve bench runs, with ``make regress``. The
testbench ``tb/regress_tb.sv`` plays cases that ``model/make_regress.py``
writes into ``tests/cases/regress_*``, in the same file format as the bench
and with the same port checks: every block on ``m_axis`` equals the model's,
every required block comes out in order, the AXI4-Stream rule and the closing
word hold, ring bytes are forwarded, and ``core_stop_ack`` follows the
handshake. ``scripts/regress.py`` builds the RTL in Verilator and the final
netlist in Icarus Verilog with the kit's cell models, runs each scenario,
prints a verdict for each sweep and each scenario, and fails on any error,
missing file or time-out. Set ``REGRESS_NETLIST`` to run another netlist.

======================  =======  ============================================
Scenario                Target   Content
======================  =======  ============================================
``regress_reset``       RTL      the reset sweep below
``regress_stop``        RTL      ten blocks, each with an rx_clk stop
                                 mid-packet, a core_clk stop through the
                                 handshake, and a relock on every third
                                 block, once while core_clk is stopped
``regress_stop_gate``   netlist  three such blocks
``regress_reset_gate``  netlist  the ingress and ring sweeps at four offsets
                                 of each set
======================  =======  ============================================

The reset sweep starts after a block has decoded, so no domain is in its
reset state. Each reset is held for 4 edges of its own clock, and the four
are swept alone and all together. The sweep asserts them at offsets from an
anchor edge, one in each 12 ns step at a random phase, so that every cycle of
both clocks of a crossing is hit.

============  =========================  =======  ==============================
Crossing      Anchor edge                Window   Check after each point
============  =========================  =======  ==============================
ingress FIFO  rx_clk edge that samples   228 ns   bytes taken by the
              a byte, in traffic                  deinterleaver (DI_BUSY / 2)
                                                  and restart marks over the
                                                  ring
output FIFO   host_clk edge that takes   204 ns   a core reset closes the held
              one word of a held block            block, a host reset presents
                                                  the waiting block
ring request  ring_clk edge that         1300 ns  the degree-table entry that
              samples byte 4 of a                 the frame writes
              degree-table write
============  =========================  =======  ==============================

Every point also checks each reset domain in its first cycle: a stop
request after a core reset is acknowledged within 64 core cycles and a ring
request 64 core cycles later is accepted, a ring frame after a ring reset is
accepted within 64 ring cycles, and ``m_axis_tready`` is high in the first
host cycle. The byte count of an ingress point is bounded by the 64-cycle
rule. Every byte that follows the 64th rx_clk edge after the release (after
a core reset, 64 rx_clk cycles after its release) must be taken, and exactly
one restart mark is seen after an rx or core reset, none after a host or
ring reset. After a core reset the open block must close within 120 host
cycles, and after a host reset the waiting block must be presented within
128 host cycles. After a ring reset the entry must read old or new, after an
rx or host reset new, and after a core reset its default (interface
specification, sections Resets and Requests that meet). A block placed in
the stream just past the latest restart mark that the 64-cycle rule allows
follows each set of the ingress sweep, so it decodes only if the mark came in
time.

The stop-restart scenarios check ``RESTART`` and ``PKT_BAD`` across each
rx_clk stop, which must not restart or lose a packet, and place each block
just past the latest restart mark after the core stop or relock before it.

Directed cases
--------------

Some runs carry directed phases for hazards that random traffic rarely
reaches. Each checks a rule of the specification at the ports.

=====================  ============  ==========================================
Phase                  Run           Check
=====================  ============  ==========================================
core reset in an       backpressure  The host holds a decoded block with words
rx_clk pause                         pending. rx_clk pauses 9 bytes past a
                                     multiple of 32 written bytes, so both
                                     ingress FIFO pointers stand part-way, and
                                     tready toggles while a 4-cycle core reset
                                     ends inside the pause. The held block
                                     must close with a tuser word within 120
                                     host cycles. rx_valid stays low for 32
                                     cycles after the pause, and the next
                                     block starts just past the latest restart
                                     mark that the 64-cycle rule allows
                                     ("Clock stop", "Restart mark"), so it
                                     decodes only if the crossing reconnected
                                     and marked a byte in time.
late restart after a   stop_restart  A relock while core_clk is stopped, with
relock                               core_clk restarting after 12 new bytes.
                                     The next block starts just past the
                                     latest mark that the 64-cycle rule
                                     allows, and ``PKT_BAD`` must not change
                                     while it arrives, so no packet is framed
                                     from a misaligned commutator.
output held part-way   backpressure  The host holds block 0B04 after 64 of its
                                     96 sources while block 0B05 arrives and
                                     recovers every source. Both blocks must
                                     come out whole and in order ("Block end
                                     and parking").
twin ripple entries    backpressure  In block 0B05 two or three slots name the
                                     same pair of sources, and one walk leaves
                                     them in the ripple together with one
                                     remaining source, while a third slot also
                                     names it. In block 0B02 two degree-one
                                     packets of one source follow the packet
                                     that completes the block, and wait in the
                                     ripple during the final peel. The data
                                     must equal the model's ("Peeling").
output reads during    backpressure  The host holds block 0B08 after 32 of its
a long walk                          sources and releases it two packets before
                                     the last packet of block 0B09, which
                                     recovers a source named by fifteen
                                     pending pairs. The held block's reads
                                     meet the walks that follow, and the RTL
                                     asserts that an output read waits at most
                                     12 core cycles for its port ("Output").
output reads in one    backpressure  Each symbol SRAM is laid out twice, SRAM
SRAM during walks                    1 by blocks 0B0A and 0B10, SRAM 0 by
                                     0B0C and 0B12 and SRAM 2 by 0B0E and
                                     0B14. With every slot free, the sources
                                     that the output unit reads first are
                                     sent so that they lie in that SRAM, and
                                     twin groups (one source pair sent up to
                                     16 times) leave free slots there once
                                     their pops have run. The host holds the
                                     last word of the block before, so the
                                     laid-out block waits for the output unit.
                                     The pairs of two hubs of the next block
                                     take the free slots of the SRAM, and the
                                     host lets go at the first hub packet,
                                     with ``m_axis_tready`` high for 255
                                     words. The output unit then starts with
                                     its FIFO empty and reads the SRAM while
                                     the walks write it for about five packet
                                     times. The packets that arrive meanwhile
                                     are written there too, each one rx_clk
                                     cycle later than the one before, so the
                                     port waits that they cause meet host_clk
                                     at spread phases. The word spacing check
                                     below must hold. The generator checks
                                     in the model that the first sources and
                                     the hub pairs lie in the intended SRAM.
last walk              backpressure  Block 0B03 decodes only through a chain of
                                     40 walks, each of which leaves the ripple
                                     empty while it runs, and the next block's
                                     packets arrive during the chain. Both must
                                     come out, and ``FAILED`` must stay zero.
ring reset sweep       reset_ring    Ring resets in 10 ns steps over five ring
                                     cycles of a degree-table write. Each entry
                                     reads back old or new. Entries rewritten
                                     with their own value stay in place for the
                                     block that decodes afterwards, and the
                                     sweep must see writes both performed and
                                     not performed.
ring reconnection      reset_ring    After a ring reset alone, a read whose
                                     byte 0 comes on the 4th ring_clk edge
                                     must be accepted. A second read must
                                     find that request busy when its byte 1
                                     comes on the 14th edge, and must return
                                     ``ID`` with its data when byte 1 comes
                                     on the 15th (interface specification,
                                     section Resets). Each bound is tested
                                     after six ring resets, which start after
                                     different numbers of ring_clk cycles and
                                     so meet core_clk at different phases.
slot freed at intake   limits        The host holds block 0C05 after two of
                                     its sources, and the block keeps 92
                                     slots. Block 0C06 never decodes. Its
                                     first 100 packets fill the other slots
                                     exactly: 80 degree-one packets hold
                                     recovered sources, and 20 packets name
                                     two of four sources that are never
                                     recovered. Twelve trials follow, each a
                                     trial packet that names two of those
                                     four, a degree-one packet of a new
                                     source sent twice, and 20 packets that
                                     fill the pending slots again. Two bytes
                                     before each trial packet's last byte,
                                     an event (code 15) lets the host take 8
                                     words a delay later, which frees one
                                     slot. The delay starts at 150 ns and
                                     grows by 4 ns a trial. Each trial
                                     starts with no slot free. Either the
                                     trial packet or the first degree-one
                                     packet is dropped as no slot, and its
                                     peel restart frees the pending slots,
                                     so ``NO_SLOT`` must grow by exactly 12
                                     over the sweep. The RTL asserts that no
                                     packet is dropped as no slot while a
                                     slot is free ("Slots", "Taking a
                                     packet").
slot freed at parking  limits        Block 0C07 takes 96 slots and frees none
                                     while it peels, because each of its
                                     packets recovers a source of its own and
                                     its degree-one packet comes last. The
                                     packets of block 0C08 arrive during its
                                     long final peel. The first 18 park in
                                     the slots that are left, with two to
                                     spare, and twelve trials as above
                                     follow, with delays from 52 ns.
                                     ``PARK`` must grow by exactly 12 over
                                     the sweep. The host then releases block
                                     0C05, and all six required blocks of the
                                     run must come out. The RTL asserts that
                                     no packet is dropped as PARK for want of
                                     a slot while a slot is free ("Block end
                                     and parking").
m_axis closing words   all           Assertions at the port: a word with tuser
                                     is zero and has tlast, and a zero word
                                     with tlast has tuser. The RTL asserts
                                     that the host side reads no word from
                                     the output FIFO while a tlast word is
                                     presented, so no word of a later block
                                     waits behind it.
m_axis word spacing    all           Inside a block, ``m_axis_tvalid`` may
                                     stay low for at most 10 host cycles. A
                                     read waits at most 12 core cycles for its
                                     port ("Output") and takes one more, 165
                                     ns in all, and 3 host cycles are allowed
                                     for the crossing and the output unit's
                                     own steps. A stop, a reset or test mode
                                     voids the count, and a host stall keeps
                                     tvalid high, so it never counts.
host reset behind a    reset_host    The host takes block 0701 up to its last
held last word                       word and holds that word (code 16) while
                                     block 0702 decodes, and ``DECODED`` must
                                     read at least 3 before a 4-cycle host
                                     reset. Block 0701 is lost without a
                                     closing word, and the first word after
                                     the release must be the header of block
                                     0702, within 128 host cycles, with the
                                     whole block following (interface
                                     specification, sections Resets and After
                                     release). The check does not depend on
                                     how many words of 0702 wait behind the
                                     held word.
host reset with a      reset_host    The host takes the whole of block 0702
held header                          and then holds the header of block
                                     0703, which decodes. A 4-cycle host reset
                                     must lose block 0703, and the first block
                                     presented after it must be 0704, whose
                                     packets arrive after the reset.
slots full of pending  limits        Block 0C09 is drawn from random seeds
symbols                              until its first 215 packets leave every
                                     slot taken, five sources recovered and the
                                     ripple empty, which one random sequence in
                                     3,792 did at K = 96. Filler after each
                                     packet that starts pops lets them end
                                     before the next packet is decided, as in
                                     the model. 192 random packets follow.
                                     Block 0C0A has 192 degree-two packets
                                     whose pairs never give a slot of degree
                                     one, then a degree-one packet of every
                                     source, twice over. Both blocks must come
                                     out whole and ``FAILED`` must not change
                                     ("Taking a packet"). The model drops every
                                     later packet that passes the first two
                                     drop rules as no slot, so the generator
                                     checks the tails with its own decoder that
                                     frees every pending slot and clears every
                                     use count at the first such drop and keeps
                                     the recovered sources, with pops at once
                                     and lagging. Block 0C09 decodes there
                                     within 121 of its 192 extra packets, and
                                     block 0C0A in the second round, with up to
                                     four packets lost at the restart.
lists full while       limits        Block 0C0B sends one degree-two packet 16
sources are open                     times, which fills the lists of its two
                                     sources a and b, and block 0C0C sends 60
                                     packets of degree 2 to 40 that name every
                                     source exactly 16 times. Block 0C0B then
                                     sends 48 probes that name a and open
                                     sources of other index pairs (2i, 2i +
                                     1), no two in one pair and none of them
                                     b: one of degree 2 for every index pair
                                     below K but that of a, and one of degree
                                     3. No slot has degree one yet, so every
                                     probe must be dropped as list full and
                                     ``LIST`` must grow by exactly 48. The
                                     engine finds two open sources through a
                                     tree of index pairs, and every node of
                                     the tree below K lies on the path of a
                                     degree-two probe's sources, so a node
                                     that never sees a source loses a drop.
                                     Each block then sends a degree-one packet
                                     of every source, in random order up to
                                     the decisive one, and each is taken past
                                     the full list of its source. In block
                                     0C0B the packet of the pair's second
                                     source directly follows that of the
                                     first, so it can be taken while the
                                     pair's slots wait in the ripple. Both
                                     blocks start once the block before them
                                     has left, and 8 random packets of block
                                     0C0B follow its final peel, which the
                                     decoded block drops as old. Both blocks
                                     must come out whole, ``LIST`` must not
                                     change from after the probes to the end
                                     of the run, and ``DECODED`` must grow by
                                     3 from block 0C09 to the end of block
                                     0C0B's peel and by 4 by the end of the run
                                     ("Taking a packet", "Peeling"). Apart
                                     from the probes, which come before any
                                     source can be recovered, no packet of
                                     these blocks names two open sources once
                                     a list is full, so these counts hold at
                                     any pop timing.
=====================  ============  ==========================================

Mutant proofs
-------------

Five survivors of the mutant check change no output, and
``scripts/prove_mutants.py`` proves it. The times below are those of a run on
the RTL of commit 04e42bd. Run it from the repository root with
``make prove-mutants``. It takes about 18 minutes, prints each step and ends
with ``PROOF PASS``. A proof that fails, stays undecided or runs past its time
limit (300 seconds, and 1,800 seconds for proofs 101c and 30a) ends the run
with ``PROOF FAIL`` and a non-zero exit code.

Each proof places the module and a changed copy of it in one harness, with the
same inputs, and proves by temporal induction in Yosys (``sat -tempinduct``)
that every output agrees in every cycle. The registers that the change does
not touch are merged, and the proof must show that their next values agree.
The changed register is kept apart in each copy and tied to its twin by a
relation, which is proved with the rest. Every proof closes at an induction
length of one.

The proofs rest on this model:

* Every register of both copies starts at zero, as in the mutant check. Every
  input is free in every cycle, resets included, unless the table holds it.
* Each clock has its own free tick, so the two clocks of the output unit are
  independent. An asynchronous reset acts in the cycle in which it is
  asserted.
* A clock gate loads its registers when its enable or its test enable is high
  at the rising edge.
* The SRAM macros are cut out. Both copies read the same free read data, and
  the proof requires their other pins to agree. Proof 30a leaves the write
  pins of the edge lists to its relation.
* Undefined values of the RTL, such as a read past the end of an array, read
  as zero. The assertions of the RTL are left out.

A lost reset is proved in both forms, with the register loading through reset
and with the register holding its value.

======  ==============================  ====================================  ======  ===========
Mutant  Change                          Relation or condition                 Result  Time
======  ==============================  ====================================  ======  ===========
5       ``u_packet_framer.assembly``    The bytes of the packet in progress   proved  9 s and 8 s
        is never reset                  agree, and all 36 once it is
                                        complete. ``scan_en`` is held low.
18      ``intake_state[1]`` stuck at 0  ``intake_state`` never holds 7, the   proved  70 s
        in ``park_draw_wanted``         only code that the stuck bit
                                        confuses with ``INTAKE_PARK``.
29      ``u_output_unit.word`` is       ``word`` agrees unless the unit is    proved  3 s, 2 s
        never reset                     idle with no read request.                    and 47 s
                                        ``sym_rd_word`` is compared only
                                        while ``sym_rd_valid`` is high.
30      ``~pick_recovered`` stuck at    Use counts agree except for           proved  381 s
        1 in ``pick_append``            recovered sources, where the copy's
                                        count is at least the engine's. The
                                        copy's extra edge writes go only to
                                        lists of recovered sources, at or
                                        past the engine's count.
101     ``u_packet_framer.g_buffer[1]   Each buffer's flag agrees while the   proved  1 s, 1 s
        .resync`` is never reset        buffer is full. ``pkt_resync`` is             and 550 s
                                        compared only while ``pkt_valid`` is
                                        high.
======  ==============================  ====================================  ======  ===========

Mutant 29 takes two proofs, because ``sym_rd_word`` does differ during a core
reset and in the cycle after it. The first shows that every other output of
the output unit agrees, and that ``sym_rd_word`` agrees whenever
``sym_rd_valid`` is high. The second shows that the outputs, SRAM pins and
next state of the peeling engine do not depend on ``sym_rd_word`` while
``sym_rd_valid`` is low. Together they show that the two designs stay in step.

Mutant 101 is proved the same way. ``pkt_resync`` is the flag of the buffer at
the head, and differs while that buffer is empty and ``pkt_valid`` is low,
since the flag is loaded only with the buffer's contents. Proof 101a removes
the reset of the second buffer's flag in the netlist, and proof 101b lets both
buffers' flags hold through reset in the RTL; each shows that every output of
the framer agrees, with ``pkt_resync`` compared only while ``pkt_valid`` is
high. Proof 101c shows that the outputs, SRAM pins and next state of the
peeling engine do not depend on ``pkt_resync`` while ``pkt_valid`` is low.
It took 798 and 900 seconds in two earlier runs, 383 seconds on the RTL of
release 1.2 and 550 seconds on the RTL of commit 04e42bd, on 1.6 million
variables at the induction step, so it has a time limit of its own. Proof 30a
works on the same size and has the same limit.

Mutant 30 appends the slot to the list of a source that is already recovered
and raises its use count. Proof 30a keeps the use counts apart and leaves the
chip select, address and data of port 0 of both edge-list macros to the
relation. The copy must write exactly as the engine does, except that it may
also write into the list of a recovered source at an entry at or past the
engine's count. The relation also requires the pick's one-hot to match its
source number, because the count is read through one and the list is
addressed by the other.

Both copies read the same free list data, so the proof covers the mutant only
if the two lists agree wherever the engine reads. This step is reasoning and
is not part of the proof. The engine's count of a source rises only by an
append that both copies make alike at the entry of the count, and an extra
write lands at or past that count, so every entry below the count agrees. A
walk reads entries 0 to ``walk_length`` - 1 of the source that it recovers,
and ``walk_length`` is the engine's count at the commit, taken while the
source is open. From the commit on the source is recovered, so the engine
does not append to it, and a peel restart or a block end waits for the walk
to finish. A decode stops the walk before its next list read. The step rests
on the RTL assertion ``list_not_empty``, since a commit with an empty list
would still read entry 0.

Mutant 5 is equivalent only in functional mode. With ``scan_en`` free, the
script finds a counterexample (``scan5``). When ``scan_en`` is high during and
after a reset, the open clock gates load the stale assembly register into a
packet buffer, and ``pkt_payload`` differs while ``pkt_valid`` is low. The RTL
has no scan multiplexers, and in the netlist ``scan_en`` selects scan data, so
the difference never reaches functional operation.

With ``--undefined free``, every undefined value is a free value in each copy
and each cycle. The proofs of mutant 5 and the output unit's proofs of mutant
29 hold in that model too. The two proofs on the peeling engine do not close
in it, and neither does proof 30a, whose induction step fails at lengths one
and two (648 s). They rest on undefined values reading as zero.

To see the script fail, run ``python3 scripts/prove_mutants.py scan5 bad5
bad29 bad30 low30 bad101``. ``scan5`` gives the counterexample above. ``bad5``
removes the reset of a packet buffer, ``bad29`` compares ``sym_rd_word`` in
every cycle and ``bad101`` compares ``pkt_resync`` in every cycle. ``bad30``
adds to mutant 30 a list-full rule that also sees recovered sources' counts,
and ``low30`` makes the extra writes one entry below the copy's count. Both
use the relation of proof 30a, and the induction stops at length one. None is
equivalent, and the induction does not close for any of them.
``--bmc N`` searches N cycles for an output difference with no state merged,
and prints the trace up to the cycle in which the outputs differ.

Known weaknesses
----------------

These are known from probes and from reasoning, and are not yet covered.

* The model does not time the decoder, so a block is marked "must" only when
  it decodes in every scenario that the generator tries: with all packets,
  without the packets at risk, with nine partial subsets of them, and with
  pops that lag intake (below). This is a sampled judgement, not a proof.
* The first drop rule ("Taking a packet") depends on how far the peel has got,
  and the engine's pops lag intake, so the engine can drop as list full a
  packet that the model, whose pops are done at once, takes. Run
  ``python3 model/list_study.py --k 96`` and again with ``--k 128`` to play
  400 random blocks of 1.5 K packets with pops limited to the spare cycles of
  each packet time. With the high table 3 and 5 of them differ from the model
  in whether they decode, and none with the default table. The case generator
  therefore also plays every run, with all packets and without those at risk,
  with pops that run only in the cycles that intake leaves, at 1 and 1.5 times
  the estimated pop time, and marks a block "must" only when it decodes there
  too. It designs its random blocks, chooses the longest-peel block of
  workload_high and checks the restart tails of blocks 0C09 and 0C0A the same
  way. Parking windows end at the latest lagging final peel, and PARK is
  compared only where the lagging decodes predict the same count. In the
  present cases it marks the same blocks "must" as the scenarios with pops at
  once alone. In workload_high the model drops 41 packets as list full with
  pops at once and 93 and 125 with the two lags, as ``make cases`` prints, and
  the engine's ``LIST`` counter reads 62 at the end of the run, so the lags
  tried drop more packets than the engine does. A block that fails only at a
  pop timing between those tried would still be marked "must".
* Parking is limited only by free slots. The model's cycle estimate at K = 96
  still finds the slots run out at 8 of 400 block changes with the default
  table and 36 of 398 with the high table, because a block that has just
  decoded holds most of its slots. The testbench compares PARK with the
  model's count only where the count is the same at a third, one and one and
  a half times the estimated pop time, and the workload runs draw their blocks
  again until it is.
* The directed case of the longest final peel uses the longest high-table peel
  with no slot drop at any modelled pop time that also decodes with lagging
  pops (5,758 core cycles, 56 packets parked), not the longest sampled peel
  (9,516 cycles, 93 packets), whose slot drops depend on the pop time.
  ``make cases`` prints both.
* A block whose 192 slots fill with pending symbols that do not peel decodes
  after its peel restart. ``python3 model/list_study.py --decode`` takes
  random packets one at a time with pops at once until each block decodes
  (``--soliton C DELTA`` adds a robust soliton table, ``--no-restart`` leaves
  the restart out). Every one of 1,000 blocks at K = 96 and at K = 128 decodes
  with the default and the high table, and every one of 500 blocks at both K
  with five other robust soliton tables of the covered range (c and delta of
  0.03 and 0.5, 0.05 and 0.05, 0.1 and 0.01, 0.2 and 0.5, 0.2 and 0.01). The
  peel restarts in 3.1% and 6.2% of the blocks at K = 128 with the default and
  the high table (63% with c = 0.2 and delta = 0.01), never more than twice in
  a block. The largest block at K = 128 with the high table needed 427
  packets, against a median of 177. Without the restart, 3.1% and 6.2% of the
  blocks at K = 128 with the default and the high table never decode.
* Full edge lists no longer stop a block, because a packet with one open
  source is always taken. In the same study under the rules of releases 1.2
  and 1.3, every one of the 1,000 blocks at each K decodes under both rules
  with the default and the high table, and the new rule drops fewer packets as
  list full (at K = 128, 699 against 1,269 with the default table and 10,925
  against 15,560 with the high table). With a table outside the covered range
  (``--tables outside``: 5% degree one, 45% degree two, 50% degree 40),
  release 1.2's rule leaves 7 of 300 blocks at K = 96 stopped by full lists
  and 3 of 300 at K = 128 undecoded after 1,000 packets, and the new rule
  decodes all of them, with a median of 269 packets at K = 96 and 350 at
  K = 128. The testbench has no case of a table outside the range.
* A stale pop, the pop of a degree-one slot taken past a full list whose
  source another pop has recovered first, is reached at the ports only by
  chance. Block 0C0B sends the degree-one packet of the pair's second source
  directly after that of the first so that it can happen there, but the ports
  do not show whether it did. The decoded data and the RTL's assertions
  ``stale_unlisted`` (a stale slot's source has a full list) and
  ``recover_once`` check it.
* The bench builds the block at K = 96, where a block fills its slots with
  pending symbols only about once in 300 to 700, so the full-slot cases of
  the limits run (blocks 0C09 and 0C0A) are directed, and K = 128 is checked
  in the model only. Block 0C0A draws its packets from the default table
  rather than from a table of degrees 1 and 2 written over the ring, because
  the limits run keeps the default table. A peel restart during a replay is
  checked in the model only. While the host stalls, a restart discards
  pending symbols although the output unit will free its slots later
  (design review, row R30).
* The held-header case of reset_host has failed only as a consequence of the
  held last word case before it, never for its own reason. The 7 to 10 host
  cycles between a taken tlast word and the next header come from a unit
  testbench and a derivation, and the bench does not measure them.
* The handover of a decoded block waits while the output unit still holds the
  previous one, and the decoder takes no packet meanwhile, so a host that
  holds ``m_axis_tready`` low makes the framer overrun.
* The bench runs cover a reset inside a crossing transfer only at the
  offsets that their cases choose. The reset sweep of the regression covers
  every cycle of one transfer of each crossing, from one start state each.
  The bench checks the 64-cycle recovery of the ring and core domains by
  time-outs and that of rx through the restart count, the required blocks
  and two blocks placed just past the latest allowed mark. It does not check
  bytes 2 and 3 of busy frames or the exact drop counts, and it checks the
  whole of ``STATUS`` and ``BLOCK`` only at the end of a run.
* Resets held for one edge, or for none, pass every swept case of the reset
  sweep as well, so no case shows that the 4-cycle minimum is needed. The
  sweep found one fault, a ring write made after a core reset, which the
  register ring's change fixed (design review, row R24).
* The output unit's abandon of a block in its start and finish states, and
  its wait for a read in flight after an abandon, are not reached. Each lasts
  one to three core cycles, which no port event can be timed to.
* While ``test_mode`` is high in reset_host, the deinterleaver SRAMs are
  deselected as bytes of the finished block arrive, so a few of those packets
  fail their CRC. The run checks no drop count there.
* The main draw of the mutant check catches 25 of its 30 mutants, one fewer
  than the 26 that the check requires, and one of the twenty in control logic
  survives. The survivors of the main draw are mutants 5, 13, 18, 29 and 30.
  One (mutant 13) leaves the first stage of the ring half's ``down_seen``
  synchroniser without reset. One (18) changes a compare of the intake state
  with a state that it never meets there. Three remove the reset of registers
  that are always loaded before they are used (the framer's assembly register
  in mutant 5, the resynchronize flag of its second buffer in control mutant
  101 and the output unit's word counter in mutant 29). Mutant 30 lets a
  recovered source's edge list and use count grow, which nothing reads.
  Mutants 5, 18, 29 and 30 and control mutant 101 are proved equivalent by
  ``make prove-mutants`` (section Mutant proofs). For mutant 30 the proof
  leaves out that the two designs' lists agree wherever they are read, which
  rests on reasoning and on the RTL assertion ``list_not_empty``. The mutant
  check still leaves mutant 30 a survivor, because its own equivalence proof
  of it ends undecided at a CPU limit of 20 s. Mutant 13 has no test and no
  proof. After a ring reset it makes the request crossing connect on the 7th
  ring_clk edge instead of the 8th, but the earliest frame's byte 4 is also
  taken on the 8th edge, so its request is made on the 9th edge in both
  designs. The same holds in test mode, and a stop or a core reset only
  delays the connection. At the specified clock ratio the mutant therefore
  cannot be seen at the ports. It would show only with core_clk slower than
  about 30 MHz, and a proof that assumes at least three core_clk edges in each
  ring_clk cycle would settle it.
  A control mutant that ties one pair OR in ``several_sources`` of the
  peeling engine to zero hides the sources below that node of the pair tree
  from every pair that meets above it. At the ports only the probes of block
  0C0B show it, through the exact ``LIST`` check of the limits run, because
  the other runs check list-full drops at most as a lower bound. The probes
  cover every node below K (the model test ``test_probes_cover_pair_tree``
  checks this), and the mutant of the present draw loses 2 of the 48 drops.
  The OR of the root node feeds no output.
  The ring run catches a stuck position bit in one ingress FIFO entry only
  because its core stop places the restart mark in that entry, so a change of
  one cycle in the ingress path can move it.
* The word spacing check catches an XOR unit that does not yield to an
  intake write by one host cycle only. That fault stretches an output
  read's wait during an intake from about 9 to 17 core cycles, which shows
  as 11 idle host cycles at some phases of host_clk and as 10 at others. The
  six layouts of the backpressure run give four such waits each, at spread
  phases. With the fault made in each unit in turn, 6, 2 and 3 waits show
  11 cycles for SRAMs 1, 0 and 2, at least one in every layout, so a change
  of timing or a regeneration of the cases can still lose one SRAM. The
  layouts rest on every slot being free when the laid-out block's first
  packet arrives, 40 packets after the block before, and on the pops of
  the twin groups, which the ports do not show.
* The pop latency bound of 7 core cycles is an assertion in the RTL, which
  the ports cannot show. Whether the twin ripple entries of the directed
  cases really wait in the ripple together depends on the engine's timing,
  which the ports do not show either.
* The counters cannot show that a packet is dropped for want of a slot only
  while no slot is free. Each trial of the freed-slot sweeps drops one packet
  whether or not the engine sees the freed slot in time, so an engine that
  breaks the rule, or one with a cycle more latency on the free path, gives
  the same counts. The exact check is the pair of RTL assertions
  ``no_slot_drop_full`` and ``park_drop_full`` in the peeling engine, which
  the sweeps drive, with ``pick_wait_once`` asserting that a wait for the pick
  lasts one cycle. With the wait taken out at both the framer and the drop
  rules and the assertions kept, the limits run stops on
  ``no_slot_drop_full`` at 2,398,300 ns, in the fourth trial of the first
  sweep. With the wait taken out at the framer alone, it stops on
  ``park_drop_full`` at 2,800,128 ns, in the third trial of the second
  sweep. The sweep delays are set from the engine's present timing, so a
  later timing change can move the cycles that the sweeps hit, while the
  assertions stay exact.
* The four-state Icarus run (``scripts/xcheck.py``) simulates a copy of the
  peeling engine with six textual rewrites that Icarus Verilog 13 can read,
  uses its own SRAM model, and skips the RTL's concurrent assertions. The
  scan shift run (``scripts/scan_shift.py``) has no delays, so it shows
  neither lockup-latch timing nor a missing lockup latch.
* The twelve runs take about 30 s together on a lightly loaded machine
  (34.9 s in run final-1), but 57 to 61 s beside the sign-off's other checks
  (runs final-6 and final-7, and trial round-3), against a budget of 40 s.
  These totals predate the freed-slot sweeps, which lengthen the limits run
  alone from about 3.2 s to 5.4 to 5.9 s of wall time. The six SRAM layouts
  of the backpressure run lengthen it from 3.26 to 5.04 ms of simulated time,
  which makes it the longest run (9.5 to 13.5 s of wall time). On a machine
  with a load average near 5, the twelve runs of the present cases took 68
  and 75 s in two sign-off runs, against 62 and 63 s with the cases before.
* The antenna checks count no metal inside the SRAMs. check_antennas ignores
  a pin's partial metal area, so neither the sign-off's check nor
  ``make antenna-check`` sees the wire that an SRAM pin joins inside the
  macro, and release 1.3's GDS (run final-15) has not been measured with
  it. The SRAM inputs are given 0.06 um² of gate area each in the flow's LEF
  copies.
* The sign-off's antenna check reads the kit's cell LEF, in which each
  diode_2 adds 0.4347 um² of gate area to its net, so it passes a net that
  one diode leaves over the limit. ``make antenna-check`` reads the flow's
  copy without that gate area and stands in for it. ``make antenna-cases``
  shows the difference on a one-net layout.
