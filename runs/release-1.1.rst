Release 1.1
===========

Release 1.1 of fec_decoder is the design and flow of commit 94353f0. Its RTL,
testbench, constraints and sign-off configuration are those of release 1.0
(commit 0572c28). The tree stage, the repair stage on the routed wires and the
committed timing models and constraint views are new, and ``signoff/pending``,
which listed the clock report in release 1.0, is removed. The mutant proof
script also proves mutant 100 equivalent (commit 582c2ea). Later commits, up to
fad1dc3, change only documents and ``runs/``, which no build stage and no
sign-off check reads.

Two runs make the release, both on commit 94353f0 and one build:

* Run final-7: ``make signoff`` from a clean checkout (a new clone, an empty
  build folder, 14 threads, recorded with ``--record``). It builds every stage
  from synthesis to GDS and the hand-off views, runs the sign-off and then the
  project's scripts.
* Run rel-3: ``signoff run signoff/fec_decoder.toml --release`` on run
  final-7's finished build, in a second checkout of 94353f0, begun four
  minutes into run final-7's sign-off.

Both give SIGNOFF PASS, and the project's four scripts pass on the final
database, the clock report among them. Release 1.0 went out with that clock
report failing on core_clk and ring_clk. ``final-7.rst`` holds the full lines
of both runs, their stage times and worst paths.

Results
-------

The verdicts of the two runs:

::

    SIGNOFF PASS fec_decoder: 30 passed; not applicable: frozen, levels, faults, record
    SIGNOFF PASS fec_decoder: 31 passed; not applicable: frozen, levels, faults

The first line is run final-7's, the second run rel-3's. With ``--release``
the record check compared the 14 figures that run final-7 wrote to
``signoff.csv`` with its own and found each equal.

The project's scripts in run final-7:

==============  ======  =====================================================
Script          Result  Figures
==============  ======  =====================================================
views           pass    built and equal to the committed views
scan_shift      pass    10,489 flops shifted through the twelve chains
xcheck          pass    no unknown on a control output
clock_report    pass    every domain at ss and ff
outline         pass    frozen outline, macros as planned
==============  ======  =====================================================

The clock report's lines for the two clocks that failed in release 1.0:

::

    PASS core_clk  ss_100C_1v60  sinks  9982  skew  0.433 ns (limit 0.6)  insertion  3.466 ns (limit 3.5)  earliest  2.745 ns
    PASS core_clk  ff_n40C_1v95  sinks  9982  skew  0.179 ns (limit 0.6)  insertion  1.357 ns (limit 3.5)  earliest  1.066 ns
    PASS ring_clk  ss_100C_1v60  sinks    90  skew  0.383 ns (limit 0.6)  insertion  3.224 ns (limit 4.0)  earliest  2.571 ns
    PASS ring_clk  ff_n40C_1v95  sinks    90  skew  0.125 ns (limit 0.6)  insertion  1.188 ns (limit 4.0)  earliest  0.961 ns
    clock_report: every domain meets its skew and insertion targets

Run final-7's final netlist, DEF and database equal those of trial round-3
byte for byte, and its GDS differs from round-3's only in date stamps. The
reset sweep and stop-restart regression passed on that netlist
(``regression.rst``).

Changes from release 1.0
------------------------

In release 1.0 the tree stage hung each clock gate on the tree builder's flop
tree, and balanced gated branches on core_clk only. Run final-5 gave core_clk
1.824 ns of skew and 4.881 ns of insertion at ss, and ring_clk 0.681 ns of
skew, against 0.6 ns and 3.5 ns. The four trees are now built by script
(``flow/clock_tree.tcl``, commits 823366f and 78eb855). Each group of up to
eight nearby registers gets its own driver, a copy of its clock gate or a
clkbuf_4, and every driver sits at one depth under levels of clkinv_16, which
take half the delay of the builder's clkbuf_16. Bottom inverters with slow
leaf edges hand leaves to their neighbours, and the small clocks get three
levels (physical plan, section Clock trees).

Trial tree-4 routed the new trees and ended at 1.017 ns of core_clk skew and
4.050 ns of insertion at ss. The late pins were registers behind gate copies
whose clock inputs the repair stage had sharpened with a clkbuf_4 in series.
Commit 8b29be7 sharpens register clock pins only, and repairs nets from 90%
of the slew limit, which clears the SRAM data input that tree-4 left at
0.7563 ns. Run final-6, a clean ``make signoff`` of 8b29be7, then passed the
clock report in every domain but failed the sign-off on two checks. The
committed views were still release 1.0's, and 25 pins reached 0.888 ns of
slew at ss on two buffers that the second repair round had added and no round
extracted. Commit 197c79c runs a third repair round (``ECO_ROUNDS = 3``) and
commits the views of trial round-3, which is that third round on run
final-6's database (physical plan, section Repair on the routed wires).

=======================  ==============  =================  =================
Figure                   Limit           Release 1.0        Release 1.1
                                         (run final-5)      (run final-7)
=======================  ==============  =================  =================
Setup slack, func, ss    0 ns            +0.223 ns          +0.159 ns
Hold slack, func, ff     0 ns            +0.082 ns          +0.087 ns
Hold slack, shift, ff    0 ns            +0.082 ns          +0.020 ns
core_clk skew, ss / ff   0.6 ns          1.824 / 0.638 ns   0.433 / 0.179 ns
core_clk insertion, ss   3.5 ns          4.881 ns           3.466 ns
ring_clk skew, ss        0.6 ns          0.681 ns           0.383 ns
Clock report             every domain    FAIL               pass
Wire length              --              6.474 m            6.552 m
Cells in synthesis       at most 72,000  67,353             67,353
Placed instances         --              89,822             91,294
Utilization              --              52.40%             52.63%
Static IR drop, VPWR     3%              0.313% (5.63 mV)   0.337% (6.07 mV)
Power                    --              137.95 mW          146.41 mW
=======================  ==============  =================  =================

Setup at ss lost 64 ps, and its worst path still starts at the peeling
engine's update one-hot. The least hold margin is now the scan input port
into the first flop of chain 3, in shift at ff. The IR drop rose with the
power.

For integration, the abstract of release 1.1 equals that of release 1.0. The
timing models and the constraint views differ, because the new trees move
every clock figure of the models (one core_clk arc at ss went from 4.561 ns in
run final-5's views to 3.139 ns in run final-6's). You must take the views of
this release together with its GDS.

Open
----

* The twelve bench runs took 59 s in run final-7's sign-off and 61 s in run
  rel-3, each with other checks beside them, against the 40 s target (34.9 s
  in run final-1, ``bench_runtime.rst``).
* core_clk's latest sink at ss lies 34 ps inside its 3.5 ns insertion limit.
* The ring synchroniser's surviving mutant has no test and no proof
  (verification plan, section Known weaknesses).
* Design review row R19 (minor). The free-slot pick is registered, and in the
  cycle after the output unit frees a slot it still shows the free slots of
  the cycle before. A packet of a newer block parked in that cycle can take
  another slot than the lowest free one, or be dropped as PARK for want of a
  slot while the freed slot stands free. The current block's intake has the
  same one-cycle lag. No test covers it. Release 1.2, in preparation, is an
  ECO on the database of release 1.1 that is to fix R19.
* Design review rows R20, R22 and R23, also minor and from the review of the
  parking change, are open as well (design review, section Second review).

The RTL scenarios of the regression were not run again for this release,
because the RTL and the cases are unchanged since run final-4's checkout.
