Run final-7 and release run rel-3
=================================

Run final-7 is one ``make signoff`` from a clean checkout of commit 94353f0,
the flow of commit 197c79c with the designed clock trees and three repair
rounds (``doc/physical_plan.rst``, sections Clock trees and Repair on the
routed wires). Run rel-3 is the installed sign-off's release bars on its
build. Commits after 94353f0 change only documents and ``runs/``, which no
build stage and no sign-off check reads.

Run final-7: make signoff of 94353f0
------------------------------------

Command, in a new clone of commit 94353f0 with ``build/`` a link to an empty
folder::

    SIGNOFF_RECORD=1 make signoff THREADS=14

The run took about 17,460 s (4.85 hours) from the start of synthesis to
the end of the last own script. Beside it ran the netlist scenarios of the
regression at the lowest scheduling priority (two simulator processes,
until early in the tree stage; ``runs/regression.rst``) and, from four
minutes into its sign-off, run rel-3.

==========================  =========  =====================================
Stage                       Time (s)   Result
==========================  =========  =====================================
synthesis                   158        67,353 cells
scan, floorplan             26         frozen outline, 12 chains
placement                   3,772      placed on the frozen outline
tree stage                  1,029      the four designed trees
routing                     2,422      0 violations
antenna rounds and repair   4,613      3 repair rounds, each with its
stage                                  antenna rounds; setup +0.179 ns at
                                       ss and hold +0.087 ns at ff on the
                                       third round's extraction
final stage                 291        GDS, netlist, DEF and extraction;
                                       setup +0.159 ns at ss, hold +0.087
                                       ns at ff on its extraction
views                       757        built; equal to the committed views
sign-off                    3,957      SIGNOFF PASS, 30 passed
own scripts                 344        all four pass
==========================  =========  =====================================

Every stage read the same files as run final-6's or trial round-3's, and the
flow repeated itself at 14 threads: the synthesis netlist and the placed and
tree databases equal run final-6's byte for byte, and the routing log equals
run final-6's line for line apart from times and memory. The final netlist,
DEF and database equal trial round-3's byte for byte. The GDS differs from
round-3's only inside its library header and its 506 structure headers,
which hold the date of writing; every other record of its 17,863,099 is
equal.

The sign-off's lines (its notes left out):

::

    signoff 1.6d: fec_decoder (block, sky130hd)
    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      6 of 6 items passed, 0 s
    PASS  design       14 of 14 items passed, 3 s
    PASS  size         2 of 2 items passed, 22 s
    PASS  structure    7 of 7 items passed, 69 s
    PASS  bench        18 of 18 items passed, 77 s
    PASS  coverage     3 of 3 items passed, 174 s
    PASS  equiv        6 of 6 items passed, 222 s
    PASS  crossings    9 of 9 items passed, 272 s
    PASS  antenna      1 of 1 items passed, 895 s
    PASS  placement    4 of 4 items passed, 919 s
    PASS  grid         7 of 7 items passed, 1058 s
    PASS  parasitics   3 of 3 items passed, 1083 s
    PASS  electrical   19 of 19 items passed, 1083 s
    PASS  slack        48 of 48 items passed, 1092 s
    PASS  corners      12 of 12 items passed, 1097 s
    PASS  mutants      2 of 2 items passed, 1244 s
    PASS  macros       11 of 11 items passed, 1336 s
    PASS  power        6 of 6 items passed, 1338 s
    PASS  rtl          6 of 6 items passed, 1424 s
    PASS  gatesim      24 of 24 items passed, 1436 s
    PASS  exceptions   3 of 3 items passed, 1461 s
    PASS  clocks       19 of 19 items passed, 1461 s
    PASS  constrained  19 of 19 items passed, 1461 s
    PASS  sdc          23 of 23 items passed, 1461 s
    PASS  routing      6 of 6 items passed, 1731 s
    PASS  ir           2 of 2 items passed, 1753 s
    PASS  lvs          11 of 11 items passed, 2394 s
    PASS  drc          3 of 3 items passed, 3938 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        3 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS fec_decoder: 30 passed; not applicable: frozen, levels, faults, record

The bench's note gives 59 s for the twelve runs, over the 40 s target,
which the tool reports and does not fail. ``--record`` wrote the run's
figures to ``runs/signoff.csv``; every one of its 14 figures equals
the value that trial round-3 recorded, so the file is unchanged.

The project's scripts:

==============  ======  =====================================================
Script          Result  Figures
==============  ======  =====================================================
views           pass    built; 132 port checks a corner, largest model
                        difference 0.357 ns at ss, 0.186 ns at tt and
                        0.121 ns at ff
scan_shift      pass    10,489 flops shifted for 10,489 scan flops; 389 ones
                        for the flops that set, 816 unknowns for the 816
                        flops without reset
xcheck          pass    no unknown on a control output; 75.8 s of simulation
clock_report    pass    every domain at ss and ff, see below
outline         pass    frozen outline, macros as planned, chains of 874 and
                        875 flops
==============  ======  =====================================================

Clock report of run final-7, on the final database with its extracted
parasitics:

::

    PASS core_clk  ss_100C_1v60  sinks  9982  skew  0.433 ns (limit 0.6)  insertion  3.466 ns (limit 3.5)  earliest  2.745 ns
    PASS core_clk  ff_n40C_1v95  sinks  9982  skew  0.179 ns (limit 0.6)  insertion  1.357 ns (limit 3.5)  earliest  1.066 ns
    PASS rx_clk    ss_100C_1v60  sinks   341  skew  0.179 ns (limit 0.6)  insertion  2.943 ns (limit 4.0)  earliest  2.501 ns
    PASS rx_clk    ff_n40C_1v95  sinks   341  skew  0.050 ns (limit 0.6)  insertion  1.096 ns (limit 4.0)  earliest  0.947 ns
    PASS host_clk  ss_100C_1v60  sinks   104  skew  0.144 ns (limit 0.6)  insertion  3.141 ns (limit 4.0)  earliest  2.712 ns
    PASS host_clk  ff_n40C_1v95  sinks   104  skew  0.056 ns (limit 0.6)  insertion  1.192 ns (limit 4.0)  earliest  1.028 ns
    PASS ring_clk  ss_100C_1v60  sinks    90  skew  0.383 ns (limit 0.6)  insertion  3.224 ns (limit 4.0)  earliest  2.571 ns
    PASS ring_clk  ff_n40C_1v95  sinks    90  skew  0.125 ns (limit 0.6)  insertion  1.188 ns (limit 4.0)  earliest  0.961 ns
    clock_report: every domain meets its skew and insertion targets

core_clk's latest pin at ss, at 3.466 ns, leaves 34 ps to the insertion
limit; the figures equal trial round-3's.

``runs/full_layout.png`` (drawn by the final stage) and
``runs/clock_tree.png`` (``make tree-picture`` on the final database) are
byte for byte the pictures drawn from run final-7's database.

Figures of run final-7, from its sign-off report:

=================================  ==========================================
Figure                             Run final-7
=================================  ==========================================
Setup, func                        +0.159 ns at ss, +2.67 ns at tt, +3.67 ns
                                   at ff
Hold, func                         +0.498 / +0.198 / +0.087 ns at ss / tt / ff
Setup, shift                       +13.18 ns at ss
Hold, shift                        +0.228 / +0.068 / +0.020 ns at ss / tt /
                                   ff (removal +0.179 ns at ss)
Recovery, removal                  +4.42 ns recovery at ss; removal +0.163 ns
                                   at ff (func) and +0.054 ns at ff (shift)
Clock-pin slew at tt               114.3 ps worst
Port skew, shift                   0.411 ns at ss
Clock figures of the sign-off      clock_latency_ns 3.055 ns and
                                   clock_skew_ns 0.661 ns; no check of the
                                   sign-off bounds them, and the skew and
                                   insertion targets are judged by the
                                   project's clock report above
Slew and capacitance               no pin over its limit
Static IR drop                     0.337% (6.07 mV)
DRC, LVS, routing                  0 DRC markers, LVS clean, 0 router
                                   violations, 6.552 m of wire, 746,689 vias
Power                              146.41 mW (clock 28.8 mW, SRAMs 99.6 mW,
                                   leakage 0.153 mW)
Bench                              79.95 core cycles a packet (79.97 in the
                                   worst run); twelve runs in 59 s
Coverage                           99.56% lines, 98.91% branches
Mutants                            26 of 30, 19 of 20 in control
Cells                              67,353 in synthesis (63,281 without
                                   buffers and ties); 91,294 placed
                                   instances, 52.63% utilization
Timed endpoints, exceptions        58,225 endpoints; 25 exceptions covering
                                   10,127 endpoints
=================================  ==========================================

