Run final-14: release 1.3's layout with repeaters on long SRAM routes
======================================================================

Run final-14 lays out release 1.3's RTL (commit 57e6792) again from run
final-13's tree-stage database, with the repair stage of commit 0f2fb98.
Run final-13's sign-off had failed electrical on one pin: a buf_16 drove the
read address pin ``addr1[5]`` of the symbol SRAM ``g_symbol[1]`` through
1,422 um of route, 660 um of it on met1 along the SRAM's top edge, with
0.877 ns of slew at ss against 0.75 ns. Its three repair rounds had left it
so: upsizing had no larger size, the pin buffer leaves buffer drivers to
repair_design, and repair_design judged the wire by its own estimate. The
repair stage now puts a buf_8 halfway along the routed path of such a net
(physical plan, section Repair on the routed wires), and starts each time
from the routing stage's copy of the database, so that the stage repeats
when it runs again.

Synthesis, floorplan, scan, placement and the tree stage were not run
again: their inputs at commit 0f2fb98 equal those of commit 57e6792, so
their databases are run final-13's. In the main checkout at commit 0f2fb98,
``make route`` and ``make final`` ran with 8 threads on that build, then
``make views``; the views were committed (commit f349800), and
``SIGNOFF_RECORD=1 bash scripts/signoff_all`` ran on the same build. Beside
it ran ``make regress`` on the new final netlist (``regression.rst``), and
after it the release bars (below).

==========================  =========  =====================================
Stage                       Time (s)   Result
==========================  =========  =====================================
routing and antenna rounds  3,818      the same figures as run final-13's
                                       routing stage: +0.279 ns at global
                                       route after repair, 0 violations,
                                       0 antenna nets
repair stage, three rounds  about      round 1: 4 repeaters and 25 pin
                            3,490      buffers; round 2: 2 pin buffers;
                                       round 3: nothing to repair; 0
                                       routing violations, 0 antenna nets
final stage                 248        setup +0.342 ns at ss, hold +0.096
                                       ns at ff on its extraction; no pin
                                       over a limit
views                       784        built; timing models within 0.02 ps
                                       of the layout at all 132 port checks
                                       of each corner; abstract and
                                       constraints unchanged
sign-off                    4,257      SIGNOFF OPEN, 29 passed
own scripts                 454        all four pass
==========================  =========  =====================================

Round 1 put repeaters on four nets, each driven by a buf_16 into one SRAM
pin through about 1,000 to 1,400 um of route. Their pins' slew at ss, read
with the flow's constraints and the scan pins free, on each run's final
extraction for run final-13 and on the sign-off's extraction for run
final-14:

=================================  ==========  =========  ============
Pin                                final-13    final-14   Repeater at
=================================  ==========  =========  ============
``g_symbol[1]`` ``addr1[5]``       0.877 ns    0.476 ns   (2895.2, 1256.6)
``g_symbol[0]`` ``addr1[7]``       0.676 ns    0.421 ns   (3253.6, 614.7)
``g_symbol[0]`` ``din0[16]``       0.686 ns    0.467 ns   (2546.1, 495.0)
``g_symbol[0]`` ``din0[21]``       0.681 ns    0.377 ns   (2554.8, 451.5)
=================================  ==========  =========  ============

The sign-off's electrical check gives the worst slew at ss as
0.644 ns (``g_symbol[1]`` ``addr1[3]``). Setup at ss moved from +0.341 to
+0.342 ns and hold at ff stayed at +0.096 ns in func. The project's clock
report gives core_clk 0.493 ns of skew and 3.378 ns of insertion at ss, as
in run final-13, and every domain meets its targets. The scan shift passes
through 10,493 flops in chains of 874 and 875. The reset sweep and the
stop-restart regression pass on the RTL and on this final netlist.

Every check passed except mutants, which is open on its tool row
(``signoff/pending``): the main draw catches 25 of 30, and the command's
own proof of survivor 30, which ``make prove-mutants`` proves equivalent,
stops undecided at its CPU limit. The sign-off's lines (notes left out)::

    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      6 of 6 items passed, 0 s
    PASS  design       14 of 14 items passed, 5 s
    PASS  size         2 of 2 items passed, 26 s
    PASS  structure    7 of 7 items passed, 100 s
    PASS  bench        18 of 18 items passed, 116 s
    PASS  crossings    9 of 9 items passed, 318 s
    PASS  equiv        6 of 6 items passed, 422 s
    PASS  coverage     3 of 3 items passed, 424 s
    PASS  placement    4 of 4 items passed, 459 s
    PASS  antenna      1 of 1 items passed, 511 s
    PASS  grid         7 of 7 items passed, 593 s
    PASS  parasitics   3 of 3 items passed, 1264 s
    PASS  electrical   19 of 19 items passed, 1266 s
    PASS  slack        48 of 48 items passed, 1279 s
    PASS  corners      12 of 12 items passed, 1288 s
    PASS  power        6 of 6 items passed, 1304 s
    PASS  gatesim      24 of 24 items passed, 1399 s
    PASS  macros       11 of 11 items passed, 1403 s
    OPEN  mutants      1 of 2 items passed, 1657 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (2 others proved equivalent, 1 set aside); see /var/cache/fec_decoder/s29/build/signoff/fec_decoder/mutants/mutants.csv [open: tool: 25 of 30 caught. Survivor 30 ('~pick_recovered' stuck at 1 in pick_append) only adds edge-list writes and use counts for recovered sources, which nothing reads; the command's own proof of it stops undecided at its 20 s CPU limit, which patience does not raise. make prove-mutants proves it equivalent (proof 30a).]
    PASS  constrained  19 of 19 items passed, 1672 s
    PASS  clocks       19 of 19 items passed, 1672 s
    PASS  exceptions   3 of 3 items passed, 1672 s
    PASS  sdc          23 of 23 items passed, 1673 s
    PASS  rtl          6 of 6 items passed, 1827 s
    PASS  ir           2 of 2 items passed, 1881 s
    PASS  routing      6 of 6 items passed, 2019 s
    PASS  lvs          11 of 11 items passed, 2741 s
    PASS  drc          3 of 3 items passed, 4236 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        3 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    figures: bench_cycles_per_packet=79.95 synth_cells=67819 die_area_um2=6.9096e+06 core_area_um2=6.7921e+06 cell_area_um2=8.9421e+05 wire_length_um=6.0875e+06 power_mw=145.63 period_ns=12.66 setup_slack_ns=0.34225 hold_slack_ns=0.057851 timed_endpoints=58189 exceptions=25 excepted_endpoints=10209 max_delays_ns=12.66
    SIGNOFF OPEN fec_decoder (not signed off): 29 passed; open: mutants; not applicable: frozen, levels, faults, record

The recorded figures are in ``runs/signoff.csv``. The release bars
(``signoff run signoff/fec_decoder.toml --release``, run rel-5) on the same
build, after the recorded figures were written, passed 30 checks, the record
among them (16 of 16 figures equal), and failed mutants, since at the
release bars an open item fails::

    SIGNOFF FAIL fec_decoder (not signed off): 30 passed; failed: mutants; not applicable: frozen, levels, faults

Release 1.3 is therefore not released.

The routed layout (``build/final/fec_decoder.png``, drawn by
``flow/routed_image.py``) is ``final-14_layout.png``.
