Run final-11 and release run rel-4: release 1.2
================================================

Run final-11 is ``SIGNOFF_RECORD=1 make signoff THREADS=12`` of commit
954fb99 in a new clone beside the locked limits, with ``build/`` a link to
an empty folder. It builds every stage from synthesis to GDS and the
hand-off views, runs the sign-off with ``--record``, and runs the project's
scripts beside it. Commit 01ccaed, release 1.2, adds only the figures that it
recorded in ``signoff.csv``. Run rel-4 is the release bars on its build.
Beside run final-11 ran the reset sweep and stop-restart regression on run
final-10's netlist (``regression.rst``).

==========================  =========  =====================================
Stage                       Time (s)   Result
==========================  =========  =====================================
synthesis                   132        68,140 cells
scan, floorplan             20         frozen outline, 12 chains
placement                   2,813      4 synchronizer first stages moved
tree stage                  780        the four designed trees
routing                     2,465      0 violations
antenna rounds and repair   about      3 repair rounds, each with its
stage                       4,100      antenna rounds
final stage                 234        GDS, netlist, DEF and extraction;
                                       setup +0.324 ns at ss, hold +0.101
                                       ns at ff on its extraction
views                       779        built; equal to the committed views
sign-off                    about      SIGNOFF PASS, 30 passed
                            3,250
own scripts                 302        all four pass
==========================  =========  =====================================

The flow took 10,625 s from the start of synthesis to the end of the final
stage. It repeated run final-10 at 12 threads: the synthesis netlist, the
floorplan, scan, placement and tree databases, and the final netlist, DEF
and database equal run final-10's byte for byte, and the parasitics differ
only in the date line of their headers. The views it built equal the
committed views (commit a8c1d15, from run final-10) byte for byte, and each
timing model agrees with the layout within 0.02 ps at all 132 port checks of
its corner. The layout picture equals ``final-10_layout.png``.

The sign-off's lines (its notes left out)::

    signoff 1.6d: fec_decoder (block, sky130hd)
    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    PASS  rebuilt      6 of 6 items passed, 0 s
    PASS  design       14 of 14 items passed, 3 s
    PASS  size         2 of 2 items passed, 19 s
    PASS  structure    7 of 7 items passed, 60 s
    PASS  bench        18 of 18 items passed, 77 s
    PASS  equiv        6 of 6 items passed, 194 s
    PASS  coverage     3 of 3 items passed, 198 s
    PASS  antenna      1 of 1 items passed, 324 s
    PASS  crossings    9 of 9 items passed, 484 s
    PASS  grid         7 of 7 items passed, 595 s
    PASS  gatesim      24 of 24 items passed, 853 s
    PASS  parasitics   3 of 3 items passed, 869 s
    PASS  electrical   19 of 19 items passed, 872 s
    PASS  macros       11 of 11 items passed, 883 s
    PASS  slack        48 of 48 items passed, 883 s
    PASS  corners      12 of 12 items passed, 888 s
    PASS  power        6 of 6 items passed, 896 s
    PASS  placement    4 of 4 items passed, 917 s
    PASS  mutants      2 of 2 items passed, 1031 s
    PASS  clocks       19 of 19 items passed, 1113 s
    PASS  constrained  19 of 19 items passed, 1113 s
    PASS  sdc          23 of 23 items passed, 1113 s
    PASS  exceptions   3 of 3 items passed, 1113 s
    PASS  rtl          6 of 6 items passed, 1142 s
    PASS  ir           2 of 2 items passed, 1244 s
    PASS  routing      6 of 6 items passed, 1383 s
    PASS  lvs          11 of 11 items passed, 1862 s
    PASS  drc          3 of 3 items passed, 3249 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        3 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS fec_decoder: 30 passed; not applicable: frozen, levels, faults, record

Every figure of its report equals that of run final-10's sign-off, apart from
the bench's simulation time (58 s for the twelve runs, against 77 s). The
bench's note gives 58 s, over the 40 s target, which the tool reports and
does not fail. ``--record`` wrote its 14 figures to ``signoff.csv``, which
commit 01ccaed holds; the excepted endpoints (10,171) and the wire (6.179 m)
are those that release 1.1's figures had failed in run final-10.

