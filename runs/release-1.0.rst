Release 1.0
===========

Release 1.0 of fec_decoder is the design and flow of commit 0572c28: the
RTL, constraints, flow scripts, hand-off views and sign-off configuration
that the runs below read. Later commits change only documents, ``runs/`` and
the mutant proof script, which no build stage and no sign-off check reads.

Two runs make the release, both on commit 0572c28 and one build:

* Run final-5: ``make signoff`` from a clean checkout (a new clone, an empty
  build folder, 8 threads): every stage from synthesis to GDS, the hand-off
  views, the sign-off with ``--record``, and the project's own scripts.
* Run rel-2: ``signoff run signoff/fec_decoder.toml --release`` on run
  final-5's finished build, in a second checkout of commit 0572c28, begun
  when ``make signoff`` had built the views and so beside its sign-off.

Both give SIGNOFF PASS. The release bars of the installed sign-off command
run every check, and nothing may be open. The project's own clock report is
not one of its checks, and it stays open (see Open below).

Run final-5: make signoff
-------------------------

Command, in a new clone of commit 0572c28 with ``build/`` a link to an empty
folder::

    SIGNOFF_RECORD=1 make signoff THREADS=8

The run took 21,137 s (5.9 hours) from the start of synthesis to the end of
the last own script; the sign-off itself took 3,984 s. Placement, the tree,
routing and the repair stage read the same files as run final-4's, and the
final netlist and DEF are byte for byte those of run final-4, so run
final-4's netlist regression (``runs/regression.rst``) ran on this netlist.
``--record`` wrote the same figures to ``runs/signoff.csv`` as before, so the
file is unchanged. The sign-off's lines:

::

    signoff 1.6d: fec_decoder (block, sky130hd)
    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    PASS  rebuilt      6 of 6 items passed, 2 s
    PASS  design       14 of 14 items passed, 5 s
    PASS  size         2 of 2 items passed, 27 s
    PASS  structure    7 of 7 items passed, 88 s
    PASS  bench        18 of 18 items passed, 110 s
    PASS  equiv        6 of 6 items passed, 235 s
    PASS  placement    4 of 4 items passed, 346 s
    PASS  coverage     3 of 3 items passed, 347 s
    PASS  crossings    9 of 9 items passed, 604 s
    PASS  grid         7 of 7 items passed, 628 s
    PASS  gatesim      24 of 24 items passed, 668 s
    PASS  antenna      1 of 1 items passed, 764 s
    PASS  macros       11 of 11 items passed, 884 s
    PASS  mutants      2 of 2 items passed, 895 s
    PASS  parasitics   3 of 3 items passed, 1027 s
    PASS  electrical   19 of 19 items passed, 1028 s
    PASS  slack        48 of 48 items passed, 1040 s
    PASS  corners      12 of 12 items passed, 1126 s
    PASS  power        6 of 6 items passed, 1208 s
    PASS  constrained  19 of 19 items passed, 1376 s
    PASS  clocks       19 of 19 items passed, 1376 s
    PASS  exceptions   3 of 3 items passed, 1376 s
    PASS  sdc          23 of 23 items passed, 1376 s
    PASS  rtl          6 of 6 items passed, 1463 s
    PASS  ir           2 of 2 items passed, 1572 s
    PASS  routing      6 of 6 items passed, 1644 s
    PASS  lvs          11 of 11 items passed, 2442 s
    PASS  drc          3 of 3 items passed, 3968 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        3 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS fec_decoder: 30 passed; not applicable: frozen, levels, faults, record

``make signoff`` then ran the project's scripts; it exits non-zero because
the clock report fails:

==============  ======  =====================================================
Script          Result  Figures
==============  ======  =====================================================
views           pass    built in 977 s; the rebuilt check above equals them
scan_shift      pass    10,489 flops shifted for 10,489 scan flops; 389 ones
                        for the flops that set, 816 unknowns for the 816
                        flops without reset
xcheck          pass    no unknown on a control output; 64.5 s of simulation
clock_report    FAIL    core_clk and ring_clk, see below
outline         pass    frozen outline, macros as planned, chains of 874 and
                        875 flops
==============  ======  =====================================================

Figures
~~~~~~~

=================================  ==========================================
Figure                             Run final-5
=================================  ==========================================
Setup, func                        +0.223 ns at ss, +2.54 ns at tt, +3.50 ns at ff
Hold, func                         +0.151 / +0.157 / +0.082 ns at ss / tt / ff
Setup, shift                       +13.13 ns at ss
Hold, shift                        +0.418 / +0.157 / +0.082 ns at ss / tt / ff
Recovery, removal                  +5.19 ns recovery at ss, removal +0.145 ns
                                   at ff (func) and +0.217 ns at ff (shift)
