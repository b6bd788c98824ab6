Second full pass
================

Runs full-1 to full-4 take the frozen netlist through the scripted core_clk
tree, shift-mode hold repair, antenna rounds on the routed database and, in
full-2, a repair on the extracted routes. Timing is at ss_100C_1v60 and
ff_n40C_1v95 with 5% OCV (10% on the SRAMs, whose timing view is typical
only, so paths that touch them are estimates).

Run full-1 is one ``make signoff`` from a clean checkout of commit 777eb55,
with ``SIGNOFF_RECORD=1``. Run full-2 is commit f9f3f14 pulled into the same
checkout, followed by ``make -o build/cts/fec_decoder.odb -o
build/route/fec_decoder.odb signoff``. That reruns the new repair stage, the
final views and the sign-off, and reuses the tree and routing of full-1. The
only change upstream of the repair stage was the rx pin entry's maximum in
the func SDC (16 to 18 ns), which binds no path in the tree or routing
stages, since the rx inputs have over 5 ns of setup slack.

Clock trees
-----------

The stock tree builder treated the 71 clock gates on core_clk as macro sinks
and padded the ungated flops to match them (6.7 ns insertion, 3.2 ns skew at
ss on run frozen-3). flow/cts.tcl now builds the flop tree from a clkbuf_16
held at the pin, gives each gate with nine or more flops a tree of its own,
and hangs the gates and SRAM clock buffers by measured arrival. Four faults
showed up on the way, each on the placed database of this pass:

================================================  =========================
Fault                                             Effect at ss (estimate)
================================================  =========================
the tree builder kept its wire unit from the      CTS-0065, stage stopped
first tree for the second
hung pins were matched while still on the nets    SRAM clock buffers left on
they were measured on                             nets up to 1.7 mm away,
                                                  1.0 ns of slew
15 feed buffers on the pin's own net              flop tree 0.4 ns slower
a delay cell driving the rx_clk root              1.1 ns of slew at the root
================================================  =========================

