diff --git a/doc/design_review.rst b/doc/design_review.rst
index c552891..70e3c45 100644
--- a/doc/design_review.rst
+++ b/doc/design_review.rst
@@ -255,11 +255,19 @@ check, which was run on the design as it stood.
        The registered free-slot pick still offers slot 20, or drops the
        packet as PARK when slot 20 is taken, although slot 5 is free.
      - minor
-     - Open. The same one-cycle lag applies to the current block's intake.
-       The specification should state it, or the pick should see the freed
-       slot. A different slot changes the replay order.
-     - none yet
-     - open
+     - The pick stays registered, because the slot state update has only
+       0.16 ns of setup margin at ss (run final-7). A packet at the framer
+       or at the drop rules waits one cycle when a slot is free and the pick
+       offers none, so it is dropped as PARK or no slot only with no slot
+       free. A packet still takes the lowest slot that was free in the
+       previous cycle (slot 20 in the case above), so the slots taken and
+       the replay order do not change where the pick offers a slot. The
+       specification states the rule (sections Slots, Taking a packet, and
+       Block end and parking).
+     - limits (slot freed at intake, slot freed at parking), RTL
+       assertions that no drop for want of a slot happens while a slot is
+       free and that a wait lasts one cycle, in every run
+     - pass
    * - R20
      - Parking change. The replay starts in the cycle in which a packet of the
        parked block first reaches the framer. The comparison of that packet is
@@ -286,10 +294,13 @@ check, which was run on the design as it stood.
        accumulator two cycles later, when the replay starts, and the RTL
        assertion that a block ends idle fires although no data is harmed.
      - minor
-     - Open. Predates the change; the assertion should ignore a cancelled
-       fold.
-     - none yet
-     - open
+     - The assertion now ignores fold data that reaches the accumulator in
+       the cycle after a decode, since the decode cancelled the intake that
+       it served. No logic changed, because the next packet taken loads the
+       accumulator whole and a replay does not use it.
+     - RTL assertion at block end, in every run. No run reaches the case
+       yet.
+     - fixed, not reached
    * - R23
      - The specification is silent on five outcomes that the RTL fixes: a
        replay after a restart mark consumes the resynchronize flag; a packet
@@ -299,9 +310,11 @@ check, which was run on the design as it stood.
        after a replay; and which degree table a parked packet uses after a
        table write depends on when it is drawn.
      - minor
-     - Open. The specification is to state each outcome.
-     - none yet
-     - open
+     - The specification states each outcome (sections Degree table, Block
+       numbers, and Block end and parking). The degree table of a parked
+       packet whose parking and replay straddle a table write is free.
+     - none (specification text)
+     - stated
    * - R24
      - A core reset asserted within about 430 ns after the ring_clk edge that
        samples the last byte of a register write leaves the write made after
diff --git a/doc/interface.rst b/doc/interface.rst
index 2e7d915..10af44b 100644
--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -172,7 +172,7 @@ earliest), and is cleared by ``core_rst_n`` and by bit 1 of ``CONTROL``.
 =========  ========  ====  ===================================================
 Address    Name      Type  Content
 =========  ========  ====  ===================================================
-0x00       ID        RO    ``0xFEC1``
+0x00       ID        RO    release identifier, ``0xFEC2`` (see below)
 0x01       CONTROL   WO    bit 0: take a snapshot of the counters. Bit 1:
                            clear the counters (after the snapshot when both).
                            Reads as zero
@@ -213,6 +213,17 @@ reads.
 A request is never made while a stop is requested, so ``STATUS`` bit 3, which
 carries ``core_stop_ack``, always reads as zero.
 
+Software can tell release 1.2 from earlier releases by ``ID``. Releases 1.0
+and 1.1 read the same value.
+
+=======  ==========
+Release  ``ID``
+=======  ==========
+1.0      ``0xFEC1``
+1.1      ``0xFEC1``
+1.2      ``0xFEC2``
+=======  ==========
+
 Cycles per packet is the larger of DI_BUSY and DEC_BUSY, divided by PKT_OK less
 PARK, all counted from the same clear. Clear the counters after the first
 interleaver span of a stream, so that the fill, whose packets are all erased,
@@ -290,7 +301,15 @@ After release:
 * The ring forwards bytes from the 3rd rising edge of ``ring_clk`` (the 4th
   when ``ring_rst_n`` rises within the recovery window of the first edge). It
   decodes the first frame that follows a cycle with the strobe low, and
-  accepts requests within 64 ring cycles.
+  accepts requests within 64 ring cycles. After a ring reset alone, with
+  ``core_clk`` running and no stop requested, the edges below hold for every
+  ``core_clk`` phase. The earliest frame that is decoded has byte 0 on the
+  4th edge and is accepted. The request crossing connects again on the 8th
+  edge, the one that takes that frame's byte 4, so its request is made
+  without waiting. A read frame whose byte 1 comes on the 14th edge or
+  earlier finds that request still busy, and one whose byte 1 comes on the
+  15th edge or later returns its result. Each of these edges is one later
+  when ``ring_rst_n`` rises within the recovery window of the first edge.
 
 A reset of one domain while ``rx_clk`` or ``core_clk`` is stopped is taken by
 the stopped domain when its clock restarts, and the 64 cycles then count from
diff --git a/doc/specification.rst b/doc/specification.rst
index 563b327..a5e0874 100644
--- a/doc/specification.rst
+++ b/doc/specification.rst
@@ -152,6 +152,15 @@ The reference model computes both tables (``model/degree_table.py``). A write
 to the table applies to every packet whose degree is drawn after the write has
 completed on core_clk.
 
+A packet that is taken from the framer is drawn while it waits at the head of
+the framer, before its drop rules. A packet that is parked is not drawn then.
+The lowest parked slot is drawn while the current block still peels, and is
+drawn again when a lower slot is parked or a packet at the framer takes the
+generator. The replay uses the last of these draws, which can start at any
+time between the parking and the replay. When a table write completes between
+the parking and the replay of a packet, either table can therefore be used for
+it, and the testbench must accept both.
+
 Receive path
 ------------
 