The project's scripts:

==============  ======  =====================================================
Script          Result  Figures
==============  ======  =====================================================
views           pass    built in 779 s; equal to the committed views
scan_shift      pass    10,493 flops shifted for 10,493 scan flops; 389 ones
                        for the flops that set, 816 unknowns for the 816
                        flops without reset
xcheck          pass    no unknown on a control output; 78.8 s of simulation
clock_report    pass    every domain at ss and ff, see below
outline         pass    frozen outline, macros as planned, chains of 874 and
                        875 flops
==============  ======  =====================================================

Clock report of run final-11, on the final database with its extracted
parasitics::

    PASS core_clk  ss_100C_1v60  sinks  9988  skew  0.530 ns (limit 0.6)  insertion  3.440 ns (limit 3.5)  earliest  2.633 ns
    PASS core_clk  ff_n40C_1v95  sinks  9988  skew  0.212 ns (limit 0.6)  insertion  1.348 ns (limit 3.5)  earliest  1.028 ns
    PASS rx_clk    ss_100C_1v60  sinks   341  skew  0.175 ns (limit 0.6)  insertion  2.925 ns (limit 4.0)  earliest  2.488 ns
    PASS rx_clk    ff_n40C_1v95  sinks   341  skew  0.058 ns (limit 0.6)  insertion  1.102 ns (limit 4.0)  earliest  0.944 ns
    PASS host_clk  ss_100C_1v60  sinks   105  skew  0.190 ns (limit 0.6)  insertion  3.075 ns (limit 4.0)  earliest  2.610 ns
    PASS host_clk  ff_n40C_1v95  sinks   105  skew  0.069 ns (limit 0.6)  insertion  1.148 ns (limit 4.0)  earliest  0.976 ns
    PASS ring_clk  ss_100C_1v60  sinks    93  skew  0.263 ns (limit 0.6)  insertion  3.152 ns (limit 4.0)  earliest  2.614 ns
    PASS ring_clk  ff_n40C_1v95  sinks    93  skew  0.094 ns (limit 0.6)  insertion  1.165 ns (limit 4.0)  earliest  0.968 ns
    clock_report: every domain meets its skew and insertion targets

``make clock-figures`` on the same database made the integration notes'
clock insertion table.

Figures of run final-11, from its sign-off report:

=================================  ==========================================
Figure                             Run final-11
=================================  ==========================================
Setup, func                        +0.324 ns at ss, +2.65 ns at tt, +3.64 ns
                                   at ff
Hold, func                         +0.530 / +0.210 / +0.101 ns at ss / tt / ff
Setup, shift                       +13.17 ns at ss
Hold, shift                        +0.338 / +0.123 / +0.051 ns at ss / tt /
                                   ff
Recovery, removal                  +5.65 ns recovery at ss; removal +0.129 ns
                                   at ff (func) and +0.080 ns at ff (shift)
Clock-pin slew at tt               117.4 ps worst
Port skew, shift                   0.357 ns at ss over 9,678 registers
Slew and capacitance               no pin over its limit; worst slew 0.731 ns
                                   at ss (an edge-list SRAM's address pin, limit
                                   0.75 ns)
Static IR drop                     0.334% (6.02 mV) on VPWR, 0.325% (5.85 mV)
                                   on VGND
DRC, LVS, routing                  0 DRC markers, LVS clean, 0 router
                                   violations, 6.179 m of wire, 724,383 vias
Power                              145.78 mW (clock 28.1 mW, SRAMs 99.6 mW,
                                   leakage 0.153 mW)
Bench                              79.95 core cycles a packet (79.97 in the
                                   worst run); twelve runs in 58 s
Coverage                           99.57% lines, 98.93% branches
Mutants                            26 of 30, 19 of 20 in control
Cells                              68,140 in synthesis (64,058 without
                                   buffers and ties); 89,840 placed
                                   instances, 52.52% utilization
Timed endpoints, exceptions        58,250 endpoints; 25 exceptions covering
                                   10,171 endpoints
=================================  ==========================================

