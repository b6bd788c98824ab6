Physical plan
=============

fec_decoder is laid out flat on sky130hd as one level with ten SRAM macros of
the kit. Data enters at the west edge, passes the deinterleaver's SRAMs, the
packet framer and neighbour generator in the centre and the peeling engine's
SRAMs, and leaves at the east edge, so the macros are placed in that order.
The sizes and margins below are derived from the kit's LEF views and the
targets of the specification, and none of them is measured.

Macros
------

===================================  ====  ================  ===============
Master                               Used  Size (um)         Area (um²)
===================================  ====  ================  ===============
sky130_sram_2kbyte_1rw1r_32x512_8    7     683.1 x 416.54    284,538.474
sky130_sram_1kbyte_1rw1r_8x1024_8    3     455.3 x 446.46    203,273.238
===================================  ====  ================  ===============

The sizes are those of the kit's LEF views. The seven 512x32 macros cover
1,991,769.3 um² and the three 1024x8 macros 609,819.7 um², so the macros
cover 2,601,589 um² in all.

Every face of both masters carries signal pins, as the table shows for the
unrotated view (R0). Port 1 of the deinterleaver's SRAMs is unused, but its
clock, chip select and address inputs are still tied, so they need routing as
well.

=====  =====================================================================
Face   Pins (R0)
=====  =====================================================================
west   clk0, csb0, web0 and most of addr0 (met3)
south  din0, dout0, wmask0, the rest of addr0 (met4), two addr1 pins on the
       512x32
east   csb1 and most of addr1 (met3), clk1 on the 1024x8
north  dout1 and part of addr1 (met4), clk1 on the 512x32
=====  =====================================================================

Core size
---------

Utilization is 48%, counted as cells, taps and macros over the core area, on a
1.6:1 rectangle with the long side from west to east. With the planned
0.45 mm² of cells and taps:

* core area = (2.6016 + 0.45) mm² / 0.48 = 6.357 mm²
* width = sqrt(1.6 x 6.357 mm²) = 3,189 um
* height = 3,189 um / 1.6 = 1,993 um

The outline is fixed from the synthesized cell area at RTL freeze by the same
arithmetic, and does not change after that. The west column below needs at
least 1,921 um of height, which a core of 1.6 x 1,921² um² = 5.905 mm² gives.
The floorplan therefore holds for any synthesized area of cells and taps
above 0.48 x 5.905 - 2.602 = 0.233 mm², about half the planned figure.

Macro placement
---------------

Macros are placed by a script that finds them by master name. Two spacings
apply throughout:

* A face whose pins carry traffic gets a channel of at least 60 um.
* A face against the core edge gets a strip of at least 15 um with rows and
  taps, never less. Every face has pins, and the ties and nets of a face
  flush with the core edge cannot be routed. A row narrower than 14 um beside
  a macro is avoided, because it gets no taps.

Soft blockages keep cells out of the channel mouths where the pin counts need
the tracks.

West column
~~~~~~~~~~~

The four deinterleaver data SRAMs stand in a column along the west edge,
mirrored about the vertical axis (MY, FN in DEF). Port 0's control and address
face east, towards the deinterleaver logic, and its data face south into the
channel below each macro. The unused port-1 inputs then face the west edge and
north.

=========================================  =========
Column, from south to north                Height (um)
=========================================  =========
channel under the southern macro           60
macro 0                                    416.54
channel                                    60
macro 1                                    416.54
middle channel (ingress and rx pins)       193.7
macro 2                                    416.54
channel                                    60
macro 3                                    416.54
strip at the north edge                    15 + 6.9
=========================================  =========

The middle channel takes what is left of the core height, less one track
period of 6.9 um that is held back because each macro's top edge is snapped
to the router's track offset. At the frozen outline (2,061.76 um of core
height) that is 193.7 um. Across the column, the 25 um strip at the west
edge, 683.1 um of macro and a 60 um channel on the east face take 768 um of
the width.

The flag SRAM sits east of the column, unrotated, with port 0's control
facing the column and its south edge level with the third data SRAM. A first
placement had it level with the middle channel, where it closed the channel's
mouth and the ingress routes overflowed in global routing (1,322 of 1,456
overflows lay there).

Centre
~~~~~~

The packet framer and the neighbour generator lie between the flag SRAM and
the edge-list SRAMs.

East column
~~~~~~~~~~~

