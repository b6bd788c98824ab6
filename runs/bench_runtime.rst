Testbench runtime and the limits run
====================================

The first complete testbench passed eleven of its twelve runs on the
integrated RTL. The twelve runs took 225 s together under ``signoff run
--only design,bench``, against a budget of 40 s, and ``limits`` failed.

Limits run
----------

The tool's line was::

    fail run/test=limits: BENCH FAIL: 2 errors in run limits, first: 1432257.7 ns:
    block 0x0c02 (entry 1) must appear but block 0x0c03 came first

Block 0x0c01 of the case exhausts the slots on purpose, and the decoder
counted 19 packets dropped for no slot where the model expects 18. The
free-slot flag and pick are registered, so in the cycle after the block change
they still showed the ended block's full slots. The first packet of block
0x0c02, which makes its block current, was then dropped with 192 slots free.
That packet was an edge of the block's spanning tree, so the cascade stopped at
127 of 128 sources and the block ended undecoded once block 0x0c03 had parked.
This broke rule 3 of the specification's "Taking a packet", which applies to
the new block's slots. The engine now holds the drop rules back for one cycle
after a block change, and the run gives NO_SLOT 18, LIST 4, PARK 12, DECODED 3
and FAILED 1, as the model expects.

Runtime
-------

A profile of the workload run put two thirds of the time in the peeling
engine. Its per-slot fields were read by loops of about 2,500 bit operations
over 192 slots, and 192 per-slot clock gates each formed a clock domain of the
simulator. The engine now keeps the slot fields as bit planes and gates the
degree and index fields in groups of 16 slots with a write select per slot. A
lockstep comparison of the old and new engine over nine unit cases, at K = 128
and K = 96, found no difference at any output or SRAM pin.

=========================  ======  =====
Figure                     Before  After
=========================  ======  =====
workload run alone (s)     14.1    4.1
twelve runs, signoff (s)   225     67
engine area, yosys (um2)   316476  336558
=========================  ======  =====

The write selects add 6% to the engine's area and one mux level to the
degree-counter loop. The twelve runs still exceed the 40 s budget. The remaining
time goes mostly to the per-entry clock gates of the register ring, the
deinterleaver pointers and the FIFOs, and to the simulator's scheduler, which
grows with the number of gated clocks.
