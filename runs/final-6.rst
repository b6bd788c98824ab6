Run final-6 and trial round-3
=============================

Run final-6 is the first ``make signoff`` from a clean checkout of the
designed clock trees (``doc/physical_plan.rst``, section Clock trees), at
commit 8b29be7. Trial round-3 is one more round of the repair stage on its
database, which commit 197c79c makes part of the flow, with the views that
the trial built.

Run final-6: make signoff of 8b29be7
------------------------------------

Command, in a new clone of commit 8b29be7 with ``build/`` a link to an empty
folder::

    SIGNOFF_RECORD=1 make signoff THREADS=14

The run took about 17,200 s (4.8 hours). Beside it ran only the clock report
on its tree database (one thread, during routing) and, from its views on,
trial round-3.

==========================  =========  =====================================
Stage                       Time (s)   Result
==========================  =========  =====================================
synthesis                   130        67,353 cells
placement                   3,352      placed on the frozen outline
tree stage                  966        setup +0.367 ns at ss after its
                                       repair; the clock report passes every
                                       domain on placement estimates
routing                     2,418      0 violations
antenna rounds              about      0 antenna nets
                            1,400
repair stage, two rounds    about      setup +0.121 ns at ss on the second
                            2,900      round's extraction; 0 register pins
                                       sharpened in either round
final stage                 307        setup +0.179 ns at ss, hold +0.087
                                       ns at ff; 25 pins over 0.75 ns
views                       950        built; differ from the committed ones
sign-off                    4,325      SIGNOFF FAIL, 28 passed
own scripts                 330        all four pass
==========================  =========  =====================================

The sign-off's lines (its notes left out):

::

    signoff 1.6d: fec_decoder (block, sky130hd)
    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    FAIL  rebuilt      1 of 6 items passed, 0 s
    PASS  design       14 of 14 items passed, 3 s
    PASS  size         2 of 2 items passed, 23 s
    PASS  structure    7 of 7 items passed, 71 s
    PASS  bench        18 of 18 items passed, 79 s
    PASS  equiv        6 of 6 items passed, 231 s
    PASS  crossings    9 of 9 items passed, 254 s
    PASS  coverage     3 of 3 items passed, 317 s
    PASS  antenna      1 of 1 items passed, 327 s
    PASS  grid         7 of 7 items passed, 893 s
    PASS  placement    4 of 4 items passed, 1107 s
    PASS  parasitics   3 of 3 items passed, 1176 s
    FAIL  electrical   17 of 19 items passed, 1176 s
    PASS  macros       11 of 11 items passed, 1181 s
    PASS  slack        48 of 48 items passed, 1181 s
    PASS  corners      12 of 12 items passed, 1185 s
    PASS  power        6 of 6 items passed, 1209 s
    PASS  mutants      2 of 2 items passed, 1257 s
    PASS  gatesim      24 of 24 items passed, 1303 s
    PASS  constrained  19 of 19 items passed, 1413 s
    PASS  clocks       19 of 19 items passed, 1413 s
    PASS  exceptions   3 of 3 items passed, 1413 s
    PASS  sdc          23 of 23 items passed, 1414 s
    PASS  rtl          6 of 6 items passed, 1430 s
    PASS  ir           2 of 2 items passed, 1644 s
    PASS  routing      6 of 6 items passed, 1872 s
    PASS  lvs          11 of 11 items passed, 2537 s
    PASS  drc          3 of 3 items passed, 4310 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        3 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    SIGNOFF FAIL fec_decoder (not signed off): 28 passed; failed: electrical, rebuilt; not applicable: frozen, levels, faults, record

Two checks failed:

* rebuilt: the committed timing models and constraints were run final-5's,
  built on the older tree. A new tree moves every clock figure of the
  models (one core_clk arc at ss from 4.561 ns to 3.139 ns), so
  the committed views can equal the built ones only when they come from a
  run of the same flow. The LEF abstract was unchanged.
* electrical: 25 pins over 0.75 ns of slew at ss (worst 0.888 ns), all on
  two nets. The second repair round's repair_design, which repairs from 90%
  of the limit since 8b29be7, put a buffer on each; the buffers were
  widened to a buf_8 and their nets routed, one with eleven antenna diodes,
  and no later round extracted them. The first round's pins over the limit
  were gone by the second round's extraction, which found none.