@@ -223,6 +232,14 @@ when it lies in 32768..65535. After a core reset, and after each restart mark,
 a resynchronize flag is set, and the next packet taken makes its block current
 whatever the comparison says. The flag then clears.
 
+A replay of parked slots (see Block end and parking) also clears the flag when
+it begins, because the parked block becomes current. When a restart mark comes
+while packets of block *p* are parked and the current block still has work,
+every later packet of a block other than *p* and the current block is dropped
+as PARK until the replay begins. From then on such a packet is compared with
+*p* by serial arithmetic, and it is dropped as old when its block reads as
+older than *p*.
+
 Slots
 ~~~~~
 
@@ -246,6 +263,20 @@ it (0 to 16), and an edge list of up to 16 slot numbers in an edge-list SRAM
 (source *j* in macro *j* / 64, entry *e* at address 16 (*j* mod 64) + *e*). A
 source is recovered once a slot holds it.
 
+Free slots are allocated through a registered pick. In each core cycle the
+pick offers the lowest slot that was free in the previous cycle. It offers
+none when no slot was free then, or when a packet or a replayed slot passed
+its drop rules then or a packet was parked then. A slot that is freed in one
+cycle (by the output unit, a discard, a degree update to zero, an intake of
+degree zero, a list-full drop of a replayed slot, a block end, a decode or an
+abandoned output block) is free from the next cycle on, but the pick offers it
+one cycle later still. A decision that can take a slot therefore waits one
+cycle when a slot is free and the pick offers none (see Taking a packet, and
+Block end and parking). The pick offers a slot in the next cycle, so such a
+wait never lasts longer, and the RTL asserts this. A packet that takes a slot
+gets the lowest slot that was free in the cycle before its allocation, and a
+lower slot freed in that cycle is left for a later packet.
+
 Taking a packet
 ~~~~~~~~~~~~~~~
 
@@ -257,7 +288,8 @@ that applies decides.
 2. If every source that it names is recovered, it is dropped and counted as
    redundant.
 3. If no slot is free, it is dropped and counted as no slot.
-4. Otherwise it takes the lowest-numbered free slot, which becomes pending.
+4. Otherwise it takes the slot that the pick offers (see Slots), which becomes
+   pending.
    For each named source, in draw order, the use count rises by one. A source
    that is not recovered gets the slot appended to its list and counts towards
    the slot's degree. The symbol of a source that is recovered is XORed into
@@ -267,6 +299,14 @@ that applies decides.
 The use count also rises for recovered sources, so rule 1 depends only on the
 packets taken for the block and never on decoding progress.
 
+The rules are applied in a cycle in which no pop recovers a source. They are
+not applied in the first cycle after a block begins, so that they see the
+slots that the ended block freed, nor in a cycle in which a slot is free but
+the pick offers none. A packet is therefore dropped as no slot only when no
+slot is free in the cycle in which its rules are applied, and the RTL asserts
+this. A parked slot that is replayed waits in the same cycles, although it
+keeps its own slot.
+
 Peeling
 ~~~~~~~
 
@@ -309,9 +349,15 @@ packet, or the payload write of a parked packet, are complete. A block
 therefore never ends with an insertion, an XOR or a degree update of it still
 outstanding, and the RTL asserts this.
 
+Outside a replay, the packet at the framer is also not decided in a cycle in
+which a slot is free but the free-slot pick offers none (see Slots). It waits
+one cycle and is then decided with the block state of that cycle, which can
+call for a block change where the previous cycle called for parking.
+
 * When K sources are recovered, the block is decoded. Work still queued for it
   is discarded, its K holding slots become output slots, and its pending
-  slots are freed. The block number is remembered as finished.
+  slots are freed. The block number is remembered as finished while the
+  block stays current.
 * The decode waits while the output unit still holds the previous block,
   which it does from the handover until it has read the last word of source
   K - 1, or abandoned the block after a host reset, and freed its slots.
@@ -326,25 +372,38 @@ outstanding, and the RTL asserts this.
   share a lookup.
 * A packet of a newer block that arrives while the current block has work is
   parked, and so is a packet of any other block while the resynchronize flag
-  is set. Its payload is written to the lowest free slot (state parked), and
-  its seed is kept in that slot's degree and index fields, which a parked slot
-  does not use, together with three bits of its own. The block number of the
-  first parked packet is held once for all of them. Parking is limited only by
-  free slots.
+  is set. Its payload is written to the slot that the pick offers (state
+  parked), and its seed is kept in that slot's degree and index fields, which
+  a parked slot does not use, together with three bits of its own. The block
+  number of the first parked packet is held once for all of them. Parking is
+  limited only by free slots.
 * A packet that would be parked is dropped and counted as PARK when no slot is
-  free, or when it belongs to another block than the packets already parked.
-  PARK counts nothing else.
+  free in the cycle in which it is decided, or when it belongs to another
+  block than the packets already parked. PARK counts nothing else. The RTL
+  asserts that no packet is dropped as PARK for want of a slot while a slot is
+  free.
 * A packet of a newer block that arrives while the current block has no work
-  ends the current block. A block that ends undecoded is counted as failed,
-  and its slots are freed.
+  and no slot is parked ends the current block and begins its own. While the
+  resynchronize flag is set, a packet of any other block does the same, and
+  is not parked. A block that ends undecoded is counted as failed, and its
+  slots are freed.
 * When the current block has no work and a slot is parked, the current block
   ends and the parked block becomes current. The parked slots are then taken
   in ascending slot number, the lowest first, each in place with the drop
   rules and appends of a new packet. A packet of the new block that waits at
   the framer meanwhile is taken ahead of the next parked slot. No pop of the
   new block starts until every parked slot has been taken. A packet of any
