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
frozen-2   edge-list channel 140 um,   -0.65 ns    +0.037 ns    73        see below
           placement density 0.4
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
macro clusters of 4 within 100 um, buffers every 250 um 4.01       6.82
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
0.10 on met1 to met5) on run frozen-2 raised global overflow to 11,736.
