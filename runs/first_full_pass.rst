First full pass
===============

The frozen netlist (64,622 cells, commit 3e967ac) was taken through the clock
trees and routing in three runs. Timing is at ss_100C_1v60 and ff_n40C_1v95
with both corners loaded, 5% OCV (10% on the SRAMs) and placement or
global-route parasitics. Slack on the SRAM read paths rests on the macros'
typical-only view, so those figures are estimates.

=========  ==========================  ==========  ===========  ========  ==========
Run        Change                      GR setup    GR hold, ff  Overflow  DR start
=========  ==========================  ==========  ===========  ========  ==========
frozen-1   outline frozen, flag SRAM   -3.81 ns    -0.066 ns    901       99,470
           off the middle channel
frozen-2   edge-list channel 140 um,   -0.65 ns    +0.037 ns    73        78,774
           placement density 0.4
frozen-3   cells padded by two sites   -0.65 ns    +0.068 ns    0         60,360
=========  ==========================  ==========  ===========  ========  ==========

Floorplan
---------

The first placement on the new floorplan (pre-freeze netlist) opened the west
middle channel to 200 um and moved the flag SRAM level with the third data
SRAM, off the channel's mouth. Global routing overflow fell from 1,456 to 494,
and none of it was left in the west channel. On the frozen netlist, run
frozen-1 left 901 overflows, 585 of them between x 2,400 and 2,800 um and
y 400 and 1,000 um, where the peeling engine's field arrays meet the 60 um
channel between the southern edge-list SRAM and the symbol column, and the
mouth of the output channel. Its worst setup path was a detour, not logic::

    u_peeling_engine.g_fields[4].degree[47]_reg/Q  0.504 pF  slew 4.686  delay 4.000
    place26802/X (buf_12)                          0.634 pF  slew 1.017
    slack (VIOLATED)                                                      -3.806

Run frozen-2 widened that channel to 140 um and placed at a density of 0.4
instead of 0.5. Global routing then left 73 overflows, and setup at ss came to
-0.65 ns (TNS -108.8 ns, 608 endpoints). A repair on the global routes made no
move on those endpoints.

Clock trees
-----------

The SRAM clock pins are taken off core_clk before the tree is built and hung
afterwards on a clkbuf_8 beside each pin, fed from the input of the nearest
leaf buffer, so the builder no longer pads the flop tree for them. The tree
builder still treats the 71 clock gates on core_clk as macro sinks, builds
them a tree of their own and pads the ungated flops' tree with delay buffers
(about 1 ns) to match. rx_clk, host_clk and ring_clk meet their targets.

==========  ==================  ==================  ======
Clock       Skew, ss / ff (ns)  Insertion, ss / ff  Target
==========  ==================  ==================  ======
core_clk    3.610 / 1.340       6.674 / 2.541       missed
rx_clk      0.222 / 0.063       2.151 / 0.824       met
host_clk    0.048 / 0.025       0.802 / 0.328       met
ring_clk    0.258 / 0.069       1.731 / 0.650       met
==========  ==================  ==================  ======

(run frozen-1 after the tree, placement parasitics, scripts/clock_report.tcl)

Trials on the pre-freeze placement, each measured the same way at ss:

======================================================  =========  =========
core_clk tree                                           Skew (ns)  Insertion
======================================================  =========  =========
stock, SRAM pins hung on the flop tree                  2.06       5.64
macro clusters of 8 within 150 um                       3.32       6.35
macro clusters of 4 in 100 um, buffers every 250 um     4.01       6.82
-no_insertion_delay (gates taken as plain sinks)        2.62       5.16
flop tree alone from a fixed root buffer at the pin,    1.47       3.63
gates hung by measured arrival
======================================================  =========  =========

The last trial shows the direction: a root buffer fixed at the pin (the input
wire alone took 0.57 ns), a flop tree built without the gates, and each gate
hung on the tree where its own delay to its flops is balanced. Its gate feeds
were long parallel wires and 116 padding buffers, so it is not in the flow.

Input hold from the rx_clk pin
------------------------------

With the west inputs also constrained from the rx_clk pin, hold at ss on
``rx_data[3]`` to ``u_ingress.port_data[3]_reg`` was -0.428 ns on the placed
tree (tree delay 2.00 ns against 1.00 ns of input delay and 0.34 ns of input
buffer), and +0.374 ns at ff. The tree stage's hold repair adds the delay.

Routing
-------

Antenna repair on the global routes rerouted about 2,000 nets a round through
the congested corner and had not finished its second round after 20 minutes,
so it was moved after detailed routing. Detailed routing of run frozen-1
ended its first pass with 99,470 violations, 45,309 of them met1 shorts and
10,842 met1 spacing, with a third of the wire on met1::

    Viol/Layer         mcon   met1    via   met2   via2   met3   via3   met4   via4   met5
    Metal Spacing         0  10842      0   4366      0   3883      0    466      0    396
    Short                 8  45309    204  10053      9  11019      8    845     18    444

