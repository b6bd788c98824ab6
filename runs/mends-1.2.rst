Release 1.2 mends: a host reset behind a held last word, and full slots
=======================================================================

Release 1.2 takes ECO 1's fix of design review row R19 into the source
(``runs/eco-1.rst``) and mends two decoder defects found at the ports of that
source. Both are laid out with it in one run of the flow.

Host reset behind a held last word
----------------------------------

The host took every word of block A up to its tlast word and held
``m_axis_tready`` low there while block B decoded. The output unit had
already taken B from the engine, read its header and first words into its
buffer and the output FIFO, and freed the slots of the sources it had read.
A host reset then moved the core side from READ to DRAIN, which abandoned
B: the engine freed the rest of its output slots, and B was never sent.
The interface specification (section Resets) loses only the block being
sent and sends the next decoded block whole.

The core side now takes a block only when its own buffer and the output FIFO
are empty and the host side presents no word (``port_idle``, a host-side
flop passed to core_clk through a two-flop synchroniser, one stage shorter
than the read pointer's path). No word of a later block waits behind a held
tlast word, so a host reset can abandon only the block at the port. The RTL
asserts that the host side reads no FIFO word while a tlast word is
presented (``tlast_alone``); with the old take condition that assertion
fails in the backpressure and limits runs. The next block's header now
follows a taken tlast word after 7 to 10 host cycles.

Full slots
----------

Rule 3 of the specification (section Taking a packet) dropped every packet of
the current block as no slot while no slot was free. Once every slot held a
pending symbol that did not peel, no slot was freed again, and the block
could only fail when a newer block came. The model of the old rule, packets
taken one at a time, left 43 of 1,000 random blocks at K = 128 undecoded with
the default table and 70 of 1,000 with the high table, however many packets
followed.

A drop for want of a slot now restarts the block's peel (specification,
section Peel restart, and design review row R25). Once the block has no
work, every pending slot is freed and every use count cleared, and the
recovered sources keep their holding slots. The framer packet waits until
then, and the drop rules wait while no slot is free and the block still
peels, so that the model, which peels at once, makes the same drops. With the
restart, the model decodes all 1,000 random blocks in each of the four
settings (K = 96 and 128, default and high table), with a restart in 0.3% to
7.0% of them.

Bench runs
----------

The new directed cases are in the reset_host run (block 0702 behind 0701's
held tlast word, and block 0703's held header) and in the limits run (block
0C09, whose 213 random packets fill every slot with two sources recovered,
followed by 192 more, and block 0C0A, 192 degree-two packets that never peel
followed by two rounds of degree-one packets). They were run with
``signoff run signoff/fec_decoder.toml --only lock,design,bench``.

On the RTL of commit cee8f3f (release 1.1 with ECO 1's change), both runs
fail::

  ERROR 1492397.7 ns [reset_host]: block 0x0702 (entry 2) must appear but block 0x0703 came first
  [1492.4 us] m_axis_tvalid rose 6170 host cycles after host reset release, word 0x00000703
  ERROR 3842513.3 ns [limits]: FAILED changed from 3 to 4 by line 118354, where it must hold
  ERROR 3847713.3 ns [limits]: DECODED grew from 6 to 6 by line 118354, expected exactly 2 more
  [3858.1 us] counter check at line 118354: NO_SLOT 337
  ERROR 4458113.3 ns [limits]: block 0x0c09 (entry 6) must appear but never did
  ERROR 4458113.3 ns [limits]: block 0x0c0a (entry 7) must appear but never did
  FAIL  bench        16 of 18 items passed, 47 s

On commit 3e2a2a7, with both mends, every run passes::

  [1369.3 us] m_axis_tvalid rose 16 host cycles after host reset release, word 0x00000702
  [1387.4 us] block 0x0702 complete, entry 2 (must), 0 mismatching words, 1 blocks so far
  [3603.1 us] block 0x0c09 complete, entry 6 (must), 0 mismatching words, 7 blocks so far
  [4004.2 us] block 0x0c0a complete, entry 7 (must), 0 mismatching words, 8 blocks so far
  [4127.6 us] counter check at line 128114: NO_SLOT 15
  PASS  bench        18 of 18 items passed, 75 s
  figures: bench_cycles_per_packet=79.95

================================  ===============  ===============
Figure                            cee8f3f          3e2a2a7
================================  ===============  ===============
Bench items passed                16 of 18         18 of 18
Limits run: NO_SLOT, LIST         337, 105         15, 29
Limits run: DECODED, FAILED       6, 4             8, 3
Workload, core cycles a packet    79.95            79.95
================================  ===============  ===============

Not checked
-----------

* The bench builds the block at K = 96, so the full-slot case runs there,
  where it is rare (about one block in 300 to 700). K = 128 is checked only
  in the model.
* Block 0C0A uses packets of the default table whose draws name one or two
  sources, not a table of degrees 1 and 2 written over the ring, because the
  limits run keeps the default table.
* The held-header case has failed only as a consequence of the held
  last word case, never for its own reason.
* A peel restart during a replay is checked in the model only.
* The 7 to 10 host cycles between a taken tlast word and the next header
  come from a unit testbench and a derivation, and the bench does not
  measure them.