The project's scripts:

==============  ======  =====================================================
Script          Result  Figures
==============  ======  =====================================================
views           pass    built in 950 s
scan_shift      pass    10,489 flops shifted for 10,489 scan flops; 389 ones
                        for the flops that set, 816 unknowns for the 816
                        flops without reset
xcheck          pass    no unknown on a control output; 73.3 s of simulation
clock_report    pass    every domain at ss and ff, see below
outline         pass    frozen outline, macros as planned, chains of 874 and
                        875 flops
==============  ======  =====================================================

Clock report of run final-6, on the final database with its extracted
parasitics:

::

    PASS core_clk  ss_100C_1v60  sinks  9982  skew  0.433 ns (limit 0.6)  insertion  3.467 ns (limit 3.5)  earliest  2.744 ns
    PASS core_clk  ff_n40C_1v95  sinks  9982  skew  0.179 ns (limit 0.6)  insertion  1.357 ns (limit 3.5)  earliest  1.066 ns
    PASS rx_clk    ss_100C_1v60  sinks   341  skew  0.179 ns (limit 0.6)  insertion  2.943 ns (limit 4.0)  earliest  2.501 ns
    PASS rx_clk    ff_n40C_1v95  sinks   341  skew  0.050 ns (limit 0.6)  insertion  1.096 ns (limit 4.0)  earliest  0.947 ns
    PASS host_clk  ss_100C_1v60  sinks   104  skew  0.144 ns (limit 0.6)  insertion  3.141 ns (limit 4.0)  earliest  2.712 ns
    PASS host_clk  ff_n40C_1v95  sinks   104  skew  0.056 ns (limit 0.6)  insertion  1.192 ns (limit 4.0)  earliest  1.028 ns
    PASS ring_clk  ss_100C_1v60  sinks    90  skew  0.383 ns (limit 0.6)  insertion  3.224 ns (limit 4.0)  earliest  2.571 ns
    PASS ring_clk  ff_n40C_1v95  sinks    90  skew  0.125 ns (limit 0.6)  insertion  1.188 ns (limit 4.0)  earliest  0.961 ns
    clock_report: every domain meets its skew and insertion targets

core_clk's mean arrival at ss is 3.056 ns. Its latest pin, at 3.467 ns,
leaves 33 ps to the insertion limit. On the tree stage's placement estimates the same tree gave
0.470 ns and 3.422 ns.

Trial round-3: a third repair round
-----------------------------------

A copy of run final-6's route folder after its two repair rounds, with its
synthesis, placement and tree stages linked, took one more round of
``flow/eco.tcl`` and its antenna rounds on 14 threads, as the repair stage's
loop runs them, then ``flow/finish.tcl``: what ``make final`` does with
``ECO_ROUNDS = 3``. The round extracted the two buffers' nets, upsized both
buffers to a buf_16 (two passes of the upsizing step), put no buffer beside
a driver, inserted no buffer in repair_design (one net found within 10% of
the limit was resized), sized 39 cells for setup margin and found no hold
violation. The final stage's own report then listed no pin over a limit, and
setup +0.159 ns at ss and hold +0.087 ns at ff.

The views were built from its final database by the Makefile's view recipe,
run by hand in the trial's folder (every view-check passes; 132 port checks,
largest model difference 0.121 ns), and committed in 197c79c with
``ECO_ROUNDS = 3`` and an empty pending list. The sign-off then ran in a
checkout of 197c79c whose build folder is the trial's::

    signoff run signoff/fec_decoder.toml --record

It took 4,229 s beside run final-6's sign-off. The tool's lines (its notes
left out):