Slew and capacitance               no pin over its limit; worst SRAM address
                                   slew 0.640 ns and data output 22.6 fF at ss
Static IR drop                     0.313% (5.63 mV) on VPWR, 0.304% on VGND
LVS                                595,030 instances, 86,590 nets, 102 ports
                                   compared, clean
DRC                                236 KLayout rules, no marker
Routing                            0 violations, 6.474 m of wire
Power                              137.95 mW
Bench                              79.95 core cycles a packet (79.97 in the
                                   worst run); twelve runs in 63 s
Coverage                           99.56% lines, 98.91% branches
Mutants                            26 of 30, 19 of 20 in control
Cells                              67,353 in synthesis (63,281 without
                                   buffers and ties); 89,822 placed
                                   instances (595,030 with fill and decap)
Die                                6,909,611 um2
=================================  ==========================================

Worst paths
~~~~~~~~~~~

From run rel-2's report of the same build (``-v`` prints passed items):

::

    recovery/func/ss_100C_1v60: 5.1917 ns (at least 0), u_core_reset.stage_2_reg/Q to u_peeling_engine.g_fields[0].degree[89]_reg/RESET_B
    setup/func/ss_100C_1v60: 0.22343 ns (at least 0), u_peeling_engine.update_onehot[87]_reg/Q to u_peeling_engine.g_fields[0].degree[22]_reg/D
    output_setup/func/ss_100C_1v60: 5.23 ns (at least 0), u_stop_control.core_stop_ack_reg/Q to core_stop_ack
    removal/func/ss_100C_1v60: 0.51624 ns (at least 0), u_core_reset.stage_2_reg/Q to u_peeling_engine.g_fields[3].degree[1]_reg/RESET_B
    hold/func/ss_100C_1v60: 0.15125 ns (at least 0), rx_data[1] to u_ingress.port_data[1]_reg/D
    output_hold/func/ss_100C_1v60: 0.8476 ns (at least 0), u_register_ring.ring_out_strobe_reg/Q to ring_out_strobe
    recovery/func/ff_n40C_1v95: 9.784 ns (at least 0), u_core_reset.stage_2_reg/Q to u_peeling_engine.g_fields[0].degree[89]_reg/RESET_B
    setup/func/ff_n40C_1v95: 3.4989 ns (at least 0), u_peeling_engine.g_symbol[0].u_symbol.macro/dout1[29] to u_peeling_engine.g_symbol[0].u_symbol.macro/din0[29]
    output_setup/func/ff_n40C_1v95: 6.5848 ns (at least 0), u_stop_control.core_stop_ack_reg/Q to core_stop_ack
    removal/func/ff_n40C_1v95: 0.14461 ns (at least 0), u_core_reset.stage_2_reg/Q to u_peeling_engine.g_fields[3].degree[1]_reg/RESET_B
    hold/func/ff_n40C_1v95: 0.082082 ns (at least 0), u_peeling_engine.g_fields[5].degree[58]_reg/Q to u_output_unit.current_slot[4]_reg/SCD
    output_hold/func/ff_n40C_1v95: 0.24827 ns (at least 0), u_register_ring.ring_out_strobe_reg/Q to ring_out_strobe
    recovery/shift/ss_100C_1v60: 19.156 ns (at least 0), core_rst_n to u_peeling_engine.g_fields[0].degree[89]_reg/RESET_B
    setup/shift/ss_100C_1v60: 13.126 ns (at least 0), u_peeling_engine.g_symbol[0].u_symbol.macro/dout1[30] to u_peeling_engine.g_symbol[0].u_symbol.macro/din0[30]
    output_setup/shift/ss_100C_1v60: 23.286 ns (at least 0), u_output_unit.u_fifo.g_entry[15].entry[19]_reg/Q to scan_out[11]
    removal/shift/ss_100C_1v60: 0.62176 ns (at least 0), ring_rst_n to u_register_ring.result_capture[3]_reg/RESET_B
    hold/shift/ss_100C_1v60: 0.41845 ns (at least 0), u_peeling_engine.walk_age[3]_reg/Q to u_peeling_engine.g_unit[1].u_unit.g_entry[0].slot[3]_reg/SCD
    output_hold/shift/ss_100C_1v60: 0.58329 ns (at least 0), u_output_unit.m_axis_tdata[29]_reg/Q to m_axis_tdata[29]
    recovery/shift/ff_n40C_1v95: 24.068 ns (at least 0), core_rst_n to u_peeling_engine.g_fields[0].degree[89]_reg/RESET_B
    setup/shift/ff_n40C_1v95: 16.349 ns (at least 0), u_peeling_engine.g_symbol[0].u_symbol.macro/dout1[29] to u_peeling_engine.g_symbol[0].u_symbol.macro/din0[29]
    output_setup/shift/ff_n40C_1v95: 25.54 ns (at least 0), u_output_unit.u_fifo.g_entry[15].entry[19]_reg/Q to scan_out[11]
    removal/shift/ff_n40C_1v95: 0.21652 ns (at least 0), ring_rst_n to u_register_ring.result_capture[3]_reg/RESET_B
    hold/shift/ff_n40C_1v95: 0.082082 ns (at least 0), u_peeling_engine.g_fields[5].degree[58]_reg/Q to u_output_unit.current_slot[4]_reg/SCD
    output_hold/shift/ff_n40C_1v95: 0.1432 ns (at least 0), u_output_unit.m_axis_tdata[29]_reg/Q to m_axis_tdata[29]