-  other block waits at the framer until then.
-* Packets of an older or finished block are dropped and counted as old.
+  other block waits at the framer until then, and this includes a packet of
+  an older block, which is dropped as old only once the replay has ended.
+* Outside a replay, packets of an older or finished block are dropped and
+  counted as old.
+* Once another block has become current, by a replay or by a packet that
+  begins its block, the finished block's number is no longer kept. A later
+  packet of that block is compared with the new current block like any other
+  packet. It is dropped as old when it reads as older, which holds unless the
+  new block was parked or begun while the resynchronize flag was set. In that
+  case the packet is parked, or begins the finished block again, as a packet
+  of a newer block would.
 
 Output
 ~~~~~~
diff --git a/doc/units.rst b/doc/units.rst
index e757967..6365d63 100644
--- a/doc/units.rst
+++ b/doc/units.rst
@@ -115,9 +115,11 @@ work or a parked block), ``cur_valid``, ``cur_block[15:0]``, ``resync_pending``.
 ``drop_park`` pulses only for a packet that would be parked and finds no free
 slot, or belongs to neither the current block nor the parked block.
 
-The engine parks a packet of a new block in the lowest free slot (state
-parked) and keeps its 16-bit seed in that slot's degree, index and seed
-fields, which are otherwise idle while the slot is parked. One register holds
+The engine parks a packet of a new block in the lowest slot that was free in
+the previous cycle (state parked). When a slot is free but the registered
+free-slot pick does not show it yet, the packet waits one cycle. The engine
+keeps the packet's 16-bit seed in that slot's degree, index and seed fields,
+which are otherwise idle while the slot is parked. One register holds
 the parked block's number. Once the current block has no work, it ends, the
 parked block becomes current, and the parked slots are replayed in ascending
 slot index. A packet of the new block that waits at the framer is taken ahead
diff --git a/doc/verification.rst b/doc/verification.rst
index 3448031..d6129ce 100644
--- a/doc/verification.rst
+++ b/doc/verification.rst
@@ -40,9 +40,10 @@ Each run reads the files of one folder ``tests/cases/RUN/``, all in
     09    all four resets together, each at its minimum length    offset ns
     0A    rx reset while core_clk is stopped                      rx cycles
     0B    check a counter: bits 23..20 the kind (1 at least,      see left
-          2 at most, 3 record, 4 unchanged since the record),
-          bits 19..16 the counter in register order, bits 15..0
-          the value
+          2 at most, 3 record, 4 unchanged since the record, 5
+          grown by exactly the value since the record), bits
+          19..16 the counter in register order, bits 15..0 the
+          value
     10    pause rx_clk and reset the core inside the pause, with  ns
           tready toggling over the held block
     11    rx reset while core_clk is stopped, with core_clk       rx cycles
@@ -52,6 +53,10 @@ Each run reads the files of one folder ``tests/cases/RUN/``, all in
           sources, bits 15..0 the block
     13    release the hold of code 12                             none
     14    ring resets in 10 ns steps across degree-table writes   none
+    15    while tready is held low (code 07 or 12), raise it a    see left
+          delay after the event until the host has taken a
+          number of words: bits 23..16 the words, bits 15..0
+          the delay in ns
     ====  ======================================================  ==========
 
 ``table.hex``
@@ -102,8 +107,9 @@ reset_core          core reset alone at several stream positions, block
 reset_host          host reset alone with tready low, an access in the first
                     cycle after, then a stop request and a few cycles of
                     ``test_mode`` while the host stalls the last block
-reset_ring          ring reset alone during a register write, core resets
-                    while the ring crossing reconnects
+reset_ring          ring reset alone during a register write, both bounds of
+                    the reconnection after a ring reset, core resets while
+                    the ring crossing reconnects
 resets_together     all resets together at minimum length, swept across the
                     cycles of crossing transfers
 ring                register reads and writes, snapshot, busy status, stop
@@ -113,7 +119,8 @@ backpressure        host holds block N while block N+1 recovers sources,
                     and the directed decoder and pause cases below
 limits              all-degree-one block with packets of an older block
                     amid it, full lists, packets of a third block dropped at
-                    a block change, slot exhaustion
+                    a block change, slot exhaustion, single slots freed by
+                    the host at the drop rules and at parking
 ==================  ==========================================================
 
 Every run ends with a snapshot of the counters and reads of ``STATUS`` and
@@ -264,6 +271,51 @@ ring reset sweep       reset_ring    Ring resets in 10 ns steps over five ring
                                      block that decodes afterwards, and the
                                      sweep must see writes both performed and
                                      not performed.
