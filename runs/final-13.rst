Run final-13: release 1.3's layout
==================================

Run final-13 is ``SIGNOFF_RECORD=1 make signoff THREADS=12`` of commit
57e6792 in the clone of run final-12, with ``build/`` emptied first. Commit
57e6792 holds the list-full change of design review row R32 with the stale
check of a pop in its check cycle (``final-12.rst``). The flow ran from
synthesis to the final stage unchanged. The sign-off step was stopped as
the views began, because the committed views were still release 1.2's. The
views were then built on the final database (``make views``) and committed
(commit 976df12), the clone was brought to that commit, whose flow inputs
equal those of 57e6792, and ``SIGNOFF_RECORD=1 bash scripts/signoff_all``
ran on the same build. Beside it ran the reset sweep and stop-restart
regression on the final netlist (``regression.rst``).

==========================  =========  =====================================
Stage                       Time (s)   Result
==========================  =========  =====================================
synthesis                   144        67,829 cells in its summary
scan, floorplan             21         frozen outline, 12 chains
placement                   2,727      -0.627 ns, TNS -99.0 ns on 451
                                       endpoints
tree stage                  970        -0.891 ns after the tree, +0.324 ns
                                       after its repair
routing                     2,326      +0.279 ns at global route after
                                       repair, 0 violations
antenna rounds and repair   about      269 antenna nets to 0 in two rounds,
stage                       3,430      then three repair rounds
final stage                 241        GDS, netlist, DEF and extraction;
                                       setup +0.341 ns at ss, hold +0.096
                                       ns at ff on its extraction
views                       about      built, and every timing model within
                            1,150      0.01 ps of the layout at all 132 port
                                       checks of each corner
sign-off                    3,449      SIGNOFF FAIL, 27 passed
own scripts                 374        all four pass
==========================  =========  =====================================

The flow took 9,957 s from the start of synthesis to the end of the final
stage. Placement is 1.15 ns better than run final-12's and 0.18 ns worse
than run final-10's, and the worst paths now run from the slot states
through the block decisions to the use counts and the intake's source
vector. The tree stage's repair closed them as it closed release 1.2's:

============================  ==========  ==========  ==========
ss_100C_1v60, core_clk        final-10    final-12    final-13
============================  ==========  ==========  ==========
placement                     -0.444 ns   -1.782 ns   -0.627 ns
failing endpoints             133         1,027       451
after the tree                -0.449 ns   -2.094 ns   -0.891 ns
after the tree's repair       +0.363 ns   stopped     +0.324 ns
global route, repaired        +0.298 ns   --          +0.279 ns
final extraction              +0.324 ns   --          +0.341 ns
============================  ==========  ==========  ==========

The abstract equals release 1.2's, so the outline and the pins are
unchanged. The project's clock report gives core_clk 0.493 ns of skew and
3.378 ns of insertion at ss (0.530 and 3.440 ns in release 1.2), and every
domain meets its targets. The scan shift passes through 10,493 flops in
chains of 874 and 875.

The sign-off failed two checks, which are the next work, and the mutant
check is open on its tool row (``signoff/pending``). The crossings check's
pattern for the ingress FIFO's Gray-pointer synchroniser also matches the
output FIFO's ``wr_binary[4]`` register of this netlist. One symbol SRAM
address pin has 0.877 ns of slew at ss, over the 0.75 ns limit, which the
repair rounds left. The recorded figures were not committed, because the
run did not pass. The crossings configuration now names the register as
this synthesis does (commit 216318f), and ``signoff run --only crossings``
on this build then passed 9 of 9 items. The slew miss needs a repair of
that net on the routed database. The sign-off's lines (its notes left out)::

    signoff 1.6d: fec_decoder (block, sky130hd); logs in /var/cache/fec_decoder/s28/rel13_build/signoff/fec_decoder
    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    PASS  rebuilt      6 of 6 items passed, 0 s
    PASS  design       14 of 14 items passed, 3 s
    PASS  size         2 of 2 items passed, 20 s
    PASS  structure    7 of 7 items passed, 71 s
    PASS  bench        18 of 18 items passed, 89 s
    PASS  equiv        6 of 6 items passed, 218 s
    PASS  coverage     3 of 3 items passed, 322 s
    PASS  antenna      1 of 1 items passed, 366 s
    FAIL  crossings    8 of 9 items passed, 489 s
            fail synchroniser/u_ingress.fifo.wr_gray[*]_reg: u_output_unit.u_fifo.wr_binary[4]_reg: matches no crossing that an earlier entry has not taken; see crossings/crossings.tsv (an input that the SDC times as synchronous counts once from names it)
    PASS  placement    4 of 4 items passed, 634 s
    PASS  power        6 of 6 items passed, 1020 s
    PASS  grid         7 of 7 items passed, 1058 s
    PASS  gatesim      24 of 24 items passed, 1093 s
    PASS  parasitics   3 of 3 items passed, 1164 s
    FAIL  electrical   17 of 19 items passed, 1165 s
            fail slew/func/ss_100C_1v60: 1 pins over; worst u_peeling_engine.g_symbol[1].u_symbol.macro/addr1[5] 0.8767 ns (at most 0.75)
            fail slew/shift/ss_100C_1v60: 1 pins over; worst u_peeling_engine.g_symbol[1].u_symbol.macro/addr1[5] 0.8767 ns (at most 0.75)
    PASS  slack        48 of 48 items passed, 1169 s
    PASS  macros       11 of 11 items passed, 1170 s
    PASS  corners      12 of 12 items passed, 1170 s
    OPEN  mutants      1 of 2 items passed, 1268 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (2 others proved equivalent, 1 set aside); see /var/cache/fec_decoder/s28/rel13_build/signoff/fec_decoder/mutants/mutants.csv [open: tool: 25 of 30 caught. Survivor 30 ('~pick_recovered' stuck at 1 in pick_append) only adds edge-list writes and use counts for recovered sources, which nothing reads; the command's own proof of it stops undecided at its 20 s CPU limit, which patience does not raise. make prove-mutants proves it equivalent (proof 30a).]
    PASS  rtl          6 of 6 items passed, 1356 s
    PASS  constrained  19 of 19 items passed, 1441 s
    PASS  clocks       19 of 19 items passed, 1441 s
    PASS  sdc          23 of 23 items passed, 1441 s
    PASS  exceptions   3 of 3 items passed, 1441 s
    PASS  ir           2 of 2 items passed, 1507 s
    PASS  routing      6 of 6 items passed, 1631 s
    PASS  lvs          11 of 11 items passed, 2065 s
    PASS  drc          3 of 3 items passed, 3437 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        3 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    figures: bench_cycles_per_packet=79.95 synth_cells=67819 die_area_um2=6.9096e+06 core_area_um2=6.7921e+06 cell_area_um2=8.9411e+05 wire_length_um=6.0872e+06 power_mw=145.63 period_ns=12.66 setup_slack_ns=0.34073 hold_slack_ns=0.057946 timed_endpoints=58189 exceptions=25 excepted_endpoints=10209 max_delays_ns=12.66
    SIGNOFF FAIL fec_decoder (not signed off): 27 passed; failed: crossings, electrical; open: mutants; not applicable: frozen, levels, faults, record