The three symbol SRAMs stand in a column near the east edge, unrotated, so that
port 0's control faces west towards the peeling engine. Both ports are used, so
every face, the east face included, gets a 60 um channel. The column takes
60 + 683.1 + 60 = 803 um of the width, and its height is 3 x 416.54 + 4 x 60 =
1,490 um, which leaves 504 um. The wider channel between two symbol SRAMs at
the east edge holds the output unit and the AXI pins.

The two edge-list SRAMs lie north and south of the peeling engine's flop
arrays, west of the symbol column, so that the path from an edge list to the
degree counters and the degree-counter loop stay short. Both are unrotated,
with 60 um to the north and south edges. The channel between them and the
symbol column is 140 um wide, because it carries the pins of three SRAMs and
the peeling engine's fields crowd its southern mouth; at 60 um, global
routing overflowed there (585 of the 901 reported overflows of run
frozen-1 lay between x 2,400 and 2,800 um and y 400 and 1,000 um).

Width check
~~~~~~~~~~~

At the frozen outline (3,299.12 um of core width), the west column takes
768 um and the east column 803 um, which leaves 1,728 um. The flag SRAM with
its west channel takes 515 um of it, and an edge-list SRAM with its 140 um
east channel 595 um, which leaves about 618 um for the centre logic.

Pins
----

================  ======================================================  =====
Edge              Ports                                                   Count
================  ======================================================  =====
west, middle      rx_clk, rx_rst_n, rx_data[7:0], rx_valid, rx_erasure    12
east, channel     host_clk, host_rst_n, m_axis_tdata[31:0],               38
between symbol    m_axis_tvalid, m_axis_tlast, m_axis_tuser,
SRAMs             m_axis_tready
north, centre     ring_clk, ring_rst_n, ring_in_data[7:0],                20
                  ring_in_strobe, ring_out_data[7:0], ring_out_strobe
south, centre     core_clk, core_rst_n, core_stop_req, core_stop_ack,     30
                  test_mode, scan_en, scan_in[11:0], scan_out[11:0]
================  ======================================================  =====

The supply pins are the ends of the met5 straps on the west and east edges.
Signals route on met1 to met5.

Power grid
----------

The grid has met1 rails along the cell rows, met4 straps running north to
south and met5 straps running west to east. Over the SRAMs only met5 crosses,
and it joins each macro's met4 supply ring (the ring's vertical bars lie at
the macro's west and east faces). The block is fed only at the ends of its
met5 straps on the west and east edges, and the static drop is computed that
way, with 6 mW counted for each SRAM.

The limit is 3% of the supply per rail, which is 54 mV at the 1.80 V of the
typical corner where the static drop is computed.

SRAM share of the drop
~~~~~~~~~~~~~~~~~~~~~~

Each SRAM draws 6 mW / 1.80 V = 3.3 mA, and the ten draw 33 mA on each rail.
For met5 straps 1.6 um wide at a pitch of 27.2 um for each net
(0.0285 ohm/sq), one strap across the 3,189 um core has 56.8 ohm, and about
15 straps of each net cross a 512x32 macro (16 cross a 1024x8). Each macro's
current enters at its ring's two vertical bars. If the straps that cross a
row of macros carried that row's whole current to the edges, with no help from
met4 in the logic between, the largest drop would be about 3.7 mV for a row
with a west-column SRAM, an edge-list SRAM and a symbol SRAM, and under 5.2 mV
even if one row crossed four macros. Spread over all straps, the ten macros
give about 2.4 mV.

The SRAMs therefore take under 0.3% of the supply, a tenth of the budget. The
rest, about 49 mV, is left for the standard cells' rails and via stacks, which
the static analysis takes from the workload's power. These figures count strap
resistance only and rest on the strap width and pitch above, so they are
estimates.

Clock trees
-----------