+ring reconnection      reset_ring    After a ring reset alone, a read whose
+                                     byte 0 comes on the 4th ring_clk edge
+                                     must be accepted. A second read must
+                                     find that request busy when its byte 1
+                                     comes on the 14th edge, and must return
+                                     ``ID`` with its data when byte 1 comes
+                                     on the 15th (interface specification,
+                                     section Resets). Each bound is tested
+                                     after six ring resets, which start after
+                                     different numbers of ring_clk cycles and
+                                     so meet core_clk at different phases.
+slot freed at intake   limits        The host holds block 0C05 after two of
+                                     its sources, and the block keeps 92
+                                     slots. Block 0C06 has only degree-two
+                                     packets, so it never peels, and its
+                                     first 102 packets fill the other slots
+                                     with two to spare. Twelve trials of two
+                                     packets follow. Two bytes before each
+                                     trial packet's last byte, an event
+                                     (code 15) lets the host take 8 words a
+                                     delay later, which frees one slot. The
+                                     delay starts at 150 ns and grows by 4 ns
+                                     a trial. Each trial starts with no slot
+                                     free and one of its packets takes the
+                                     freed slot, so ``NO_SLOT`` must grow by
+                                     exactly 12 over the sweep. The RTL
+                                     asserts that no packet is dropped as no
+                                     slot while a slot is free ("Slots",
+                                     "Taking a packet").
+slot freed at parking  limits        Block 0C07 takes 96 slots and frees none
+                                     while it peels, because each of its
+                                     packets recovers a source of its own and
+                                     its degree-one packet comes last. The
+                                     packets of block 0C08 arrive during its
+                                     long final peel. The first 18 park in
+                                     the slots that are left, with two to
+                                     spare, and twelve trials as above
+                                     follow, with delays from 52 ns.
+                                     ``PARK`` must grow by exactly 12 over
+                                     the sweep. The host then releases block
+                                     0C05, and all six required blocks of the
+                                     run must come out. The RTL asserts that
+                                     no packet is dropped as PARK for want of
+                                     a slot while a slot is free ("Block end
+                                     and parking").
 m_axis closing words   all           Assertions at the port: a word with tuser
                                      is zero and has tlast, and a zero word
                                      with tlast has tuser.
@@ -414,18 +466,21 @@ These are known from probes and from reasoning, and are not yet covered.
   deselected as bytes of the finished block arrive, so a few of those packets
   fail their CRC. The run checks no drop count there.
 * Four of the thirty mutants of the main draw and one of the twenty in control
-  logic survive. One makes the ring half see the core half's ``down_seen`` one
-  ring cycle earlier after a ring reset, which only speeds up the
-  reconnection, and the interface specification bounds the reconnection only
-  from above. One changes a compare of the intake state with a state that it
-  never meets there. Three remove the reset of registers that are always
-  loaded before they are used (the framer's assembly register, the
-  resynchronize flag of its second buffer and the output unit's word counter).
-  These three are proved equivalent, as is the stuck bit of
-  ``intake_state`` (section Mutant proofs). The ring synchroniser's mutant
-  has no test and no proof: the interface specification bounds the
-  reconnection after a ring reset only from above, so a run that fails on
-  the earlier reconnection would check more than the specification states.
+  logic survive. One (mutant 12) leaves the first stage of the ring half's
+  ``down_seen`` synchroniser without reset. One changes a compare of the
+  intake state with a state that it never meets there. Three remove the reset
+  of registers that are always loaded before they are used (the framer's
+  assembly register, the resynchronize flag of its second buffer and the
+  output unit's word counter). These three are proved equivalent, as is the
+  stuck bit of ``intake_state`` (section Mutant proofs). Mutant 12 has no
+  test and no proof. After a ring reset it makes the request crossing connect
+  on the 7th ring_clk edge instead of the 8th, but the earliest frame's byte 4
+  is also taken on the 8th edge, so its request is made on the 9th edge in
+  both designs. The same holds in test mode, and a stop or a core reset only
+  delays the connection. At the specified clock ratio the mutant therefore
+  cannot be seen at the ports. It would show only with core_clk slower than
+  about 30 MHz, and a proof that assumes at least three core_clk edges in each
+  ring_clk cycle would settle it.
   The ring run catches a stuck position bit in one ingress FIFO entry only
   because its core stop places the restart mark in that entry, so a change of
   one cycle in the ingress path can move it.
@@ -439,6 +494,21 @@ These are known from probes and from reasoning, and are not yet covered.
   the ports cannot show. Whether the twin ripple entries of the directed
   cases really wait in the ripple together depends on the engine's timing,
   which the ports do not show either.
+* The counters cannot show that a packet is dropped for want of a slot only
+  while no slot is free. Each trial of the freed-slot sweeps drops one packet
+  whether or not the engine sees the freed slot in time, so an engine that
+  breaks the rule, or one with a cycle more latency on the free path, gives
+  the same counts. The exact check is the pair of RTL assertions
+  ``no_slot_drop_full`` and ``park_drop_full`` in the peeling engine, which
+  the sweeps drive, with ``pick_wait_once`` asserting that a wait for the pick
+  lasts one cycle. With the wait taken out at both the framer and the drop
+  rules and the assertions kept, the limits run stops on
+  ``no_slot_drop_full`` at 2,288,208 ns, in the third trial of the first
+  sweep. With the wait taken out at the framer alone, it stops on
+  ``park_drop_full`` at 2,477,564 ns, in the fourth trial of the second
+  sweep. The sweep delays are set from the engine's present timing, so a
+  later timing change can move the cycles that the sweeps hit, while the
+  assertions stay exact.
 * The four-state Icarus run (``scripts/xcheck.py``) simulates a copy of the
   peeling engine with six textual rewrites that Icarus Verilog 13 can read,
   uses its own SRAM model, and skips the RTL's concurrent assertions. The
@@ -447,3 +517,5 @@ These are known from probes and from reasoning, and are not yet covered.
 * The twelve runs take about 30 s together on a lightly loaded machine
   (34.9 s in run final-1), but 57 to 61 s beside the sign-off's other checks
   (runs final-6 and final-7, and trial round-3), against a budget of 40 s.
+  These totals predate the freed-slot sweeps, which lengthen the limits run
+  alone from about 3.2 s to 5.4 to 5.9 s of wall time.
diff --git a/model/make_cases.py b/model/make_cases.py
index 0e90cfa..5df5c70 100644
--- a/model/make_cases.py
+++ b/model/make_cases.py
@@ -33,12 +33,14 @@ RELOCK_LATE = 0x11
 HOLD_AT_SOURCE = 0x12
 RELEASE_HOLD = 0x13
 RING_RESET_SWEEP = 0x14
+HOST_WORDS = 0x15
 
 # counter checks: kind in bits 23..20, counter in bits 19..16, value in 15..0
 AT_LEAST = 1
 AT_MOST = 2
 RECORD = 3
 UNCHANGED = 4
+GROWN_BY = 5
 PKT_OK = 2
 PKT_BAD = 3
 NO_SLOT = 5
@@ -63,6 +65,17 @@ SLOW_SCALE = 1.5
 # Estimate of one replay, from the draw to the last append
 REPLAY_CYCLES = 40
 
+# Freed-slot sweeps: words that free one slot, trials, bytes before a trial packet's last byte, and the
+# host's delays in ns. Each sweep crosses the delay at which the slot is freed in the cycle before the
+# packet is decided, as measured on the engine's timing, which the ports do not show.
+SLOT_WORDS = 8
+SWEEP_TRIALS = 12
+SWEEP_GAP = 4
+SWEEP_LEAD = 2
+SWEEP_STEP_NS = 4
+INTAKE_SWEEP_NS = 150
+PARK_SWEEP_NS = 52
+
 
 def core_lines(cycles):
     return math.ceil(cycles * CORE_NS / RX_NS)
@@ -385,6 +398,10 @@ class Run:
         self.risk(risk_from, self.line() + OUTPUT_LINES + MARGIN_LINES, "handover waits for the host")
         self.hold_start = None
 
+    def host_words(self, words, nanoseconds):
+        """Let the host take a number of words, a delay after this line, while tready is held low."""
+        self.event(HOST_WORDS, (words << 16) | nanoseconds)
+
     def valid_bytes(self):
         return sum(1 for line in self.lines if line & 0x200)
 
@@ -930,6 +947,66 @@ def late_twins(run, plan):
     return source, len(cascade)
 
 
+def perfect_block(run, number):
+    """Block of K packets in which each packet recovers its own source, so no slot is freed while it peels.
+
+    In a random peeling order, each packet names one source that no packet before it in that order names.
+    Of the packets that fit each place, the widest within the list capacity is taken, so that the walks
+    are long. The degree-one packet of the first source comes last.
+    """
+    draw = run.draw()
+    ones, _ = seed_sets(run)
+    order = run.rng.sample(range(run.k), run.k)
+    place = {j: t for t, j in enumerate(order)}
+    fits = {}
+    for seed in range(65536):
+        named = draw(seed)[0]
+        if len(named) >= 2:
+            fits.setdefault(max(place[j] for j in named), []).append(seed)
+    uses = [0] * run.k
+    uses[order[0]] = 1
+    core = []
+    for t in range(1, run.k):
+        widest = sorted(fits.get(t, []), key=lambda seed: (-len(draw(seed)[0]), seed))
+        seed = next((s for s in widest if all(uses[j] < LIST_CAPACITY for j in draw(s)[0])), None)
+        if seed is None:
+            raise RuntimeError("%s: no packet fits place %d of block %04X" % (run.name, t, number))
+        core.append(seed)
+        for j in draw(seed)[0]:
+            uses[j] += 1
+    run.rng.shuffle(core)
+    core.append(ones[order[0]][0])
+
+    decoder = trial(run, number, core)
+    if any(entry[0] in ("free", "discard") for entry in decoder.trace):
+        raise RuntimeError("%s: block %04X frees a slot while it peels" % (run.name, number))
+    return crafted_block(run, number, core, list(range(run.k)), 0)
+
+
+def sweep_packets(run, plan, fill):
+    """Add a block's packets with a gap of filler before and after its trial packets, for counter checks."""
+    starts = run.add_packets(plan.number, plan.seeds[:fill])
+    run.filler_to(len(run.tx.stream) + SWEEP_GAP * PACKET_BYTES)
+    starts += run.add_packets(plan.number, plan.seeds[fill:fill + 2 * SWEEP_TRIALS])
+    run.filler_to(len(run.tx.stream) + SWEEP_GAP * PACKET_BYTES)
+    return starts + run.add_packets(plan.number, plan.seeds[fill + 2 * SWEEP_TRIALS:])
+
+
+def freed_slot_sweep(run, plan, fill, first_ns, counter):
+    """One slot of the held block freed near each trial packet's decision, the delay stepping each time.
+
+    Every slot is taken when the sweep starts. The packet after each trial packet takes the slot when
+    the trial packet was dropped, so every trial starts with no slot free and drops exactly one packet.
+    """
+    run.send_until(run.arrival(plan.starts[fill - 1]) + PACKET_BYTES)
+    run.check_counter(RECORD, counter)
+    for trial in range(SWEEP_TRIALS):
+        run.send_until(run.arrival(plan.starts[fill + 2 * trial]) - SWEEP_LEAD)
+        run.host_words(SLOT_WORDS, first_ns + SWEEP_STEP_NS * trial)
+    run.send_until(run.arrival(plan.starts[fill + 2 * SWEEP_TRIALS - 1]) + PACKET_BYTES)
+    run.check_counter(GROWN_BY, counter, SWEEP_TRIALS)
+
+
 # Runs
 
 def workload(k):
@@ -1247,7 +1324,8 @@ def spanning_tree(run, root, pairs, branching=3):
 
 
 def limits(k):
-    run = Run("limits", k, 112, "all-degree-one block, full lists, a third block during a final peel, slot exhaustion")
+    run = Run("limits", k, 112, "all-degree-one block, full lists, a third block during a final peel, slot exhaustion, "
+              "slots freed against the drop rules and parking")
     run.idle(START_IDLE)
     draw = run.draw()
     pool = run.rng.sample(range(65536), 65536)
@@ -1321,6 +1399,39 @@ def limits(k):
     run.check_counter(AT_MOST, PARK, 0)
     run.send_until(run.arrival(following.starts[2]) + 1)
     run.check_counter(AT_LEAST, PARK, 3)
+
+    # Slots that the output unit frees one at a time, against packets decided around the same cycle.
+    # The host holds block 0C05 after two sources, and the output path reads ahead a little over two
+    # more, so the block keeps 92 slots until the host takes words again.
+    held = singles_block(run, 0x0C05, next_prefix(following))
+    run.send_until(run.arrival(held.starts[0]))
+    run.hold_at(held.number, 2)
+    kept = run.k - 4
+
+    # A block of degree-two packets never peels. It fills the other slots, with two packets to spare,
+    # and then its packets meet the freed slots at the drop rules.
+    used = set(ones.seeds) | set(stuck.seeds) | set(lists.seeds) | set(held.seeds)
+    fill = SLOTS - kept + 2
+    stalled = BlockPlan(0x0C06, [seed for seed, _ in pairs[210:] if seed not in used][:fill + 2 * SWEEP_TRIALS], 0)
+    stalled.starts = sweep_packets(run, stalled, fill)
+    run.plans.append(stalled)
+
+    # A block that frees no slot while it peels takes 96 slots, and packets of the next block arrive
+    # during its long final peel. They fill the slots left, then meet the freed slots as parked packets.
+    peeling = perfect_block(run, 0x0C07)
+    fill_parked = SLOTS - (kept - SWEEP_TRIALS) - run.k + 2
+    window = fill_parked + 2 * SWEEP_TRIALS + math.ceil((OUTPUT_LINES + MARGIN_LINES) / PACKET_BYTES) + 4
+    parked = run.design(0x0C08, max(window, next_prefix(peeling)), 4)
+    parked.starts = sweep_packets(run, parked, fill_parked)
+    run.plans.append(parked)
+    run.designed_must.add(parked.number)
+
+    freed_slot_sweep(run, stalled, fill, INTAKE_SWEEP_NS, NO_SLOT)
+    run.send_until(run.arrival(parked.starts[0]))
+    risk_from = run.line()
+    freed_slot_sweep(run, parked, fill_parked, PARK_SWEEP_NS, PARK)
+    run.send_until(run.arrival(parked.starts[fill_parked + 2 * SWEEP_TRIALS]))
+    run.release_hold(risk_from)
     run.finish()
     run.check_counter(AT_LEAST, LIST, len(victims))
     run.check_counter(AT_LEAST, NO_SLOT, len(stuck.seeds) - 192)
diff --git a/rtl/fec_pkg.sv b/rtl/fec_pkg.sv
index ca6e1bd..32e8e18 100644
--- a/rtl/fec_pkg.sv
+++ b/rtl/fec_pkg.sv
@@ -17,7 +17,7 @@ package fec_pkg;
   };
 
   // Register map
-  localparam logic [15:0] ID_VALUE = 16'hFEC1;
+  localparam logic [15:0] ID_VALUE = 16'hFEC2;
   localparam logic [6:0] REG_ID = 7'h00;
   localparam logic [6:0] REG_CONTROL = 7'h01;
   localparam logic [6:0] REG_K = 7'h02;
diff --git a/rtl/peeling_engine.sv b/rtl/peeling_engine.sv
index a9334ae..2904973 100644
--- a/rtl/peeling_engine.sv
+++ b/rtl/peeling_engine.sv
@@ -378,6 +378,15 @@ module peeling_engine #(
   assign head_ready = (generator_owner == OWNER_HEAD) & generator_done;
   assign park_ready = (generator_owner == OWNER_PARK) & generator_done & park_pick_valid & (draw_slot == park_pick);
 
+  // A slot freed in the previous cycle is not yet in the registered pick, so the packet waits a cycle
+  logic pick_behind;
+  (* keep *) logic compare_go;
+  (* keep *) logic rules_hold;
+
+  assign pick_behind = ~free_pick_valid & (free_vector != '0);
+  assign compare_go = compare_ready & ~(pick_behind & ~replay_active & (intake_state == INTAKE_IDLE));
+  assign rules_hold = block_started | pick_behind;
+
   // Choose the next packet
   always_comb begin
     take_intake = 1'b0;
@@ -389,7 +398,7 @@ module peeling_engine #(
     replay_done = 1'b0;
     if (run && intake_state == INTAKE_IDLE) begin
       if (replay_active) begin
-        if (pkt_valid && compare_ready && same_block) begin
+        if (pkt_valid && compare_go && same_block) begin
           take_intake = ~cur_done & head_ready;
         end else if (!park_pick_valid) begin
           replay_done = 1'b1;
@@ -398,7 +407,7 @@ module peeling_engine #(
         end
       end else if (!work && park_valid) begin
         replay_start = 1'b1;
-      end else if (pkt_valid && compare_ready) begin
+      end else if (pkt_valid && compare_go) begin
         if (!cur_valid) begin
           take_begin = head_ready;
         end else if (same_block) begin
@@ -424,7 +433,7 @@ module peeling_engine #(
   // Draw neighbours ahead of the intake
   // The lowest parked slot is drawn while the block still peels, so that the replay goes at intake speed.
   // A lower slot parked later, or a packet of the current block at the framer, takes the draw over.
-  assign head_draw_wanted = pkt_valid & compare_ready
+  assign head_draw_wanted = pkt_valid & compare_go
                           & (same_block & ~cur_done
                              | ~replay_active & (~cur_valid | (resync | pkt_resync | newer_block) & ~same_block & ~work));
   assign park_draw_wanted = park_pick_valid & (intake_state != INTAKE_PARK)
@@ -560,7 +569,7 @@ module peeling_engine #(
     end
   end
 
-  assign rules_go = (intake_state == INTAKE_RULES) & ~commit & ~decode_pending & ~block_started;
+  assign rules_go = (intake_state == INTAKE_RULES) & ~commit & ~decode_pending & ~rules_hold;
   assign list_full = use_plane[4];
   assign rules_list_full = |(intake_remaining & list_full);
   assign rules_redundant = ~intake_replay & ~|(intake_remaining & ~recovered);
@@ -1516,6 +1525,28 @@ module peeling_engine #(
     end
   end
 
+  // Remember a wait for the free-slot pick
+  logic pick_waited;
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      pick_waited <= 1'b0;
+    end else begin
+      pick_waited <= pick_behind;
+    end
+  end
+
+  // Allow a cancelled fold at a block end
+  // A decode cancels the intake, but a fold read captured in the decode cycle still reaches the accumulator in
+  // the next cycle, when blk_decoded is high. It is harmless because the next packet taken loads the
+  // accumulator whole and a replay does not use it.
+  logic folds_settled;
+
+  assign folds_settled = folds_idle
+                       | blk_decoded & ~fold_lookup_valid & ~fold_found_valid
+                         & ~fold_active[0] & ~fold_active[1] & ~fold_active[2]
+                         & ~fold_capture[0] & ~fold_capture[1] & ~fold_capture[2];
+
   // Count the cycles that an output read waits for its port
   logic [5:0] out_wait;
 
@@ -1556,6 +1587,14 @@ module peeling_engine #(
   parked_owned : assert property (@(posedge clk) disable iff (!rst_n)
     parked_vector == '0 || park_valid || replay_active);
 
+  // Drop for want of a slot only while no slot is free, and wait for the pick one cycle at most
+  park_drop_full : assert property (@(posedge clk) disable iff (!rst_n)
+    !(take_park && !park_accept) || free_vector == '0 || (park_valid && pkt_block != park_block));
+  no_slot_drop_full : assert property (@(posedge clk) disable iff (!rst_n)
+    !(rules_go && !rules_list_full && !rules_redundant && rules_no_slot) || free_vector == '0);
+  pick_wait_once : assert property (@(posedge clk) disable iff (!rst_n)
+    !(pick_waited && pick_behind));
+
   // Replay the lowest parked slot first, and pop only once no slot of the new block is parked
   replay_lowest : assert property (@(posedge clk) disable iff (!rst_n)
     !replay_take || (parked_vector[park_pick] && (parked_vector & ~({SLOTS{1'b1}} << park_pick)) == '0));
@@ -1570,7 +1609,7 @@ module peeling_engine #(
 
   // End a block only with no pop, walk, intake or ripple entry of it left
   block_end_idle : assert property (@(posedge clk) disable iff (!rst_n)
-    !block_end || (pop_state == POP_IDLE && intake_state == INTAKE_IDLE && ripple == '0 && folds_idle
+    !block_end || (pop_state == POP_IDLE && intake_state == INTAKE_IDLE && ripple == '0 && folds_settled
                    && units_idle && !update_valid && !list_capture && !entry_valid));
 
   // Hand a block over only after the output unit has freed the previous one
diff --git a/tb/fec_decoder_tb.sv b/tb/fec_decoder_tb.sv
index 60d00e9..30369c1 100644
--- a/tb/fec_decoder_tb.sv
+++ b/tb/fec_decoder_tb.sv
@@ -24,7 +24,7 @@ module fec_decoder_tb;
   localparam logic [6:0] REG_STATUS = 7'h04;
   localparam logic [6:0] REG_COUNTERS = 7'h10;
   localparam logic [6:0] REG_DEGREE = 7'h40;
-  localparam logic [15:0] ID_VALUE = 16'hFEC1;
+  localparam logic [15:0] ID_VALUE = 16'hFEC2;
 
   // counters in register order
   localparam int COUNTERS = 12;
@@ -119,6 +119,7 @@ module fec_decoder_tb;
   // run state
   string test_name = "";
   string case_dir = "";
+  string case_root = "";
   int error_count = 0;
   string first_error = "";
   bit monitors_on = 1'b0;
@@ -318,11 +319,12 @@ module fec_decoder_tb;
   bit tready_hold = 1'b0;
   bit tready_always = 1'b1;
   bit tready_force = 1'b0;
+  int tready_credit = 0;
   logic [15:0] tready_lfsr = 16'hACE1;
 
   task automatic drive_tready();
     tready_lfsr = {tready_lfsr[14:0], tready_lfsr[15] ^ tready_lfsr[13] ^ tready_lfsr[12] ^ tready_lfsr[10]};
-    if (tready_force)
+    if (tready_force || tready_credit > 0)
       m_axis_tready = 1'b1;
     else if (tready_hold)
       m_axis_tready = 1'b0;
@@ -491,6 +493,8 @@ module fec_decoder_tb;
         end
         if (m_axis_tvalid && m_axis_tready) begin
           axis_pending = 1'b0;
+          if (tready_credit > 0)
+            tready_credit--;
           take_word(m_axis_tdata, m_axis_tlast, m_axis_tuser);
         end else if (m_axis_tvalid) begin
           axis_pending = 1'b1;
@@ -1020,7 +1024,10 @@ module fec_decoder_tb;
 
   initial begin
     forever begin
-      wait (scheduled_go);
+      // Sleep on changes of the flag. This simulator resumes a process that
+      // is held in a wait on every pass of its scheduler.
+      while (!scheduled_go)
+        @(scheduled_go);
       scheduled_go = 1'b0;
       @(posedge ring_clk);
       repeat (scheduled_delay) @(posedge ring_clk);
@@ -1088,6 +1095,48 @@ module fec_decoder_tb;
     table_read_check("degree table after ring and core resets");
   endtask
 
+  // Reconnection bounds after a ring reset alone, at several core_clk phases. The earliest frame
+  // has byte 0 on the 4th edge and is accepted. A read whose byte 1 comes on the 14th edge must
+  // still find that request busy, and one whose byte 1 comes on the 15th must return its result.
+  localparam int RING_FIRST_FRAME_EDGE = 4;
+  localparam int RING_LAST_BUSY_EDGE = 14;
+
+  task automatic ring_read_from_edge(input int first_edge, output logic [15:0] read_data,
+                                     output logic [7:0] status, output bit whole);
+    if (ring_edges > first_edge - 2)
+      error($sformatf("case error: ring edge %0d already passed for a frame from edge %0d", ring_edges, first_edge));
+    while (ring_edges < first_edge - 2) begin
+      @(posedge ring_clk);
+      #0.5;
+    end
+    ring_access(1'b0, REG_ID, 16'h0, 0, read_data, status, whole);
+  endtask
+
+  task automatic ring_reconnect_bounds();
+    logic [15:0] read_data;
+    logic [7:0] status;
+    bit whole;
+    progress("ring: reconnection bounds after a ring reset");
+    for (int step = 0; step < 6; step++) begin
+      for (int second = RING_LAST_BUSY_EDGE; second <= RING_LAST_BUSY_EDGE + 1; second++) begin
+        repeat (step + 3) @(posedge ring_clk);
+        ring_reset_pulse(4);
+        ring_read_from_edge(RING_FIRST_FRAME_EDGE, read_data, status, whole);
+        if (!whole || status != 8'h01)
+          error($sformatf("ring reset: the read with byte 0 on edge %0d came back %0s with status 0x%02h, expected accepted",
+                          RING_FIRST_FRAME_EDGE, whole ? "whole" : "cut", status));
+        ring_read_from_edge(second - 1, read_data, status, whole);
+        if (second == RING_LAST_BUSY_EDGE && (!whole || status != 8'h04))
+          error($sformatf("ring reset: the read with byte 1 on edge %0d returned status 0x%02h, expected busy",
+                          second, status));
+        if (second > RING_LAST_BUSY_EDGE && (!whole || status != 8'h03 || read_data != ID_VALUE))
+          error($sformatf("ring reset: the read with byte 1 on edge %0d returned 0x%04h with status 0x%02h, expected ID accepted with read data",
+                          second, read_data, status));
+        repeat (RING_GAP) @(posedge ring_clk);
+      end
+    end
+  endtask
+
   // In test mode the reset synchronisers are bypassed, so the ring stage
   // forwards from the first edge after ring_rst_n rises.
   task automatic ring_test_mode_check();
@@ -1263,7 +1312,7 @@ module fec_decoder_tb;
     kind = int'(argument[23:20]);
     counter = int'(argument[19:16]);
     value = longint'(argument[15:0]);
-    if (counter >= COUNTERS || !(kind inside {1, 2, 3, 4})) begin
+    if (counter >= COUNTERS || !(kind inside {1, 2, 3, 4, 5})) begin
       error($sformatf("case error: counter check 0x%06h at line %0d", argument, line));
       return;
     end
@@ -1281,6 +1330,9 @@ module fec_decoder_tb;
       4: if (seen != recorded_counters[counter])
            error($sformatf("%s changed from %0d to %0d by line %0d, where it must hold", counter_name[counter],
                            recorded_counters[counter], seen, line));
+      5: if (seen != recorded_counters[counter] + value)
+           error($sformatf("%s grew from %0d to %0d by line %0d, expected exactly %0d more", counter_name[counter],
+                           recorded_counters[counter], seen, line, value));
     endcase
     progress($sformatf("counter check at line %0d: %s %0d", line, counter_name[counter], seen));
   endtask
@@ -1353,7 +1405,7 @@ module fec_decoder_tb;
           counter_check(action[23:0], line);
         join_none
       end
-      8'h10, 8'h11, 8'h12, 8'h13, 8'h14: begin
+      8'h10, 8'h11, 8'h12, 8'h13, 8'h14, 8'h15: begin
         review_event(action, line);
       end
       default: begin
@@ -1716,9 +1768,12 @@ module fec_decoder_tb;
   bit side_figure = 1'b0;
 
   initial begin
-    wait (side_start);
+    // Sleep on changes, not in a wait, which this simulator polls
+    while (!side_start)
+      @(side_start);
     if (side_figure || test_name == "ring") begin
-      wait (window_open || stream_done);
+      while (!(window_open || stream_done))
+        @(window_open or stream_done);
       ring_lock();
       if (side_figure) begin
         progress("figure window opens");
@@ -1795,7 +1850,10 @@ module fec_decoder_tb;
     end
     if (!$value$plusargs("period_ns=%f", core_period))
       core_period = 12.66;
-    case_dir = {"tests/cases/", test_name};
+    // Read the cases of a patched copy when its runs give their folder
+    if (!$value$plusargs("cases=%s", case_root))
+      case_root = "tests/cases";
+    case_dir = {case_root, "/", test_name};
     figure_run = test_name == "workload" || test_name == "workload_high";
     tready_always = figure_run;
     if (!(test_name inside {"workload", "workload_high", "erasures", "stop_restart", "reset_rx", "reset_core",
@@ -1833,6 +1891,7 @@ module fec_decoder_tb;
       ring_register_checks();
     end
     if (test_name == "reset_ring") begin
+      ring_reconnect_bounds();
       ring_core_reset_sweep();
       ring_reset_sweep();
     end
diff --git a/tb/regress_tb.sv b/tb/regress_tb.sv
index a5ae889..010f682 100644
--- a/tb/regress_tb.sv
+++ b/tb/regress_tb.sv
@@ -22,7 +22,7 @@ module regress_tb;
   localparam logic [6:0] REG_STATUS = 7'h04;
   localparam logic [6:0] REG_COUNTERS = 7'h10;
   localparam logic [6:0] REG_DEGREE = 7'h40;
-  localparam logic [15:0] ID_VALUE = 16'hFEC1;
+  localparam logic [15:0] ID_VALUE = 16'hFEC2;
 
   // counters in register order
   localparam int DI_BUSY = 0;
diff --git a/tb/review_cases.svh b/tb/review_cases.svh
index e8d828e..13434db 100644
--- a/tb/review_cases.svh
+++ b/tb/review_cases.svh
@@ -147,7 +147,9 @@
 
   initial begin
     forever begin
-      wait (sweep_go);
+      // Sleep on changes, not in a wait, which this simulator polls
+      while (!sweep_go)
+        @(sweep_go);
       sweep_go = 1'b0;
       @(posedge ring_clk);
       repeat (sweep_delay) @(posedge ring_clk);
@@ -219,7 +221,24 @@
   endtask
 
   // ---------------------------------------------------------------------------
-  // Event codes 10 to 14
+  // Host words on demand while tready is held low
+
+  // The output unit reads one word for each word that the host takes from a full
+  // output path, so eight words free exactly one slot.
+  task automatic host_take_words(input int words, input int nanoseconds, input int line);
+    if (!tready_hold)
+      error($sformatf("case error: host words at line %0d while tready is not held low", line));
+    progress($sformatf("host to take %0d words %0d ns after line %0d", words, nanoseconds, line));
+    fork
+      begin
+        #(nanoseconds);
+        tready_credit += words;
+      end
+    join_none
+  endtask
+
+  // ---------------------------------------------------------------------------
+  // Event codes 10 to 15
 
   task automatic review_event(input logic [31:0] action, input int line);
     case (action[31:24])
@@ -228,6 +247,7 @@
       8'h12: hold_at_source(int'(action[15:0]), int'(action[23:16]), line);
       8'h13: release_armed_hold(line);
       8'h14: ring_reset_fine_sweep(line);
+      8'h15: host_take_words(int'(action[23:16]), int'(action[15:0]), line);
       default: error($sformatf("case error: unknown event 0x%08h at line %0d", action, line));
     endcase
   endtask