Worst paths of run final-7 at ss and ff, from its sign-off report:

::

    recovery/func/ss_100C_1v60: 4.4211 ns (at least 0), u_core_reset.stage_2_reg/Q to u_output_unit.block_number[10]_reg/RESET_B
    setup/func/ss_100C_1v60: 0.15897 ns (at least 0), u_peeling_engine.update_onehot[88]_reg/Q to u_peeling_engine.state_plane[542]_reg/D
    output_setup/func/ss_100C_1v60: 5.1419 ns (at least 0), u_stop_control.core_stop_ack_reg/Q to core_stop_ack
    removal/func/ss_100C_1v60: 0.56396 ns (at least 0), u_host_reset.stage_2_reg/Q to u_output_unit.u_fifo.rd_binary[3]_reg/RESET_B
    hold/func/ss_100C_1v60: 0.49786 ns (at least 0), u_register_ring.result_capture[14]_reg/Q to u_register_ring.read_data[14]_reg/D
    output_hold/func/ss_100C_1v60: 0.96155 ns (at least 0), u_output_unit.m_axis_tuser_reg/Q to m_axis_tuser
    pulse_width/func/ss_100C_1v60: 4.8627 ns (at least 0), u_output_unit.u_fifo.g_entry[11].entry[3]_reg/CLK
    min_period/func/ss_100C_1v60: 10.704 ns (at least 0), u_deinterleaver.g_data[0].data_ram.macro/clk0
    recovery/func/ff_n40C_1v95: 9.5306 ns (at least 0), u_core_reset.stage_2_reg/Q to u_output_unit.block_number[10]_reg/RESET_B
    setup/func/ff_n40C_1v95: 3.6672 ns (at least 0), u_peeling_engine.g_symbol[0].u_symbol.macro/dout1[29] to u_peeling_engine.g_symbol[0].u_symbol.macro/din0[29]
    output_setup/func/ff_n40C_1v95: 6.5558 ns (at least 0), u_stop_control.core_stop_ack_reg/Q to core_stop_ack
    removal/func/ff_n40C_1v95: 0.16321 ns (at least 0), u_host_reset.stage_2_reg/Q to u_output_unit.u_fifo.rd_binary[3]_reg/RESET_B
    hold/func/ff_n40C_1v95: 0.08716 ns (at least 0), u_register_ring.result_capture[14]_reg/Q to u_register_ring.read_data[14]_reg/D
    output_hold/func/ff_n40C_1v95: 0.26917 ns (at least 0), u_output_unit.m_axis_tuser_reg/Q to m_axis_tuser
    pulse_width/func/ff_n40C_1v95: 5.3153 ns (at least 0), u_peeling_engine.g_symbol[0].u_symbol.macro/clk0
    min_period/func/ff_n40C_1v95: 10.704 ns (at least 0), u_deinterleaver.g_data[0].data_ram.macro/clk0
    recovery/shift/ss_100C_1v60: 19.295 ns (at least 0), core_rst_n to u_output_unit.block_number[10]_reg/RESET_B
    setup/shift/ss_100C_1v60: 13.178 ns (at least 0), u_peeling_engine.g_symbol[0].u_symbol.macro/dout1[30] to u_peeling_engine.g_symbol[0].u_symbol.macro/din0[30]
    output_setup/shift/ss_100C_1v60: 23.971 ns (at least 0), u_output_unit.u_fifo.g_entry[15].entry[19]_reg/Q to scan_out[11]
    removal/shift/ss_100C_1v60: 0.17918 ns (at least 0), core_rst_n to u_core_reset.stage_1_reg/RESET_B
    hold/shift/ss_100C_1v60: 0.22759 ns (at least 0), scan_in[3] to u_peeling_engine.g_fields[1].degree[33]_reg/SCD
    output_hold/shift/ss_100C_1v60: 0.83297 ns (at least 0), u_register_ring.ring_out_data[7]_reg/Q to ring_out_data[7]
    pulse_width/shift/ss_100C_1v60: 18.533 ns (at least 0), u_output_unit.u_fifo.g_entry[11].entry[3]_reg/CLK
    min_period/shift/ss_100C_1v60: 38.044 ns (at least 0), u_deinterleaver.g_data[0].data_ram.macro/clk0
    recovery/shift/ff_n40C_1v95: 24.141 ns (at least 0), core_rst_n to u_output_unit.block_number[10]_reg/RESET_B
    setup/shift/ff_n40C_1v95: 16.517 ns (at least 0), u_peeling_engine.g_symbol[0].u_symbol.macro/dout1[29] to u_peeling_engine.g_symbol[0].u_symbol.macro/din0[29]
    output_setup/shift/ff_n40C_1v95: 25.805 ns (at least 0), u_output_unit.u_fifo.g_entry[15].entry[19]_reg/Q to scan_out[11]
    removal/shift/ff_n40C_1v95: 0.054361 ns (at least 0), core_rst_n to u_core_reset.stage_1_reg/RESET_B
    hold/shift/ff_n40C_1v95: 0.019914 ns (at least 0), scan_in[3] to u_peeling_engine.g_fields[1].degree[33]_reg/SCD
    output_hold/shift/ff_n40C_1v95: 0.19731 ns (at least 0), u_register_ring.ring_out_data[7]_reg/Q to ring_out_data[7]
    pulse_width/shift/ff_n40C_1v95: 18.985 ns (at least 0), u_peeling_engine.g_symbol[0].u_symbol.macro/clk0
    min_period/shift/ff_n40C_1v95: 38.044 ns (at least 0), u_deinterleaver.g_data[0].data_ram.macro/clk0