Each functional clock has its own tree, rooted at its pin. Every SRAM clock pin
(clk0 and clk1, both driven from the wrapper's clock) is a leaf of the core_clk
tree, balanced with the flops, so that the half-cycle read path sees the same
insertion as its capture register.

========  =========================  ============================  =========
Clock     Root                       Leaves                        Insertion
========  =========================  ============================  =========
core_clk  south edge, centre         all core flops and clock      3.5 ns
                                     gates, 20 SRAM clock pins
rx_clk    west edge, middle channel  west port registers, ingress  4.0 ns
                                     FIFO writer half
host_clk  east edge, output channel  output FIFO reader half,      4.0 ns
                                     m_axis register
ring_clk  north edge, centre         ring forwarding, ring half    4.0 ns
                                     of the register crossing
========  =========================  ============================  =========

Skew is at most 0.6 ns in every domain. The farthest core_clk leaves, in the
west column's northern macro and the east column's northern corner, lie about
1.6 + 2.0 = 3.6 mm of Manhattan wire from the root, so the 3.5 ns insertion
is the bound that shapes that tree. The other three trees are local to their
edge. In shift mode the same four trees carry scan_clk.

The four trees are built by script (flow/clock_tree.tcl, called from
flow/cts.tcl) rather than by the tree builder. The builder treats the clock
gates as sinks, gives each gate a tree of its own and pads the ungated flops'
tree to match (6.7 ns of insertion and 3.2 ns of skew at ss on run
frozen-3). A later script that hung each gate on the builder's flop tree at
the level its own tree needed still gave 4.88 ns and 1.82 ns on run final-5:
a gate with hundreds of registers across the die needs a tree as deep as the
flop tree below it, and each of the builder's clkbuf_16 stages takes 0.37 to
0.46 ns at ss. The script builds each tree in these steps:

1. Leaves. The clock's registers are cut into groups by repeated halving
   along the wider side of their spread, until a group holds at most eight
   registers and an estimated load of 0.033 pF (gated) or 0.038 pF (free).
   Each group of a gate's registers gets its own copy of the gate at the
   group's centre, with the gate's enable and test enable; each group of free
   registers gets a clkbuf_4. Every register is then one cell below the upper
   tree, gated or not. A copy of a gate gates its group exactly as the gate
   did, and sign-off's equivalence check proves clock gates as enables.
2. Upper tree. The leaf drivers are halved again, level by level, and each
   part gets a clkinv_16 at the centre of the parts below it, so that every
   leaf sits at the same depth. The lowest one or two levels split in four,
   where wires are short, and every tree has at least three levels (ring_clk
   and host_clk have three). A clkinv_16 takes 0.19 ns into 0.1 pF at ss,
   half of a clkbuf_16 (two inverters in one cell). One clkinv_16 at the pin
   feeds the top, and the number of levels is odd, so each path holds an
   even number of inverters. On the final-5 placement core_clk has 2,618
   leaves (1,852 gate copies) under seven levels with fan-outs 2, 2, 2, 2, 4
   and 4.
3. SRAM clock pins lie at the macros' corners, up to 700 um from any
   register. Each gets a clkbuf_16 beside it, hung on the nearest bottom
   inverter after the tree is built; kept in the halving, the west column's
   pins gave one inverter 600 um of wire and its leaves the latest arrivals.
4. Relief. The repair stage gives each register clock pin over 0.2 ns of
   slew at ss a clkbuf_4 of its own, which makes that register late; on trial
   tree-4, which still did so for clock gates too, it made the registers of 87
   gate copies the latest of core_clk. A bottom inverter whose leaf
   inputs see more than 0.15 ns at ss on the placement estimate hands its
   farthest leaves, up to half, each to the nearest bottom inverter within
   300 um whose leaves see at most 0.12 ns. This runs twice.
5. Balance. A leaf more than 0.25 ns before the 99th percentile of its
   clock's leaves, less 0.05 ns, gets a clkbuf_1 or a delay cell ahead of its
   driver.
6. Register clock pins still over 0.2 ns of slew at ss on the placement
   estimate are split off their leaf, in groups of up to eight within 50 um,
   each driven by a clkbuf_8. Register clock pins must see at most 150 ps at
   typical, which is about 0.25 ns at ss once routed.
7. The core_clk trunk and its top three levels are routed at double width
   and spacing on met3 and met4.

rx_clk, host_clk and ring_clk are then delayed at their pins, with a clkbuf_8
driving each trunk and delay cells ahead of it, to the mean arrival of
core_clk. In shift the tester drives all four pins together, and every scan
flop is a port register of scan_en, so the four trees must arrive within the
port skew limit of one mean. The other domains' port budgets count from their
own mean arrival, so the added insertion costs them nothing in func.

Hold and removal in shift are repaired in a session of their own with the
shift SDC (flow/shift_hold.tcl), since the func SDC does not time the reset
pins of the synchronizers, which the reset port reaches directly in shift.

Repair on the routed wires
--------------------------

Long nets are buffered on the global routes, between the incremental global
routing calls, before detailed routing (flow/route.tcl). What the detailed
routes add is repaired on their extraction in three rounds of the repair stage
(flow/eco.tcl, ``make eco``), each followed by antenna rounds:

1. Register clock pins (flip-flops and latches) over 0.2 ns of slew at ss get
   a clkbuf_4 of their own. A clock gate's clock input is left slow, since the
   limit of 150 ps at typical binds register pins and a slow edge at a gate
   only adds to its delay; sharpened gate copies were the late pins of trial
   tree-4. On that trial, register pins at up to 0.191 ns at ss saw at most
   0.113 ns at typical.
2. Drivers of nets over 0.65 ns of slew at ss are upsized, up to the largest
   size of their family.
3. A buf_8 is placed at the pin of each driver that still cannot drive its
   routed net, and takes all of its loads: SRAM data outputs over 80% of
   their 27.56 fF limit, which no repairer buffers, and gates at their
   largest size still over 0.65 ns.
4. A buf_8 is put halfway along the routed path of each net whose driver is
   a buffer or inverter at its largest size and whose one load (antenna
   diodes aside) is still over 0.65 ns. The halfway point is found on the
   net's routed wire from the driver to the load, and the legaliser puts the
   buffer on the nearest free site. On run final-13 a buf_16 drove the read
   address pin addr1[5] of the symbol SRAM g_symbol[1] through 1,422 um of
   route, 660 um of it on met1 along the SRAM's top edge, and all three
   rounds left the pin at 0.877 ns at ss: upsizing had no larger size, step 3
   leaves buffer drivers to repair_design, and repair_design judged the wire
   by its own estimate, which misses the detour.
5. repair_design buffers the nets left over 90% of the limits (a buf_16 that
   a repair at the full limit passed drove an SRAM data input at 0.756 ns
   once routed again, on trial tree-4); its new buffers get
   at least a buf_8's drive, since it sizes them for nets without wires.
6. Setup is sized with 0.3 ns of margin, hold is repaired with 0.08 ns, and
   the nets of every new, resized or moved cell are routed again.

Each round extracts the previous round's new nets, which that round times
only on estimates. On run final-6 the second round's repair_design put two
buffers on nets between 90% and 100% of the slew limit; routed, their nets
reached 0.89 ns at ss (25 pins), and no round was left to see them. A third
round on that database (trial round-3) upsized the two buffers to a buf_16,
inserted none, and left no pin over a limit, so the stage now runs three.
The rounds change the routed database in place, so the stage starts each
time from the copy that the routing stage leaves
(``build/route/fec_decoder.route_stage.odb``), and running it again repeats
it.

Antennas
--------

The limits are those of the technology LEF, taken one metal at a time. A
metal's side area over the gate area that it joins may reach 400 where no
diffusion joins it through that metal or a lower one, and 2,600 + 400 d where
d um² of driver or diode diffusion does. A driver that joins the gate only
through a higher metal therefore does not protect the lower ones, and a long
met3 or met4 run next to a gate needs a diode there or a climb close to the
gate.

The flow reads its own copy of the kit's cell LEF, written by
flow/views.tcl into ``build/kit/``. The kit gives the pin of diode_2 a gate
area equal to its diffusion (0.4347 um²), and check_antennas and
repair_antennas add it to the gate area of the net. With it, one diode
beside a D input (0.126 um²) seemed to cut the net's ratio by 4.5 times,
where the drawn diode has no gate and raises the limit by 174 only. The copy
leaves the gate area out of antenna cells and gives any other input pin that
lacks one 0.06 um², as the copies of the SRAM LEFs do for the SRAM inputs.
Metal inside the SRAMs is not counted, because check_antennas ignores a
pin's partial metal area.

Repair runs in two places:

1. After global routing (flow/route.tcl), jumpers first, then diodes, with a
   30% margin on the estimated routes.
2. After each detailed route (flow/antenna_eco.tcl), in up to six rounds. A
   pin that would need more than four further diodes gets a buf_8 beside it,
   so that the long wire ends on the buffer's 0.7425 um² of input gate, and
   the other pins get diodes from repair_antennas. Clock nets get diodes only.

``make antenna-check`` runs check_antennas on the final database with the
copy's views and fails on any net over the ratio, or on a database whose
diode still carries a gate area. ``make antenna-cases`` shows it failing on
a one-net layout in which check_antennas with the kit's LEF passes.

Reset trees
-----------

Each domain's reset pin enters a reset_sync placed near the root of its clock
tree. The synchronizer's output drives every flop of the domain through a
buffered tree, and its release reaches every flop within one cycle of the
domain. Release is timed as recovery and removal on every reset pin with no
exception.

For core_clk, the release leaves the synchronizer about 0.8 ns after its clock
edge and must reach the farthest flop one recovery time before the next edge,
less 0.38 ns of uncertainty and up to 0.6 ns of skew, which leaves the tree
about 10 ns at ss. Removal at the fast corner is the tighter side. A flop whose
clock arrives up to 0.6 ns after the synchronizer's own must still see the
release after its removal time. You clock each reset_sync from a leaf at or
after the mean arrival of its tree, and let the reset tree keep some
insertion, so that fast-corner removal holds without eating into the setup
that skew leaves.

In test_mode the synchronizers pass their reset pin straight through, so in
shift mode the reset pins reach the flops directly.

Timing budgets
--------------

The slow corner is ss_100C_1v60 with 5% OCV on cells and nets, and 10% on the
SRAMs, whose only timing view is typical. Hold is checked at ss and at
ff_n40C_1v95 with 50 ps of uncertainty. The windows are net of the
clock-to-output of an sdfrtp (about 0.8 ns at ss), scan-flop setup (about
0.7 ns), 0.38 ns of setup uncertainty on core_clk, skew and clock OCV.

===========================  ============  ==================================
Path                         Window (ss)   Derivation
===========================  ============  ==================================
core_clk register to         about 10 ns   12.66 - 0.8 - 0.7 - 0.38, less
register                                   about 0.8 ns of local skew and
                                           clock OCV
SRAM read to register        about 3.8 ns  6.33 (half cycle) - 0.58 (dout
                                           0.53 ns typical, + 10%) - 0.38 -
                                           0.7 - 0.6 skew - about 0.3 clock
                                           OCV
degree-counter loop, 192     about 9.4 ns  a mux4 read tree alone would take
entries, one cycle                         5.2 ns, so the slot number is
                                           registered and decoded one-hot
                                           and the read is an AND-OR tree
crossings                    12.66 ns      set_max_delay
                                           -ignore_clock_latency with
                                           set_false_path -hold
===========================  ============  ==================================

After a half-cycle SRAM read, at most about two levels of logic (a byte select
and a merge, or an XOR) come before a register or the SRAM's own input. The
SRAM figures rest on the typical-only view, so they are estimates.

core_clk is one side of every crossing (ingress FIFO, output FIFO, ring
request) and the fastest clock of all, so a bound of one core period keeps the
data and each Gray pointer bit well inside the two or three reader cycles that
the synchronizers take. The asynchronous reset pins are bounded the same way,
since in functional mode they reach only the synchronizers.

Long paths are fixed in the RTL until placed timing at ss, with scan flops,
clock gates, OCV and uncertainty, comes within about 5% of the period.

The port budgets of the specification leave the block the rest of each period.

==================  ========  ==================  ===========================
Ports               Period    Budget outside      Left inside the block
==================  ========  ==================  ===========================
rx inputs           32 ns     13 ns max, 1 ns     19 ns to the register
                              min
m_axis outputs      20 ns     9 ns                11 ns from the clock
m_axis_tready       20 ns     10 ns               10 ns to the register
ring in and out     100 ns    50 ns               50 ns
core_stop_req and   12.66 ns  5 ns                7.66 ns
core_stop_ack
scan ports (shift)  40 ns     12 ns               28 ns
==================  ========  ==================  ===========================

Budgets count from the mean clock arrival at the port registers.

Scan
----

Every flop is an sdfrtp, and the flops are stitched into twelve chains after
placement, from scan_in[i] to scan_out[i], so each chain is about a twelfth
of the flop count and a pattern shifts in that many cycles of the 40 ns
scan_clk. Each chain begins and ends on core_clk flops, so that the scan
ports' budgets are met against one tree. Where a chain passes into another
domain it goes through a lockup latch (dlxtn), which holds the data for half a
cycle across the difference in insertion between the trees. No chain ends on
a synchronizer's first stage.

The two stages of a synchronizer are kept together. The net between them is
never buffered, and after global placement a first stage that lies more than
20 um from its second is moved beside it, so the first stage has a full
cycle to settle.

Clock gates are sdlclkp behind clock_gate, with the test enable tied to
scan_en. A gate's enable comes from a register or a short path, so the gating
check keeps margin. test_mode deselects the SRAMs.
