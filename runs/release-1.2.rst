Release 1.2
===========

Release 1.2 of fec_decoder is commit 01ccaed. Its RTL is that of commit
3e2a2a7, its flow that of commit 53c1d21 (release 1.1's, with placement that
keeps synchronizer stages together), and its committed hand-off views those
of commit a8c1d15. Commit 01ccaed adds to commit 954fb99 only the figures
that run final-11 recorded in ``runs/signoff.csv``. ECO 1's scripts, patch
and configuration stay in ``eco/``, outside the build and CI, and run at
commit a412ce1.

Two runs make the release:

* Run final-11: ``SIGNOFF_RECORD=1 make signoff THREADS=12`` of commit
  954fb99 from a clean checkout (a new clone beside the locked limits, an
  empty build folder). It builds every stage from synthesis to GDS and the
  hand-off views, runs the sign-off with ``--record`` and the project's
  scripts.
* Run rel-4: ``signoff run signoff/fec_decoder.toml --release -j 8`` on run
  final-11's finished build, in a new clone of commit 01ccaed, after run
  final-11 had ended.

``final-11.rst`` holds the full lines of both runs, their stage times and
worst paths.

Results
-------

The verdicts of the two runs:

::

    SIGNOFF PASS fec_decoder: 30 passed; not applicable: frozen, levels, faults, record
    SIGNOFF PASS fec_decoder: 31 passed; not applicable: frozen, levels, faults

The first line is run final-11's, the second run rel-4's. With ``--release``
the record check compared the 14 figures that run final-11 wrote to
``signoff.csv`` with its own and found each within its bound, and the lock
check compared the locked limits.

The project's scripts in run final-11 all pass: the views (built, and equal
to the committed views byte for byte), the scan shift (10,493 flops through
twelve chains of 874 and 875), the four-state run, the clock report (every
domain at ss and ff) and the outline check. The reset sweep and stop-restart
regression pass on the RTL and on the final netlist (``regression.rst``).

Changes from release 1.1
------------------------

Release 1.2 changes the RTL of the peeling engine and the output unit
(``mends-1.2.rst``, ``eco-1.rst``): a packet is no longer dropped for want of
a slot in the cycle after a slot was freed (design review row R19), a host
reset no longer loses the decoded block queued behind a held last word, and
a drop for want of a slot restarts the block's peel (row R25). The ID
register reads 0xFEC2. The output unit's new idle synchronizer led to the
placement change (``final-10.rst``).

=======================  ==============  =================  =================
Figure                   Limit           Release 1.1        Release 1.2
                                         (run final-7)      (run final-11)
=======================  ==============  =================  =================
Setup slack, func, ss    0 ns            +0.159 ns          +0.324 ns
Hold slack, func, ff     0 ns            +0.087 ns          +0.101 ns
Hold slack, shift, ff    0 ns            +0.020 ns          +0.051 ns
core_clk skew, ss / ff   0.6 ns          0.433 / 0.179 ns   0.530 / 0.212 ns
core_clk insertion, ss   3.5 ns          3.466 ns           3.440 ns
ring_clk skew, ss        0.6 ns          0.383 ns           0.263 ns
Clock report             every domain    pass               pass
Wire length              --              6.552 m            6.179 m
Cells in synthesis       at most 72,000  67,353             68,140
Scan flops               --              10,489             10,493
Placed instances         --              91,294             89,840
Utilization              --              52.63%             52.52%
Static IR drop, VPWR     3%              0.337% (6.07 mV)   0.334% (6.02 mV)
Power                    --              146.41 mW          145.78 mW
=======================  ==============  =================  =================

Setup at ss gained 165 ps, and its worst path is now the symbol store's
half-cycle read into its own write data, no longer the peeling engine's
update one-hot. core_clk's skew at ss rose by 97 ps and stays 70 ps inside
its limit; its latest sink lies 60 ps inside the insertion limit (34 ps in
release 1.1).

For integration, the abstract of release 1.2 equals that of releases 1.0 and
1.1. The timing models and the constraint views differ, and the integration
notes' offset and clock insertion tables are release 1.2's. You must take
the views of this release together with its GDS.

Open
----

* The twelve bench runs took 58 s in run final-11's sign-off and
  54 s in run rel-4, each with other checks beside them, against the
  40 s target (``bench_runtime.rst``).
* The register ring's surviving mutant 13 has no test and no proof
  (verification plan, section Known weaknesses).
* Design review rows R20 and R21 are open, R22 is fixed in its assertion
  with no run reaching the case, and R30 is accepted with its reason
  (design review).
* Full edge lists can still stop a block with a degree table outside the
  covered range (specification, section Decoded blocks).
* CI takes 47 to 52 minutes against its 20 minute aim, nearly all of it in
  global placement.