The worst setup path at ss runs from the peeling engine's update one-hot to
a degree field; at ff the worst setup is the half-cycle SRAM read of the
symbol store, whose figure rests on the macro's typical-only view.

Clock report
~~~~~~~~~~~~

``scripts/clock_report.tcl`` on the final database with the extracted
parasitics:

::

    FAIL core_clk  ss_100C_1v60  sinks  9982  skew  1.824 ns (limit 0.6)  insertion  4.881 ns (limit 3.5)  earliest  2.766 ns
    FAIL core_clk  ff_n40C_1v95  sinks  9982  skew  0.638 ns (limit 0.6)  insertion  1.753 ns (limit 3.5)  earliest  1.009 ns
    PASS rx_clk    ss_100C_1v60  sinks   341  skew  0.279 ns (limit 0.6)  insertion  3.723 ns (limit 4.0)  earliest  3.117 ns
    PASS rx_clk    ff_n40C_1v95  sinks   341  skew  0.100 ns (limit 0.6)  insertion  1.386 ns (limit 4.0)  earliest  1.163 ns
    PASS host_clk  ss_100C_1v60  sinks   104  skew  0.281 ns (limit 0.6)  insertion  3.490 ns (limit 4.0)  earliest  2.903 ns
    PASS host_clk  ff_n40C_1v95  sinks   104  skew  0.106 ns (limit 0.6)  insertion  1.297 ns (limit 4.0)  earliest  1.077 ns
    FAIL ring_clk  ss_100C_1v60  sinks    90  skew  0.681 ns (limit 0.6)  insertion  3.863 ns (limit 4.0)  earliest  2.879 ns
    PASS ring_clk  ff_n40C_1v95  sinks    90  skew  0.228 ns (limit 0.6)  insertion  1.407 ns (limit 4.0)  earliest  1.067 ns

Run rel-2: the release bars
---------------------------

Command, in a second checkout of commit 0572c28 whose build folder is run
final-5's build::

    signoff run signoff/fec_decoder.toml --release -j 4 --out <own folder> -v

It took 4,564 s, beside run final-5's sign-off. The tool's lines:

::

    signoff 1.6d: fec_decoder (block, sky130hd)
    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      6 of 6 items passed, 0 s
    PASS  design       14 of 14 items passed, 5 s
    PASS  size         2 of 2 items passed, 68 s
    PASS  structure    7 of 7 items passed, 146 s
    PASS  crossings    9 of 9 items passed, 784 s
    PASS  bench        18 of 18 items passed, 936 s
    PASS  antenna      1 of 1 items passed, 978 s
    PASS  equiv        6 of 6 items passed, 1165 s
    PASS  coverage     3 of 3 items passed, 1194 s
    PASS  placement    4 of 4 items passed, 1633 s
    PASS  grid         7 of 7 items passed, 1936 s
    PASS  parasitics   3 of 3 items passed, 2182 s
    PASS  electrical   19 of 19 items passed, 2182 s
    PASS  slack        48 of 48 items passed, 2185 s
    PASS  corners      12 of 12 items passed, 2186 s
    PASS  power        6 of 6 items passed, 2324 s
    PASS  lvs          11 of 11 items passed, 2796 s
    PASS  clocks       19 of 19 items passed, 2939 s
    PASS  sdc          23 of 23 items passed, 2939 s
    PASS  exceptions   3 of 3 items passed, 2939 s
    PASS  constrained  19 of 19 items passed, 2939 s
    PASS  macros       11 of 11 items passed, 3243 s
    PASS  ir           2 of 2 items passed, 3340 s
    PASS  routing      6 of 6 items passed, 3412 s
    PASS  gatesim      24 of 24 items passed, 3692 s
    PASS  rtl          6 of 6 items passed, 3845 s
    PASS  drc          3 of 3 items passed, 4110 s
    PASS  mutants      2 of 2 items passed, 4546 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        3 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS fec_decoder: 31 passed; not applicable: frozen, levels, faults