With those fixed, the flop tree's arrivals at ss (placement estimate) went
from 2.46 to 3.46 ns for the bare tree to 3.05 to 3.81 ns with every gate and
SRAM hung (run full-1's tree stage). rx_clk, host_clk and ring_clk are delayed
at their pins to the core_clk mean (3.40, 3.19 and 3.24 ns against 3.41 ns),
so that scan_clk reaches all four trees together in shift.

The project's clock report on the extracted final database of full-1:

==========  ==================  ===================  ======
Clock       Skew, ss / ff (ns)  Insertion, ss / ff   Target
==========  ==================  ===================  ======
core_clk    1.573 / 0.581       4.278 / 1.577        missed at ss
rx_clk      0.126 / 0.063       3.506 / 1.294        met
host_clk    0.039 / 0.017       3.273 / 1.220        met
ring_clk    0.100 / 0.044       3.433 / 1.250        met
==========  ==================  ===================  ======

Against frozen-3 (core_clk 3.19 ns skew and 6.68 ns insertion at ss), the
skew halved and the insertion fell by 2.4 ns, but neither meets the 0.6 ns
and 3.5 ns targets. The late side is set by the SRAM clock buffers and the
six-flop fold-queue gates, 0.5 to 0.7 ns after the flop mean, and the early
side by flops next to the pin.

Shift mode
----------

With the four trees arriving together, the shift items of frozen-3 passed
in full-1 without any change to the shift SDC: port skew 0.82 ns at ss
against 1.2 ns (4.14 ns before), and no hold, removal or output hold miss.
The removal misses on the synchronizer reset pins (-0.94 ns on the placed
tree) were repaired by flow/shift_hold.tcl, which reads the shift SDC alone
and added 5 hold buffers.

Scan chains
-----------

The stitcher keeps each synchronizer whole (37 units, 94 flops), so no first
stage feeds a lockup latch. The crossings check passed in full-1, and the
scan shift script shifted all twelve chains (849 and 850 flops) with the
expected 387 ones and 816 unknowns ahead of the patterns.

Routing and antennas
--------------------

Global routing of full-1 left no overflow, with setup at -0.340 ns on the
global routes. Global-route antenna repair now puts diodes in first (4,839 in
its first round). Detailed routing converged in eight passes::

    Number of violations = 57799, 26183, 23126, 2183, 73, 14, 14, 0

Detailed routing still left 200 nets over the antenna ratio. The rounds of
flow/antenna_eco.tcl took that to 8 and then 0, each round in a session of
its own. The first round's route stopped on a scan flop's RESET_B pin
without an access point (DRT-1231), and the next session freed that net and
routed again.

Sign-off of full-1
------------------

Stage times on 8 threads: placement 1,906 s, tree stage 462 s, routing
1,474 s and two antenna rounds, final views 152 s, sign-off 2,025 s::

    SIGNOFF FAIL fec_decoder (not signed off): 23 passed; failed: crossings,
    antenna, slack, clocks, sdc; open: electrical

Crossings and antenna failed only on their pending rows, which no longer
matched any miss, and so did the shift rows of slack and clocks. The real
misses:

=========================  ===============================================
Item                       Figure and cause
=========================  ===============================================
setup/func/ss              -0.411 ns, 204 endpoints, 14.8 ns in all, from
                           update_onehot across the peeling engine
clocks slew at tt          280 ps against 150 ps on 26 register clock pins
                           on long upper-level core_clk nets
electrical                 1,075 pins over 0.75 ns at ss on long nets with
                           diodes; one SRAM data output at 28.9 fF
sdc input_delay/func       the rx pin entry read [-2.293, 12.71] ns against
                           the mean arrival once rx_clk was delayed
=========================  ===============================================

Passed: lock, design, size, structure, bench, equivalence, coverage, gate
simulation, grid, parasitics, corners, mutants, power (136.8 mW), macros,
placement, constrained, exceptions, rtl, routing, static drop (0.30%,
5.4 mV), LVS and DRC. The own scripts: scan shift, four-state run and the
outline check passed; the clock report failed on core_clk at ss as above.

Repair on the extracted routes
------------------------------

The setup and slew misses come from the routes. Setup at ss read -0.34 ns on
the global routes and -0.41 ns extracted, and the slew misses sit on long
nets whose diodes and detours the placement estimate does not see.
flow/eco.tcl extracts the routed database, gives register clock pins over
0.2 ns of slew at ss a clkbuf_4 of their own, upsizes the drivers of nets
over 0.65 ns of slew, sizes cells for setup with 0.3 ns of margin, then frees
the wires of every changed cell and routes them again.

A first trial on run b5's database used repair_design. Its new buffers had
no extracted wires, the resizer timed them by wire-load models, and one
clkbuf_1 ended up driving 0.3 pF with 5.4 ns of slew, which took setup to
-1.9 ns. Sizing only, so that every net keeps its extracted wires, took the
same database from -0.308 to -0.129 ns and from about 1,200 to 139 pins over
the slew limit.

Sign-off of full-2
------------------

Run full-2 (commit f9f3f14) ran the repair stage on full-1's routes. It gave
124 register clock pins a buffer of their own, upsized 796 drivers in three
rounds and sized cells for setup. Routing the 2,218 changed nets took no
violation, and one antenna round cleared 11 nets. Sign-off::

    SIGNOFF FAIL fec_decoder (not signed off): 26 passed; failed: slack;
    open: clocks, electrical

Setup at ss came to -0.045 ns on one endpoint, but hold at ff fell to
-0.032 ns on 16 scan inputs of the output FIFO (repaired with 20 ps of
margin, then routed again). Run full-3 (commit 44b8524) reran the stage with
80 ps of hold margin on full-2's routes:

=========================  ===============  ===============  ===============
Item                       full-1           full-2           full-3
=========================  ===============  ===============  ===============
setup, func, ss            -0.411 ns (204)  -0.045 ns (1)    +0.110 ns
hold, func, ff             +0.044 ns        -0.032 ns (16)   +0.081 ns
hold, shift, ss            met              met              +0.432 ns
port skew, shift, ss       0.82 ns          0.85 ns          0.85 ns
clock-pin slew, tt         280 ps (26)      272 ps (20)      272 ps (22)
slew pins over 0.75 ns     1,075            93               94
SRAM output capacitance    28.9 fF          28.4 fF          28.4 fF
antenna nets               0                0                0
DRC, LVS                   clean            clean            clean
power, static drop         136.8 mW, 0.30%  136.8 mW, 0.30%  136.8 mW, 0.30%
=========================  ===============  ===============  ===============

Sign-off of full-3 (1,722 s)::

    SIGNOFF FAIL fec_decoder (not signed off): 26 passed; failed: slack;
    open: clocks, electrical

Slack failed only on the pending row for setup, which no longer matched a
miss. With that row removed (commit f837624), ``--only
slack,clocks,electrical`` on the same views passed slack (48 of 48 items) and left clocks and electrical open, every miss on the pending list. The own
scripts on full-3: scan shift, four-state run and outline passed; the clock
report failed on core_clk at ss (1.570 ns skew, 4.279 ns insertion).

The clock-pin slew did not move between full-1 and full-3 because the
repair stage's clock buffers went in without loads. The slow pins were passed
to insert_buffer as one list of names whose escaped brackets then matched
nothing, and only a warning (RSZ-3015) said so: 5 of 41 buffers got a load.
Commit f837624 passes the pins as objects and stops the stage if a pin is
left on its net. On full-3's final database with its extracted parasitics it
moved all 119 pins and left none over 0.2 ns at ss (placement estimate for
the new nets).

Sign-off of full-4
------------------

Run full-4 is commit f837624 pulled into the checkout of full-3, with the
same ``make -o`` command, so the repair stage ran once more on full-3's
routes. It gave 119 register clock pins 41 buffers, upsized 31 drivers, and
one antenna round cleared 4 nets. Sign-off took 1,825 s::

    SIGNOFF OPEN fec_decoder (not signed off): 27 passed; open: clocks,
    electrical; not applicable: frozen, rebuilt, levels, faults, record

=========================  ==================================================
Item                       full-4
=========================  ==================================================
setup, func, ss / ff       +0.159 / +3.58 ns
hold, func, ss / ff        +0.233 / +0.061 ns
setup and hold, shift, ss  +13.18 / +0.423 ns
port skew, shift, ss       0.79 ns against 1.2 ns
clock-pin slew, tt         157 ps against 150 ps on 24 pins (open)
slew pins over 0.75 ns     94 at ss, worst 1.21 ns (open)
SRAM output capacitance    28.4 fF against 27.6 fF (open)
power, static drop         136.9 mW, 0.30%
=========================  ==================================================

The own scripts on full-4: scan shift, four-state run and outline passed;
the clock report failed on core_clk at ss (1.427 ns skew, 4.449 ns
insertion; 0.513 and 1.613 ns at ff, which meet the targets).

Not done in this pass: the core_clk skew and insertion targets, buffering
of the last long nets over the slew limit and the SRAM output, clock buffers
that bring the last 24 clock pins under 150 ps, and a rebuild of the tree
and routing stages on the commits of full-2 to full-4 themselves.
