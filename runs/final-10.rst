Runs final-8 to final-10: release 1.2's layout
==============================================

Release 1.2's RTL (commit 3e2a2a7) is laid out by the flow of release 1.1 on
the frozen outline, in a new clone with ``build/`` a link to an empty folder,
with ``make final THREADS=12``. Runs final-8 and final-9 stopped in the
placement stage, and each stop led to a change of ``flow/place.tcl``.

Run final-8: buffered synchronizer
----------------------------------

Synthesis gave 68,140 cells by the sign-off's count (68,150 in the synthesis
summary), and the scan stage 10,493 scan flops. Placement stopped in the
scan stitch after global placement::

    Synchronizer first stages: 98
    Error: place.tcl, 55 scan: synchronizer first stage u_output_unit.port_idle_sync.stage_1_reg has no second stage that only it feeds

The output unit's new idle synchronizer has its first stage's source, the
host-side ``port_idle`` flop, near the east port, and its second stage feeds
the take logic beside the peeling engine. The timing-driven placer pulled the
two stages apart, and the repair inside global placement buffered the wire
between them. The same global placement, repeated with a report after it,
showed the stages 496 um apart with a ``buf_2`` between them::

    DEBUG u_output_unit.port_idle_sync.stage_1_reg at 3003862 809940
    DEBUG u_output_unit.port_idle_sync.stage_2_reg at 2507882 846067
    DEBUG load place48643 A sky130_fd_sc_hd__buf_2 at 2780933 814516

A buffer between the stages takes settling time from the first stage and
breaks the rule that a first stage feeds only its second. The placement now
holds the nets between synchronizer stages from repair during global
placement and its repair, and moves a first stage that lies more than 20 um
from its second beside it before legalization (physical plan, section Scan).

Run final-9: held nets refused the stitch
-----------------------------------------

With the nets held, four first stages were moved, and the stitch then
stopped::

    Synchronizer stage u_output_unit.port_idle_sync.stage_1_reg moved beside u_output_unit.port_idle_sync.stage_2_reg
    Synchronizer first stages moved: 4
    [ERROR ODB-0373] Attempt to connect iterm to dont_touch net u_ingress.fifo.g_wr_gray_sync\[0\].wr_gray_bit_sync.stage_1

The stitch connects each second stage's scan input to the net between the
stages. The nets are now released while the stitch runs and held again after
it, and released before the placement is saved, since the later stages'
antenna repair would be refused in the same way. A stitch of the scan
database with the release in place gave twelve chains of 874 or 875 flops
(10,493 in all) and 128 synchronizer flops in 54 synchronizers that feed only
their own next stage.

Run final-10
------------

Run final-10 is ``make final THREADS=12`` of commit 53c1d21 in the same
clone, from the synthesis, floorplan and scan databases of run final-8, which
the change does not touch. Global placement left four first stages more than
20 um from their second stages, and they were moved beside them::

    Synchronizer stage u_ingress.fifo.g_wr_gray_sync\[3\].wr_gray_bit_sync.stage_1_reg moved beside u_ingress.fifo.g_wr_gray_sync\[3\].wr_gray_bit_sync.stage_2_reg
    Synchronizer stage u_ingress.fifo.g_wr_gray_sync\[4\].wr_gray_bit_sync.stage_1_reg moved beside u_ingress.fifo.g_wr_gray_sync\[4\].wr_gray_bit_sync.stage_2_reg
    Synchronizer stage u_output_unit.port_idle_sync.stage_1_reg moved beside u_output_unit.port_idle_sync.stage_2_reg
    Synchronizer stage u_output_unit.u_fifo.up_sync.stage_1_reg moved beside u_output_unit.u_fifo.up_sync.stage_2_reg
    Synchronizer stages checked: 100 flops in 40 synchronizers feed only their own next stage
    Scan chains: 12, flops 10493, lockup latches 14

Stage figures, with the flow's own timing reports (slow corner ss_100C_1v60,
fast corner ff_n40C_1v95, func mode; hold at ff):

==========================  ========  ========  ========  ===================
Stage                       Time (s)  Setup     Hold      Notes
==========================  ========  ========  ========  ===================
placement                   2,636     -0.444    +0.124    ideal clocks, 51%
                                                          utilization
tree stage                  893       +0.363    +0.101    after its repair;
                                                          core_clk 2.61 to
                                                          3.37 ns at ss
routing, at global route    --        -0.719    +0.081    0 overflow
routing, after its repair   --        +0.298    +0.081    global-route
                                                          parasitics
routing, total              2,502     --        --        0 violations,
                                                          6.178 m of wire
routed, extracted           --        +0.241    +0.062    before the repair
                                                          rounds
repair round 2, extracted   --        +0.301    +0.101    round 1 added 4 hold
                                                          buffers and 12
                                                          diodes
repair round 3, extracted   --        +0.300    +0.101    6.179 m of wire
final stage                 227       +0.324    +0.101    53% utilization
==========================  ========  ========  ========  ===================

Placement's worst path at ss runs from the walk's target register
(``update_onehot``) through the degree update into a slot's degree field,
and the tree stage's setup repair clears it.

From the start of placement to the end of the final stage the run took
about 10,700 s at 12 threads, about 4,300 s of it in the antenna rounds after
routing and the three repair rounds.

The project's scripts on the final database and netlist, and the four-state
run on the RTL in the main checkout:

==============  ======  =====================================================
Script          Result  Figures
==============  ======  =====================================================
clock_report    pass    core_clk 0.530 ns skew and 3.440 ns insertion at ss
                        (limits 0.6 and 3.5 ns), 0.212 and 1.348 ns at ff