::

    signoff 1.6d: fec_decoder (block, sky130hd)
    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      6 of 6 items passed, 0 s
    PASS  design       14 of 14 items passed, 3 s
    PASS  size         2 of 2 items passed, 21 s
    PASS  structure    7 of 7 items passed, 77 s
    PASS  bench        18 of 18 items passed, 92 s
    PASS  equiv        6 of 6 items passed, 181 s
    PASS  crossings    9 of 9 items passed, 237 s
    PASS  coverage     3 of 3 items passed, 325 s
    PASS  placement    4 of 4 items passed, 381 s
    PASS  antenna      1 of 1 items passed, 390 s
    PASS  parasitics   3 of 3 items passed, 1121 s
    PASS  electrical   19 of 19 items passed, 1121 s
    PASS  slack        48 of 48 items passed, 1126 s
    PASS  corners      12 of 12 items passed, 1131 s
    PASS  power        6 of 6 items passed, 1298 s
    PASS  mutants      2 of 2 items passed, 1335 s
    PASS  gatesim      24 of 24 items passed, 1443 s
    PASS  grid         7 of 7 items passed, 1459 s
    PASS  rtl          6 of 6 items passed, 1485 s
    PASS  macros       11 of 11 items passed, 1539 s
    PASS  exceptions   3 of 3 items passed, 1608 s
    PASS  constrained  19 of 19 items passed, 1608 s
    PASS  sdc          23 of 23 items passed, 1608 s
    PASS  clocks       19 of 19 items passed, 1608 s
    PASS  routing      6 of 6 items passed, 1765 s
    PASS  ir           2 of 2 items passed, 1828 s
    PASS  lvs          11 of 11 items passed, 2491 s
    PASS  drc          3 of 3 items passed, 4229 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        3 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS fec_decoder: 30 passed; not applicable: frozen, levels, faults, record

The bench's note gives 57 s for the twelve runs, over the 40 s target, which
the tool reports and does not fail.

Figures of trial round-3:

=================================  ==========================================
Figure                             Trial round-3
=================================  ==========================================
Setup, func                        +0.159 ns at ss, +2.67 ns at tt, +3.67 ns at ff
Hold, func                         +0.498 / +0.198 / +0.087 ns at ss / tt / ff
Setup, shift                       +13.18 ns at ss
Hold, shift                        +0.228 / +0.068 / +0.020 ns at ss / tt / ff
Recovery, removal                  +4.42 ns recovery at ss; removal +0.163 ns
                                   at ff (func) and +0.054 ns at ff (shift)
Clock-pin slew at tt               114.3 ps worst, 0 of 10,497 pins over
Port skew, shift                   0.411 ns at ss over 9,674 scan port
                                   registers
Slew and capacitance               no pin over its limit; worst SRAM address
                                   slew 0.417 ns at tt, data output 21.9 fF
                                   at ss
Static IR drop                     0.337% (6.07 mV) on VPWR, 0.328% on VGND
LVS                                595,158 instances, 87,949 nets, 102 ports
                                   compared, clean
DRC                                236 KLayout rules, no marker
Routing                            0 violations, 6.552 m of wire
Power                              146.41 mW (clock 28.8 mW, SRAMs 99.6 mW)
Bench                              79.95 core cycles a packet (79.97 in the
                                   worst run); twelve runs in 57 s
Coverage                           99.56% lines, 98.91% branches
Mutants                            26 of 30, 19 of 20 in control
Cells                              67,353 in synthesis (63,281 without
                                   buffers and ties); 91,294 placed
                                   instances, 52.63% utilization
=================================  ==========================================

Worst paths of trial round-3 at ss and ff, from its report:

::

    recovery/func/ss_100C_1v60: 4.4211 ns (at least 0), u_core_reset.stage_2_reg/Q to u_output_unit.block_number[10]_reg/RESET_B
    setup/func/ss_100C_1v60: 0.15897 ns (at least 0), u_peeling_engine.update_onehot[88]_reg/Q to u_peeling_engine.state_plane[542]_reg/D
    output_setup/func/ss_100C_1v60: 5.1419 ns (at least 0), u_stop_control.core_stop_ack_reg/Q to core_stop_ack
    removal/func/ss_100C_1v60: 0.56396 ns (at least 0), u_host_reset.stage_2_reg/Q to u_output_unit.u_fifo.rd_binary[3]_reg/RESET_B
    hold/func/ss_100C_1v60: 0.49786 ns (at least 0), u_register_ring.result_capture[14]_reg/Q to u_register_ring.read_data[14]_reg/D
    output_hold/func/ss_100C_1v60: 0.96155 ns (at least 0), u_output_unit.m_axis_tuser_reg/Q to m_axis_tuser
    recovery/func/ff_n40C_1v95: 9.5306 ns (at least 0), u_core_reset.stage_2_reg/Q to u_output_unit.block_number[10]_reg/RESET_B
    setup/func/ff_n40C_1v95: 3.6672 ns (at least 0), u_peeling_engine.g_symbol[0].u_symbol.macro/dout1[29] to u_peeling_engine.g_symbol[0].u_symbol.macro/din0[29]
    output_setup/func/ff_n40C_1v95: 6.5558 ns (at least 0), u_stop_control.core_stop_ack_reg/Q to core_stop_ack
    removal/func/ff_n40C_1v95: 0.16321 ns (at least 0), u_host_reset.stage_2_reg/Q to u_output_unit.u_fifo.rd_binary[3]_reg/RESET_B
    hold/func/ff_n40C_1v95: 0.08716 ns (at least 0), u_register_ring.result_capture[14]_reg/Q to u_register_ring.read_data[14]_reg/D
    output_hold/func/ff_n40C_1v95: 0.26917 ns (at least 0), u_output_unit.m_axis_tuser_reg/Q to m_axis_tuser
    recovery/shift/ss_100C_1v60: 19.295 ns (at least 0), core_rst_n to u_output_unit.block_number[10]_reg/RESET_B
    setup/shift/ss_100C_1v60: 13.178 ns (at least 0), u_peeling_engine.g_symbol[0].u_symbol.macro/dout1[30] to u_peeling_engine.g_symbol[0].u_symbol.macro/din0[30]
    output_setup/shift/ss_100C_1v60: 23.971 ns (at least 0), u_output_unit.u_fifo.g_entry[15].entry[19]_reg/Q to scan_out[11]
    removal/shift/ss_100C_1v60: 0.17918 ns (at least 0), core_rst_n to u_core_reset.stage_1_reg/RESET_B
    hold/shift/ss_100C_1v60: 0.22759 ns (at least 0), scan_in[3] to u_peeling_engine.g_fields[1].degree[33]_reg/SCD
    output_hold/shift/ss_100C_1v60: 0.83297 ns (at least 0), u_register_ring.ring_out_data[7]_reg/Q to ring_out_data[7]
    recovery/shift/ff_n40C_1v95: 24.141 ns (at least 0), core_rst_n to u_output_unit.block_number[10]_reg/RESET_B
    setup/shift/ff_n40C_1v95: 16.517 ns (at least 0), u_peeling_engine.g_symbol[0].u_symbol.macro/dout1[29] to u_peeling_engine.g_symbol[0].u_symbol.macro/din0[29]
    output_setup/shift/ff_n40C_1v95: 25.805 ns (at least 0), u_output_unit.u_fifo.g_entry[15].entry[19]_reg/Q to scan_out[11]
    removal/shift/ff_n40C_1v95: 0.054361 ns (at least 0), core_rst_n to u_core_reset.stage_1_reg/RESET_B
    hold/shift/ff_n40C_1v95: 0.019914 ns (at least 0), scan_in[3] to u_peeling_engine.g_fields[1].degree[33]_reg/SCD
    output_hold/shift/ff_n40C_1v95: 0.19731 ns (at least 0), u_register_ring.ring_out_data[7]_reg/Q to ring_out_data[7]

The worst setup path at ss runs from the peeling engine's update one-hot
into its state plane; at ff the worst setup is the half-cycle SRAM read of
the symbol store, whose figure rests on the macro's typical-only view. The
least hold margin, +0.020 ns in shift at ff, is the scan input port into the
first flop of chain 3.

``--record`` wrote these figures to ``runs/signoff.csv``; run final-6's
figures differ from them in setup (+0.179 ns), the least hold margin
(0.019892 against 0.019914 ns), cell area, wire length and power, each by
less than 0.02%, except setup.

The project's scripts on the trial's final database: scan_shift, xcheck,
clock_report and outline pass. The clock report gives run final-6's figures
within a picosecond (core_clk at ss: 0.433 ns skew, 3.466 ns insertion,
earliest pin 2.745 ns).

What the trial does not show
----------------------------

No ``make signoff`` from a clean checkout of 197c79c or a later commit has
run. Such a run repeats run final-6's stages to the end of the second repair
round, since they read the same files, and its third round and final stage
read what the trial's read. The flow has repeated itself at a pinned thread
count before (run final-5's netlist and DEF equal run final-4's byte for
byte, on 8 threads), so the run is expected to give trial round-3's results
and views; that it does is not shown here.