The worst setup path at ss runs from the peeling engine's update one-hot
into its state plane; at ff the worst setup is the half-cycle SRAM read of
the symbol store, whose figure rests on the macro's typical-only view. The
least hold margin, +0.020 ns in shift at ff, is the scan input port into the
first flop of chain 3.

Release run rel-3
-----------------

Run rel-3 ran the release bars on run final-7's finished build, in a second
clone of commit 94353f0 whose ``build/`` links to run final-7's, from four
minutes into run final-7's sign-off, at a lower scheduling priority, with
four jobs and its own log folder::

    signoff run signoff/fec_decoder.toml --release -j 4 --out OUT -v

It took 6,262 s beside run final-7's sign-off and own scripts. Its lines
(notes and items left out):

::

    signoff 1.6d: fec_decoder (block, sky130hd)
    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    PASS  rebuilt      6 of 6 items passed, 5 s
    PASS  design       14 of 14 items passed, 11 s
    PASS  size         2 of 2 items passed, 72 s
    PASS  structure    7 of 7 items passed, 151 s
    PASS  equiv        6 of 6 items passed, 574 s
    PASS  crossings    9 of 9 items passed, 662 s
    PASS  placement    4 of 4 items passed, 700 s
    PASS  grid         7 of 7 items passed, 1030 s
    PASS  bench        18 of 18 items passed, 1034 s
    PASS  antenna      1 of 1 items passed, 1162 s
    PASS  coverage     3 of 3 items passed, 1488 s
    PASS  power        6 of 6 items passed, 2439 s
    PASS  parasitics   3 of 3 items passed, 2967 s
    PASS  electrical   19 of 19 items passed, 2968 s
    PASS  slack        48 of 48 items passed, 2970 s
    PASS  corners      12 of 12 items passed, 2974 s
    PASS  lvs          11 of 11 items passed, 3022 s
    PASS  clocks       19 of 19 items passed, 3591 s
    PASS  sdc          23 of 23 items passed, 3591 s
    PASS  constrained  19 of 19 items passed, 3591 s
    PASS  exceptions   3 of 3 items passed, 3591 s
    PASS  macros       11 of 11 items passed, 3759 s
    PASS  ir           2 of 2 items passed, 4230 s
    PASS  drc          3 of 3 items passed, 4337 s
    PASS  routing      6 of 6 items passed, 4358 s
    PASS  rtl          6 of 6 items passed, 5150 s
    PASS  gatesim      24 of 24 items passed, 5848 s
    PASS  mutants      2 of 2 items passed, 6242 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        3 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS fec_decoder: 31 passed; not applicable: frozen, levels, faults

Its record check compared the 14 figures of ``runs/signoff.csv`` (written
by run final-7's ``--record``) with its own and found each equal. Its bench
note gives 61 s for the twelve runs.

What stays open
---------------

* The twelve bench runs took 59 s in run final-7's sign-off, with its
  other checks beside them, against the 40 s target (34.9 s in run final-1,
  ``bench_runtime.rst``).
* core_clk's latest sink at ss lies 34 ps inside its 3.5 ns insertion
  limit.
* The ring synchroniser's surviving mutant (survivor 12) has no test and no
  proof (``doc/verification.rst``, section Known weaknesses).