scan_shift      pass    10,493 flops shifted for 10,493 scan flops
outline         pass    frozen outline, macros as planned, chains of 874 and
                        875 flops
xcheck          pass    no unknown on a control output
views           pass    built and checked; the abstract equals release 1.1's
==============  ======  =====================================================

Clock report of run final-10::

    PASS core_clk  ss_100C_1v60  sinks  9988  skew  0.530 ns (limit 0.6)  insertion  3.440 ns (limit 3.5)  earliest  2.633 ns
    PASS core_clk  ff_n40C_1v95  sinks  9988  skew  0.212 ns (limit 0.6)  insertion  1.348 ns (limit 3.5)  earliest  1.028 ns
    PASS rx_clk    ss_100C_1v60  sinks   341  skew  0.175 ns (limit 0.6)  insertion  2.925 ns (limit 4.0)  earliest  2.488 ns
    PASS rx_clk    ff_n40C_1v95  sinks   341  skew  0.058 ns (limit 0.6)  insertion  1.102 ns (limit 4.0)  earliest  0.944 ns
    PASS host_clk  ss_100C_1v60  sinks   105  skew  0.190 ns (limit 0.6)  insertion  3.075 ns (limit 4.0)  earliest  2.610 ns
    PASS host_clk  ff_n40C_1v95  sinks   105  skew  0.069 ns (limit 0.6)  insertion  1.148 ns (limit 4.0)  earliest  0.976 ns
    PASS ring_clk  ss_100C_1v60  sinks    93  skew  0.263 ns (limit 0.6)  insertion  3.152 ns (limit 4.0)  earliest  2.614 ns
    PASS ring_clk  ff_n40C_1v95  sinks    93  skew  0.094 ns (limit 0.6)  insertion  1.165 ns (limit 4.0)  earliest  0.968 ns
    clock_report: every domain meets its skew and insertion targets

Sign-off, not finished
----------------------

``signoff run signoff/fec_decoder.toml`` was started on the final database
beside the views, without ``--record``. Its lines (notes left out)::

    N/A   lock         there is no ../shared/lock, so nothing was compared
    ERROR rebuilt      0 of 1 items passed, 0 s
            error run: rebuilt.built: there is no file build/views/lef/*.lef
    PASS  design       14 of 14 items passed, 3 s
    PASS  size         2 of 2 items passed, 19 s
    PASS  structure    7 of 7 items passed, 77 s
    PASS  bench        18 of 18 items passed, 91 s
    PASS  equiv        6 of 6 items passed, 217 s
    PASS  crossings    9 of 9 items passed, 232 s
    PASS  coverage     3 of 3 items passed, 308 s
    PASS  antenna      1 of 1 items passed, 322 s
    PASS  placement    4 of 4 items passed, 364 s
    PASS  grid         7 of 7 items passed, 626 s
    PASS  parasitics   3 of 3 items passed, 922 s
    PASS  electrical   19 of 19 items passed, 925 s
    PASS  macros       11 of 11 items passed, 931 s
    PASS  gatesim      24 of 24 items passed, 932 s
    PASS  slack        48 of 48 items passed, 940 s
    PASS  corners      12 of 12 items passed, 944 s
    PASS  power        6 of 6 items passed, 950 s
    PASS  mutants      2 of 2 items passed, 1037 s
    PASS  constrained  19 of 19 items passed, 1134 s
    PASS  clocks       19 of 19 items passed, 1134 s
    PASS  sdc          23 of 23 items passed, 1134 s
    PASS  exceptions   3 of 3 items passed, 1134 s
    PASS  rtl          6 of 6 items passed, 1155 s
    PASS  ir           2 of 2 items passed, 1236 s
    PASS  routing      6 of 6 items passed, 1400 s
    PASS  lvs          11 of 11 items passed, 1924 s
    PASS  drc          3 of 3 items passed, 3516 s
    PASS  goals        3 of 3 items passed, 0 s
    FAIL  record       14 of 16 items passed, 0 s
            fail excepted_endpoints: 10171, recorded as 10127 (within 0.02)
            fail wire_length_um: 6.1792e+06, recorded as 6.5517e+06 (within 1.31e+05)
    figures: bench_cycles_per_packet=79.95 synth_cells=68140 die_area_um2=6.9096e+06 core_area_um2=6.7921e+06 cell_area_um2=8.9676e+05 wire_length_um=6.1792e+06 power_mw=145.78 period_ns=12.66 setup_slack_ns=0.32442 hold_slack_ns=0.05125 timed_endpoints=58250 exceptions=25 excepted_endpoints=10171 max_delays_ns=12.66
    SIGNOFF FAIL fec_decoder (not signed off): 28 passed; failed: rebuilt, record; not applicable: lock, frozen, levels, faults

The rebuilt check ran before the views were built. Once they were, they
were committed (a8c1d15), and ``signoff run --only rebuilt`` in the clone at
that commit passed (6 of 6 items). The record check compares with release
1.1's recorded figures: release 1.2 has 5.7% less wire and 44 more excepted
endpoints (its new synchronizer and flops), so its figures must be recorded
with ``--record``. The lock check found no locked limits because the clone
lay outside the project's folder; a run from a checkout beside the locked
limits compares them.

Not checked in this run: the lock (as above), the release bars, and the
regression on the final netlist. Run final-11, one ``SIGNOFF_RECORD=1 make
signoff`` from a checkout beside the locked limits, rebuilt this layout byte
for byte and signed it off, and run rel-4 passed the release bars on it
(``final-11.rst``).