That run was stopped. Heavier routing reserves (0.60, 0.45, 0.20, 0.15 and
0.10 on met1 to met5) on run frozen-2 raised global overflow to 11,736, so the
reserves stayed at 0.30, 0.20, 0.10, 0.05 and 0.05. With them, detailed
routing of frozen-2 went from 78,774 violations to none in about 47 minutes,
but the antenna repair after it stopped the router on congested guides
(DRT-0352) before the database was saved.

Run frozen-3 padded every cell by two sites in global and detailed placement,
which spread the peeling engine's fields over the free core. Global routing
then left no overflow, diodes went in on the global routes (1,749 in three
rounds, 4 nets left), and detailed routing converged in six passes and
16 minutes::

    Number of violations = 60360, 28361, 25118, 2056, 111, 0

Detailed routing moved wires off the routes that the antenna repair had
judged, so check_antennas found 270 nets (305 pins) over the ratio on the
routed design. A scripted repair on the routed database (flow/antenna_eco.tcl)
added 649 diodes; its first detailed route stopped on a pin left without an
access point (DRT-1231), a known behaviour of the router in an ECO. The script then frees the wires of such a net and routes again.

Final views of frozen-3
-----------------------

Stage times on 8 threads: placement 1,808 s, clock trees 130 s, routing
1,129 s, final views and extraction 144 s.

===========================  ==============  ==============
Check (extracted, flow)      ss_100C_1v60    ff_n40C_1v95
===========================  ==============  ==============
setup WNS / TNS              -0.301 / -5.81  +3.728 / 0
hold WNS                     +0.255          +0.052
===========================  ==============  ==============

The flow's own report lists 1,535 slew violations. The worst are the enables
of the two framer buffer gates (2.89 ns against 0.75 ns) and the inputs of the
SRAM clock buffers (2.38 ns), which are fed from leaf inputs up to 2 mm away.

Sign-off of frozen-3
--------------------

``scripts/signoff_all`` ran the installed sign-off and the project's own
scripts on the final views of frozen-3, with ``--record`` so that
``runs/signoff.csv`` holds the run's figures. The sign-off took 1,722 s::

    SIGNOFF FAIL fec_decoder (not signed off): 23 passed; failed: crossings,
    antenna, slack, clocks, electrical, sdc; not applicable: frozen, rebuilt,
    levels, faults, record

Passed, among others: the testbench on the RTL, gate simulation of every run
on the synthesized and final netlists, coverage (99.6% of lines, 99.1% of
branches), mutants (26 of 30, 18 of 20), equivalence, placement, macros, grid,
routing (no violation), power (132.8 mW), static drop (0.30%, 5.4 mV, fed at
the 302 met5 strap ends), DRC and LVS.

==============================  ==========================================
Failed item                     Figure and cause
==============================  ==========================================
slack setup/func/ss             -0.301 ns, 58 endpoints; core_clk branches
                                up to 1.3 ns apart
slack removal/shift             -1.12 ns at ss; reset pins bypass their
                                synchronizers against a 5.3 ns tree
slack output_hold/shift         -2.84 ns at ss on m_axis outputs, whose
                                registers hang on the 1 ns host_clk tree
slack hold/shift                -0.56 ns at ss from scan_in
clocks                          237 ps clock slew at typical on 36 pins;
                                port skew in shift 4.14 ns against 1.2 ns
electrical                      1,522 slew and 13 capacitance misses at ss
antenna                         270 nets
crossings                       two synchronizer first stages feed a scan
                                lockup latch; 18 crossings unlisted
sdc                             the rx pin entry read as [-1.07, 10.93] ns
                                against the mean arrival
==============================  ==========================================

The crossings and sdc failures were configuration faults. Synthesis had
merged the top bit of each output FIFO pointer's Gray and binary counts, and
the ring's read data is captured in result_capture; with both named, a
``--only crossings`` run on the same views leaves only the first-stage item,
which is pending. The rx pin entry now carries a 16 ns maximum, so that the
mean-arrival entry binds setup, and an ``--only sdc`` run on the same views passes.

The own scripts on the same views:

==============  ======  ================================================
Script          Result  Figure
==============  ======  ================================================
scan shift      fail    12 chains of 849 and 850 flops shift intact; 815
                        unknowns came out for 816 flops without reset
four-state      pass    94,000 core cycles, no unknown control output
clock report    fail    core_clk skew 3.19 ns, insertion 6.68 ns at ss
floorplan       fail    51.33% on the final database, against the
                        placement band; chain tracing stops at hold
                        buffers on scan paths
==============  ======  ================================================

Not run in this pass: a rebuild of the whole flow by ``make signoff`` from a
clean checkout, and the antenna ECO to completion.