Worst paths of run final-11 at ss and ff, from its sign-off report::

    recovery/func/ss_100C_1v60: 5.6504 ns (at least 0), u_core_reset.stage_2_reg/Q to u_deinterleaver.pointer_selected[1]_reg/RESET_B
    setup/func/ss_100C_1v60: 0.32442 ns (at least 0), u_peeling_engine.g_symbol[0].u_symbol.macro/dout1[29] to u_peeling_engine.g_symbol[0].u_symbol.macro/din0[29]
    output_setup/func/ss_100C_1v60: 5.4565 ns (at least 0), u_stop_control.core_stop_ack_reg/Q to core_stop_ack
    removal/func/ss_100C_1v60: 0.46336 ns (at least 0), u_rx_reset.stage_2_reg/Q to u_ingress.fifo.g_rd_gray_sync[4].rd_gray_bit_sync.stage_1_reg/RESET_B
    hold/func/ss_100C_1v60: 0.52966 ns (at least 0), u_packet_framer.assembly[285]_reg/Q to u_packet_framer.g_buffer[1].contents[285]_reg/D
    output_hold/func/ss_100C_1v60: 0.93548 ns (at least 0), u_register_ring.ring_out_data[7]_reg/Q to ring_out_data[7]
    pulse_width/func/ss_100C_1v60: 4.8503 ns (at least 0), u_output_unit.u_fifo.g_entry[15].entry[30]_reg/CLK
    min_period/func/ss_100C_1v60: 10.704 ns (at least 0), u_deinterleaver.g_data[0].data_ram.macro/clk0
    recovery/func/ff_n40C_1v95: 9.9991 ns (at least 0), u_core_reset.stage_2_reg/Q to u_packet_framer.g_buffer[0].contents[233]_reg/RESET_B
    setup/func/ff_n40C_1v95: 3.6358 ns (at least 0), u_peeling_engine.g_symbol[0].u_symbol.macro/dout1[29] to u_peeling_engine.g_symbol[0].u_symbol.macro/din0[29]
    output_setup/func/ff_n40C_1v95: 6.6567 ns (at least 0), u_stop_control.core_stop_ack_reg/Q to core_stop_ack
    removal/func/ff_n40C_1v95: 0.12906 ns (at least 0), u_rx_reset.stage_2_reg/Q to u_ingress.fifo.g_rd_gray_sync[4].rd_gray_bit_sync.stage_1_reg/RESET_B
    hold/func/ff_n40C_1v95: 0.10123 ns (at least 0), u_packet_framer.assembly[285]_reg/Q to u_packet_framer.g_buffer[1].contents[285]_reg/D
    output_hold/func/ff_n40C_1v95: 0.26438 ns (at least 0), u_register_ring.ring_out_data[7]_reg/Q to ring_out_data[7]
    pulse_width/func/ff_n40C_1v95: 5.3161 ns (at least 0), u_peeling_engine.g_symbol[2].u_symbol.macro/clk0
    min_period/func/ff_n40C_1v95: 10.704 ns (at least 0), u_deinterleaver.g_data[0].data_ram.macro/clk0
    recovery/shift/ss_100C_1v60: 19.329 ns (at least 0), core_rst_n to u_deinterleaver.pointer_selected[1]_reg/RESET_B
    setup/shift/ss_100C_1v60: 13.174 ns (at least 0), u_peeling_engine.g_symbol[0].u_symbol.macro/dout1[29] to u_peeling_engine.g_symbol[0].u_symbol.macro/din0[29]
    output_setup/shift/ss_100C_1v60: 24.019 ns (at least 0), u_output_unit.u_fifo.g_entry[11].entry[4]_reg/Q to scan_out[11]
    removal/shift/ss_100C_1v60: 0.27254 ns (at least 0), core_rst_n to u_core_reset.stage_1_reg/RESET_B
    hold/shift/ss_100C_1v60: 0.33842 ns (at least 0), scan_in[4] to u_peeling_engine.g_fields[3].seed[16]_reg/SCD
    output_hold/shift/ss_100C_1v60: 0.83561 ns (at least 0), u_register_ring.ring_out_data[7]_reg/Q to ring_out_data[7]
    pulse_width/shift/ss_100C_1v60: 18.52 ns (at least 0), u_output_unit.u_fifo.g_entry[15].entry[30]_reg/CLK
    min_period/shift/ss_100C_1v60: 38.044 ns (at least 0), u_deinterleaver.g_data[0].data_ram.macro/clk0
    recovery/shift/ff_n40C_1v95: 24.208 ns (at least 0), core_rst_n to u_packet_framer.g_buffer[0].contents[233]_reg/RESET_B
    setup/shift/ff_n40C_1v95: 16.486 ns (at least 0), u_peeling_engine.g_symbol[0].u_symbol.macro/dout1[29] to u_peeling_engine.g_symbol[0].u_symbol.macro/din0[29]
    output_setup/shift/ff_n40C_1v95: 25.822 ns (at least 0), u_output_unit.u_fifo.g_entry[11].entry[4]_reg/Q to scan_out[11]
    removal/shift/ff_n40C_1v95: 0.080219 ns (at least 0), core_rst_n to u_core_reset.stage_1_reg/RESET_B
    hold/shift/ff_n40C_1v95: 0.05125 ns (at least 0), scan_in[4] to u_peeling_engine.g_fields[3].seed[16]_reg/SCD
    output_hold/shift/ff_n40C_1v95: 0.19264 ns (at least 0), u_register_ring.ring_out_data[7]_reg/Q to ring_out_data[7]
    pulse_width/shift/ff_n40C_1v95: 18.986 ns (at least 0), u_peeling_engine.g_symbol[2].u_symbol.macro/clk0
    min_period/shift/ff_n40C_1v95: 38.044 ns (at least 0), u_deinterleaver.g_data[0].data_ram.macro/clk0