With ``--release`` the record check compares every figure of the run with
``runs/signoff.csv`` (16 items, all within their tolerance).

Run rel-1: the release bars on run final-4's build
--------------------------------------------------

Before run final-5 ended, the release bars ran once on run final-4's build
(its final netlist and DEF equal run final-5's), with the same result.

Command, in a checkout of commit 0572c28 whose build folder is run final-4's
finished build (its views equal the committed ones, as the ``rebuilt`` check
shows)::

    signoff run signoff/fec_decoder.toml --release -j 4 --out <own folder> -v

Placement and the tree stage of run final-5 ran beside it, so the run took
4,470 s and the twelve bench runs 70 s. The tool's lines:

::

    signoff 1.6d: fec_decoder (block, sky130hd)
    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    PASS  rebuilt      6 of 6 items passed, 0 s
    PASS  design       14 of 14 items passed, 4 s
    PASS  size         2 of 2 items passed, 26 s
    PASS  structure    7 of 7 items passed, 69 s
    PASS  equiv        6 of 6 items passed, 241 s
    PASS  crossings    9 of 9 items passed, 571 s
    PASS  antenna      1 of 1 items passed, 654 s
    PASS  grid         7 of 7 items passed, 919 s
    PASS  coverage     3 of 3 items passed, 967 s
    PASS  bench        18 of 18 items passed, 1033 s
    PASS  placement    4 of 4 items passed, 1880 s
    PASS  power        6 of 6 items passed, 2273 s
    PASS  macros       11 of 11 items passed, 2336 s
    PASS  lvs          11 of 11 items passed, 2577 s
    PASS  electrical   19 of 19 items passed, 2761 s
    PASS  parasitics   3 of 3 items passed, 2762 s
    PASS  slack        48 of 48 items passed, 2766 s
    PASS  corners      12 of 12 items passed, 2767 s
    PASS  sdc          23 of 23 items passed, 3192 s
    PASS  constrained  19 of 19 items passed, 3192 s
    PASS  exceptions   3 of 3 items passed, 3192 s
    PASS  clocks       19 of 19 items passed, 3192 s
    PASS  routing      6 of 6 items passed, 3405 s
    PASS  gatesim      24 of 24 items passed, 3422 s
    PASS  ir           2 of 2 items passed, 3511 s
    PASS  drc          3 of 3 items passed, 3750 s
    PASS  rtl          6 of 6 items passed, 3956 s
    PASS  mutants      2 of 2 items passed, 4470 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        3 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS fec_decoder: 31 passed; not applicable: frozen, levels, faults

Its figures equal run final-5's, and its record check passed too.

The mutant check's five survivors are answered in the verification plan
(section Mutant proofs and section Known weaknesses): four are proved
equivalent by ``make prove-mutants``; the ring synchroniser's first stage,
whose mutant reconnects one ring cycle earlier after a ring reset, has no
test, because the interface specification bounds that reconnection only from
above.

Open
----

* The project's clock report: core_clk skew 1.82 ns and insertion 4.88 ns at
  ss against 0.6 ns and 3.5 ns, ring_clk skew 0.68 ns at ss. The latest
  core_clk sinks are gated flops (the framer's first packet buffer at 4.55 ns
  and the slot registers of one peeling unit at 4.88 ns at ss), the earliest
  peeling engine field flops at 3.06 ns. The ring_clk
  figure comes from one clock gate: the 16 ``result_capture`` flops behind it
  arrive at 3.85 ns at ss, and the ungated register ring flops nearest the
  pin at 3.18 ns. The tree stage hangs and pads the clock gates of core_clk
  only, so that gate's branch is not balanced against its free branches.
* The twelve bench runs took 63 s in run final-5 and 63 s in run rel-2,
  each with the other run's checks beside it, over the 40 s target (34.9 s in
  run final-1 on an idle machine).
