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

Polled waits
------------

The twelve runs took 49.2 to 52.0 s together in run bench-1, four repeats of
``signoff run signoff/fec_decoder.toml --only design,bench`` on commit
fad1dc3 while other jobs shared the machine. The tool's lines in the first
repeat were::

    PASS  bench        18 of 18 items passed, 57 s
            note: the runs took 51 s in all; over 40 s makes gatesim and mutants slow

The budget counts only the runs, not the Verilator build. Every run simulates
430 to 480 us a second, so its time follows the simulated length of its case
(1.15 ms in ``reset_host`` to 3.28 ms in ``backpressure``), which the case
files fix.

A callgrind profile of the first 300 us of the workload run showed that a
process held in a ``wait`` on a level is resumed on every pass of the
simulator's active region, whether or not the level has changed. The handler
of the fine ring reset sweep was resumed as often as the region itself::

      575,690,091 (22.07%)  >   ???:Vbench___024root___eval_act(Vbench___024root*) (233,945x)
       20,353,501 ( 0.78%)  >   ???:Vbench___024root___eval_initial__TOP__Vtiming__5(...) [clone .actor] (233,945x)

Three processes were held in such waits for long. The handler of scheduled
ring resets (``scheduled_go``) and the handler of the fine sweep
(``sweep_go``) wait for the whole of every run. The process of the figure
window and the snapshot check waits for ``side_start`` until the stream
starts, and then for ``window_open || stream_done`` until the window opens in
the workload and ring runs. With the three removed from a copy of the
testbench, the same 300 us took 2.44 rather than 2.61 billion instructions.

These four waits are now loops on a change of their flags, for example
``while (!scheduled_go) @(scheduled_go);``, which the simulator resumes only
when the flag changes. The other waits are short (the first cycles after a
reset, or up to 38 us for a stop of ``core_clk``) and are left as they are.
The logs of all twelve runs are identical before and after the change, apart
from the simulator's own timing lines, so every check sees the same values at
the same simulated times.

The instruction counts come from run bench-3 (each run under callgrind with
both testbenches). The wall times come from run bench-4, in which each run ran
alone, before and after in turn, three rounds, and the table gives the fastest
of the three.

===============  ===============  ==============  =========  ========
Run              Before, 10^9 Ir  After, 10^9 Ir  Before, s  After, s
===============  ===============  ==============  =========  ========
workload         13.14            12.79           3.47       3.34
workload_high    19.38            18.89           5.19       4.98
erasures         12.11            11.85           3.22       3.11
stop_restart     19.53            19.10           5.16       5.01
reset_rx         19.85            19.42           5.29       5.08
reset_core       15.53            15.18           4.12       4.10
reset_host       9.72             9.51            2.64       2.56
reset_ring       17.54            17.12           4.64       4.52
resets_together  15.16            14.83           4.07       3.87
ring             10.87            10.55           2.80       2.74
backpressure     27.64            27.04           7.37       7.12
limits           12.04            11.78           3.21       3.09
total            192.5            188.1           51.2       49.5
===============  ===============  ==============  =========  ========

The change saves 2.3% of the instructions and 3.2% of the wall time. Run
bench-2, three repeats of the sign-off command with the new testbench beside
run bench-1's repeats, gave 48.4, 48.5 and 50.0 s, against 49.2 to 52.0 s
before.

Remaining time
--------------

A profile of the whole ``reset_ring`` run with the new testbench (17.12
billion instructions) divides the time as follows.

================================================================  =====
Part                                                              Share
================================================================  =====
Design logic in the active and NBA regions                        40%
Evaluation of the triggers, 69 of them the design's gated clocks  21%
SRAM model processes (``#1`` hold, ``#3`` read) and their queues  27%
Testbench processes, of which the four clock generators 2.4%      4%
Other scheduler work                                              8%
================================================================  =====

With every port monitor and both review assertions cut from a copy, the
profiled 300 us took a further 0.8% less, so no change to the testbench alone
brings the twelve runs under 40 s. The rest of the time is the evaluation of
the frozen RTL and of the kit's SRAM models in the sign-off's build. The bench
time stays over its budget at about 49 s with other jobs on the machine. The
45 s of a quiet machine was not measured again, because no quiet machine was
available. The wall times move with the load by more than this change, so the
instruction counts are the firmer figure.

To profile a run yourself, build the bench with the sign-off's command lines
in ``bench/build.log.cmd`` and ``bench/compile.log.cmd``, changing ``--Mdir``
to a folder of your own, and run the binary from the repository's root under
``valgrind --tool=callgrind`` with ``+test=NAME +period_ns=12.66``. A run
takes about 50 times as long there.

Checks on the changed waits
---------------------------

Each changed wait leads to checks, and each was seen to fail with a fault
planted in a copy of ``rtl/register_ring.sv``.

================================================  ==========  ===============================================================================================
Fault                                             Run         First error of the path
================================================  ==========  ===============================================================================================
snapshot gate always open                         ring        register 0x10 changed from 0x7b5a to 0x81cc with no snapshot
captured write data also reset by ``ring_rst_n``  reset_ring  T[13] reads 0x0000 after a ring reset 6 cycles and 45 ns into its write, old 0xcedb, new 0xcedb
writer half connects 90 ring cycles after reset   reset_ring  ring reset sweep 0: read of ID after ring reset returned 0x0000 with status 0x04
================================================  ==========  ===============================================================================================

The first fault reaches the snapshot check through the figure window's
process, the second the fine sweep's handler, and the third the handler of
scheduled ring resets. A fourth fault, a capture bank whose gate stays open
while a request crosses to ``core_clk``, passed all twelve runs, so no run
shows that the bank must stop loading once ``request_seen`` rises.