The worst setup path at ss and at ff is the half-cycle SRAM read of the
symbol store into its own write data, whose figure rests on the macro's
typical-only view. The least hold margin, +0.051 ns in shift at ff, is the
scan input port into the first flop of chain 4.

Release run rel-4
-----------------

Run rel-4 ran the release bars on run final-11's finished build, in a new
clone of commit 01ccaed whose ``build/`` links to run final-11's, after run
final-11 had ended, with eight jobs and its own log folder::

    signoff run signoff/fec_decoder.toml --release -j 8 --out OUT -v

It took 3,605 s, alone on the machine. Its lines (notes and items left
out)::

    signoff 1.6d: fec_decoder (block, sky130hd)
    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      6 of 6 items passed, 0 s
    PASS  design       14 of 14 items passed, 4 s
    PASS  size         2 of 2 items passed, 20 s
    PASS  structure    7 of 7 items passed, 51 s
    PASS  bench        18 of 18 items passed, 79 s
    PASS  equiv        6 of 6 items passed, 206 s
    PASS  coverage     3 of 3 items passed, 241 s
    PASS  crossings    9 of 9 items passed, 243 s
    PASS  placement    4 of 4 items passed, 438 s
    PASS  antenna      1 of 1 items passed, 624 s
    PASS  parasitics   3 of 3 items passed, 1179 s
    PASS  electrical   19 of 19 items passed, 1179 s
    PASS  slack        48 of 48 items passed, 1182 s
    PASS  corners      12 of 12 items passed, 1182 s
    PASS  grid         7 of 7 items passed, 1220 s
    PASS  power        6 of 6 items passed, 1413 s
    PASS  constrained  19 of 19 items passed, 1460 s
    PASS  clocks       19 of 19 items passed, 1460 s
    PASS  sdc          23 of 23 items passed, 1460 s
    PASS  exceptions   3 of 3 items passed, 1460 s
    PASS  gatesim      24 of 24 items passed, 1731 s
    PASS  macros       11 of 11 items passed, 1980 s
    PASS  routing      6 of 6 items passed, 2062 s
    PASS  lvs          11 of 11 items passed, 2078 s
    PASS  ir           2 of 2 items passed, 2095 s
    PASS  rtl          6 of 6 items passed, 2114 s
    PASS  mutants      2 of 2 items passed, 2516 s
    PASS  drc          3 of 3 items passed, 3592 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        3 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS fec_decoder: 31 passed; not applicable: frozen, levels, faults

The lock check compared the locked limits, and the record check compared
the 14 figures that run final-11 wrote to ``signoff.csv`` with its own and
found each within its bound (16 items with the two that list and measure
them). The bench's note gives 54 s for the twelve runs.
