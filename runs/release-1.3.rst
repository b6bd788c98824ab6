Release 1.3
===========

Release 1.3 of fec_decoder is the design, flow and committed views of commit
75d3891. Its RTL is that of commit 57e6792, and its layout is run final-15's,
the flow of commit ee001f1 from an empty build folder. Commit c8b34e0
committed the views built from run final-15's final database and the figures
that its sign-off recorded in ``signoff.csv``. Later commits change only
documents, ``runs/`` and the integration notes' pin table script, which no
build stage and no sign-off check reads.

Release 1.3 is handed off without being signed off. Its sign-off is open on
the mutant check alone, whose pending row is a fault of the command, and the
release goes on from the best routed database, which is run final-15's.

Two runs make the release:

* Run final-15: the flow of commit ee001f1 from an empty build folder on
  8 threads (``make cts``, ``make route``, ``make final``, then
  ``SIGNOFF_RECORD=1 make signoff``), with the views committed afterwards
  (``final-15.rst``).
* Run rel-6: ``signoff run signoff/fec_decoder.toml --release -j 8 --out OUT
  -v`` on run final-15's finished build, in a new clone of commit 75d3891
  whose ``build/`` links to run final-15's, alone on the machine. It took
  2,385 s (10.2 GB peak).

Results
-------

Run rel-6's lines (notes and items left out)::

    signoff 1.6d: fec_decoder (block, sky130hd)
    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      6 of 6 items passed, 0 s
    PASS  design       14 of 14 items passed, 3 s
    PASS  size         2 of 2 items passed, 14 s
    PASS  structure    7 of 7 items passed, 40 s
    PASS  bench        18 of 18 items passed, 62 s
    PASS  crossings    9 of 9 items passed, 186 s
    PASS  coverage     3 of 3 items passed, 196 s
    PASS  equiv        6 of 6 items passed, 271 s
    PASS  antenna      1 of 1 items passed, 577 s
    PASS  placement    4 of 4 items passed, 597 s
    PASS  grid         7 of 7 items passed, 636 s
    PASS  parasitics   3 of 3 items passed, 702 s
    PASS  electrical   19 of 19 items passed, 702 s
    PASS  corners      12 of 12 items passed, 703 s
    PASS  slack        48 of 48 items passed, 704 s
    PASS  power        6 of 6 items passed, 728 s
    PASS  clocks       19 of 19 items passed, 1049 s
    PASS  constrained  19 of 19 items passed, 1049 s
    PASS  sdc          23 of 23 items passed, 1050 s
    PASS  exceptions   3 of 3 items passed, 1050 s
    PASS  macros       11 of 11 items passed, 1056 s
    PASS  gatesim      24 of 24 items passed, 1366 s
    PASS  lvs          11 of 11 items passed, 1367 s
    PASS  routing      6 of 6 items passed, 1371 s
    PASS  ir           2 of 2 items passed, 1420 s
    PASS  rtl          6 of 6 items passed, 1452 s
    FAIL  mutants      1 of 2 items passed, 1790 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (2 others proved equivalent, 1 set aside) [open: tool: ...]
            pass control: 95 % (at least 70), 19 of 20 caught (0 others proved equivalent)
    PASS  drc          3 of 3 items passed, 2372 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        3 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF FAIL fec_decoder (not signed off): 30 passed; failed: mutants; not applicable: frozen, levels, faults

Every check passes except the mutant check, which fails because the release
bars allow nothing open. Its survivors are those of run final-15 and of the
earlier runs of this RTL (5, 13, 18, 29 and 30, and 101 in control). The
rebuilt check found the six committed views equal to those built from run
final-15's database, and the record check found the 14 recorded figures
equal to its own. The twelve bench runs took 49 s together.

The project's own scripts passed on the same build in run final-15: the
views (equal to the committed views after they were copied), the scan shift
(10,493 flops through twelve chains of 874 and 875), the four-state run, the
clock report (every domain at ss and ff), the outline check and the antenna
check with the flow's cell views (0 nets).

Changes from release 1.2
------------------------

Release 1.3 changes the peeling engine's list-full rule (design review rows
R32 and R33). A block whose open sources all had full edge lists while slots
were free took no packet again in release 1.2 and never decoded. The
flow repairs antennas with a copy of the kit's cell LEF without the diode's
gate area and buffers gates that diodes cannot protect, and the abstract's
pins carry antenna areas. The ``ID`` register reads ``0xFEC3``.

=======================  ==============  =================  =================
Figure                   Limit           Release 1.2        Release 1.3
                                         (run final-11)     (run final-15)
=======================  ==============  =================  =================
Setup slack, func, ss    0 ns            +0.324 ns          +0.326 ns
Hold slack, func, ff     0 ns            +0.101 ns          +0.092 ns
Hold slack, shift, ff    0 ns            +0.051 ns          +0.058 ns
core_clk skew, ss / ff   0.6 ns          0.530 / 0.212 ns   0.503 / 0.201 ns
core_clk insertion, ss   3.5 ns          3.440 ns           3.384 ns
Antenna nets, flow LEF   0               not known          0
Wire length              --              6.179 m            6.092 m
Cells in synthesis       at most 72,000  68,140             67,819
Scan flops               --              10,493             10,493
Placed instances         --              89,840             90,452
Utilization              --              52.52%             52.53%
Static IR drop, VPWR     3%              0.334% (6.02 mV)   0.333% (5.99 mV)
Power                    --              145.78 mW          145.63 mW
=======================  ==============  =================  =================

For integration, the pins and outline are those of release 1.2. The abstract
adds antenna areas to the pins, and the timing models, constraint views and
clock insertion figures are new.

Open
----

* Mutants: 25 of 30 against 26, open on its tool row (the command's own
  proof of survivor 30 ends undecided at its CPU limit), so the release is
  not signed off. Mutant 13 of the register ring has no test and no proof.
* Neither antenna check counts metal inside the SRAMs, and run final-15's GDS
  has not been measured with it.
* ``make regress`` has not been run on run final-15's netlist.
* The routing stage of run final-15 ran twice, so no single uninterrupted
  ``make signoff`` made the release.
* The twelve bench runs took 49 s against the 40 s target.
