Closure trials after run full-4
===============================

These runs judge changes at the tree stage and at global route on run
full-4's placement (commit f837624, whose tree stage is run full-1's), before a new
``make signoff``. The tree
trials were made with working copies of ``flow/cts.tcl`` that are not
committed, and the figures of the project's clock report below are placement
estimates at ss_100C_1v60 and ff_n40C_1v95.

Parking change
--------------

The model's cycle estimate (``python3 model/estimates.py``) finds the final
peel of a block lasting a median of 4,157 core cycles with the default table,
in which about 41 packets of the next block arrive (largest 74, and 97 with
the high table), so the 8-entry parking queue overflows at nearly every block
change whose decisive packet comes last. A trial change bounds parking by
free slots only: each parked slot keeps its own seed in per-slot fields, one
register holds the parked block's number, and the parked slots are taken in
ascending slot number. Synthesis with ``flow/synth.tcl`` before and after:

=============================  ============  ============
Figure                         Before        After
=============================  ============  ============
Cells                          64,612        67,765
Buffers among them             3,827         4,084
Area with the macros (um2)     3,131,778     3,148,556
=============================  ============  ============

About 3,500 of the new cells are the 3-bit seed plane (576 flops) and its
read, since each flop of a field clocked in groups of 16 slots needs a hold
multiplexer. The queue's removal saved about 700 and the parked-slot pick
cost about 530.

All twelve testbench runs pass on the changed RTL and the regenerated cases.
``workload`` gives 79.95 and ``workload_high`` 79.97 cycles a packet under
the new figure, with no packet dropped at a block change against the model's
count of 0. On the old RTL the same bench fails ``workload_high`` with PARK
at 84 against the model's 0, and the figure there reads 86.08 where the old
definition gave 79.96.

The first limits case checked PARK too late. A counter check over the ring
takes about four packet times, so it read the counter after the first packet
of the third block had been dropped (PARK 1, expected 0). The parked block
now sends eight packets and the check is issued after its third.

The first mutant draw of the changed RTL caught 25 of 30 against the 26
required. Its survivors were three mutants that change nothing at the ports
(the framer's assembly register and the output unit's word counter without a
reset, and a bit of the intake state stuck in a comparison with a state code
that the bit cannot reach), one that changes only the order in which an XOR
unit and the output unit share a port, and the ring synchronizer's first
stage without a reset. A check of the m_axis word spacing inside a block, with
a directed phase in the backpressure run whose hub walk writes the symbol SRAM
that the output unit reads, catches the port-sharing mutant (words more than
10 host cycles apart) and its twin in the control draw, so the draw
now catches 26 of 30 and 19 of 20. A review of the
change, given only the specification and the change, found no serious fault
and four minor ones (a parked slot chosen from the registered free-slot pick,
one cycle late; a parked slot taken ahead of a framer packet that arrived in
the same cycle; two draws lost at each block change; and a block-end
assertion that a cancelled fold can trip) and five outcomes that the
specification does not state.

Tree trials (htree-1, htree-2)
------------------------------

Both trials built a trunk of clkbuf_16 from the south pin to the centre of
the free registers and an H-tree to 16 taps over the middle 96% of them
(1,794 x 1,134 um), with the tree builder run on the tap nets only and the
gates and SRAM clock buffers hung by measured arrival as before.

========  ==========================  =============  ==============  =========
Run       Structure                   Skew ss / ff   Insertion ss    Flop mean
========  ==========================  =============  ==============  =========
full-1    stock flop tree from the    1.43 / 0.61    4.13            --
          pin, gates hung
htree-1   trunk at 400 um, four       --             --              4.46
          levels of two
htree-2   trunk at 700 um, two        2.61 / 1.03    5.95            3.88
          levels of four
htree-3   htree-2 with clusters of    --             --              3.91
          24 within 100 um, gates
          hung up to 500 um away
========  ==========================  =============  ==============  =========

A clkbuf_16 stage costs 0.33 ns at ss, whatever its wire: htree-1's nine
stages put the taps at 3.23 to 3.32 ns (3.91 ns on one tap loaded by hung
pins), and the builder's trees below the taps, with clusters of 12 sinks
within 60 um, added about 1.1 ns more in three to five levels. htree-2 took
the taps to about 2.0 ns, but the large clock gates (208 to 626 registers)
have 1.5 to 1.9 ns of their own, and no net of the tree within 250 um
arrived early enough for them, so they were hung on late leaf nets and
arrived up to 2.0 ns after the flop mean. The next tree needs the gates
placed beside their registers and fed from the H-tree's upper levels, and
larger leaf clusters so that fewer levels sit below the taps. htree-3 tried
the second half of that: the flop mean did not move (3.91 ns), and the
framer's buffer gates still hung on leaf nets at 4.0 to 4.3 ns and arrived
2.1 ns late, so the depth below the taps does not come from the cluster size,
and those gates lie farther than 500 um from any net early enough for them.
None of the three trials is used.

Buffering at global route (route-gr1)
-------------------------------------

On run full-4's tree database, ``repair_design`` between
``global_route -start_incremental`` and ``-end_incremental`` with 20% slew
and capacitance margins, followed by hold repair where hold went negative:

========================  ====================  ====================
Figure                    Before                After
========================  ====================  ====================
Slew violators at ss      277, worst 1.11 ns    0
Capacitance violators     0                     0
Setup at ss               -0.340 ns             -0.313 ns
Hold at ff                +0.031 ns             +0.052 ns
Overflow                  0                     0
Cells added               --                    293
========================  ====================  ====================

Antenna repair with jumpers first placed 1,707 jumpers on 1,460 nets and
then 2,335 diodes, against 5,007 diodes with diodes first. Both left the
same 8 nets unrepaired. Detailed routing was not run, so how many jumps the
router keeps, and the slew of the diode-loaded nets after it, are not known.
This stage is in ``flow/route.tcl``.

Leaf split (leaf-1)
-------------------

Run full-4 ended with 24 register clock pins at 157 ps at typical, against
150 ps. All 24 hung on clkbuf_4 cells that the repair stage had added for up
to eight pins within 100 um, and they read 0.255 ns at ss on the same
extracted routes. On full-4's tree at placement, 2,334 register and gate
clock pins were over 0.15 ns at ss: leaves of the gated trees with 20 sinks
over 209 um, six-flop gates spread over 100 um, and gates hung on upper nets.

The tree stage now builds the gated trees with leaf clusters of 12 sinks
within 50 um, and splits every register clock pin still over 0.18 ns at ss
off its leaf, in groups of up to eight within 50 um, each behind a clkbuf_8
at the group's centre. On full-4's placement:

==================================  ==================  ==================
Figure at placement, ss             full-4              leaf-1
==================================  ==================  ==================
Clock pins over 0.15 ns             2,334               408 [1]
Register pins split                 --                  225 on 62 nets
core_clk skew / insertion           1.43 / 4.13 ns      1.21 / 4.20 ns
Setup after the stage's repair      +0.315 ns           +0.375 ns
==================================  ==================  ==================

[1] Clock gates hung on upper nets, whose input slew no check bounds.

Repair at global route (route-gr2)
----------------------------------

The parking change's netlist, with the leaf split, read +0.190 ns of setup
at ss after the tree stage and -0.963 ns at global route, on the intake's
lowest-source pick (``intake_remaining`` to ``pick_source``, 35 stages of
two-input cells and eight placement buffers). ``repair_timing -setup`` on
the global routes took it to -0.009 ns by upsizing 71 cells and moving none
more than 5.5 um, with no overflow after the incremental route. The repair
had been left out since run frozen-2, where it ran with 73 overflows and the
incremental route stopped on congestion. It now runs by default.


Runs full-5 and final-1
-----------------------

Run full-5 took the parking change's netlist through the whole flow with the
leaf split (the content of commit f330d87), and run final-1 is one
``make signoff`` from a clean checkout of commit 9a5dab9, which adds the setup
repair on the global routes. Both were deterministic up to the global route.

============================  ================  ================
Figure                        full-5            final-1
============================  ================  ================
Setup at ss, global route     -0.987 ns         -0.009 ns
Setup at ss, routed           -0.395 ns         -0.333 ns
Setup at ss, sign-off         -0.094 ns         +0.096 ns
Hold at ff, sign-off          +0.034 ns         +0.034 ns
Clock pins over 150 ps at tt  1 (194.9 ps)      1 (194.8 ps)
Shift port skew at ss         1.291 ns          1.276 ns
Slew pins over 0.75 ns, ss    87                86
Antenna nets                  0                 1
core_clk skew / insertion     2.17 / 5.07 ns    2.15 / 5.05 ns
============================  ================  ================

The sign-off of full-5 also failed its mutant bar, since its bench predates
the word spacing check, and its record check, since runs/signoff.csv held
full-4's figures.

The repair on the global routes reached -0.009 ns with no margin, and
detailed routing then lost 0.32 ns, so it now keeps 0.3 ns of margin. The
repair on the extracted routes took final-1 from -0.333 to +0.150 ns by
upsizing 220 cells, and the reroute of their nets left +0.096 ns.

The shift port skew is new in these runs. The split of slow leaves came
after the six-register gates of the fold queues and XOR units had been hung at
their measured delay, so it put their registers one clkbuf_8 stage later,
4.81 ns against a mean of 3.53 ns at ss. The one slow clock pin at typical
hangs on a host_clk gated-tree leaf of 13 registers over 187 um, which read
under the split's threshold of 0.18 ns at ss on the placement estimate. The
86 slew pins are the scan enable's branch into the register ring, whose
driver is already at its largest size. Commit 8ead166 moves the split ahead of
the hanging at 0.15 ns and buffers such nets in the repair stage; on full-5's
placement it left the core_clk skew at 1.58 ns and the insertion at 4.60 ns at
the tree stage (full-5: 1.68 and 4.56 ns), so the gates' branches still need
work.

Run final-2 (stopped)
---------------------

Run final-2 is ``make signoff`` from a clean checkout of commit 8ead166, moved
to commit ea6e159 before its route stage (the two differ only in the route
stage's repair margin and the floorplan check). It was stopped in the repair
stage on the routed database, so it has no sign-off figures.

=================================  ==============  ==============
Figure at ss                       final-1         final-2
=================================  ==============  ==============
Setup after the tree stage         +0.190 ns       +0.297 ns
Setup at global route, repaired    -0.009 ns       -0.005 ns
Setup on the extracted routes      -0.333 ns       -0.283 ns
Setup after the repair's sizing    +0.150 ns       +0.143 ns
Register pins sharpened            20              18
=================================  ==============  ==============

The 0.3 ns margin did not take setup on the global routes above -0.005 ns,
and the earlier split left 18 register pins over 0.2 ns at ss for the repair
stage to sharpen. The repair stage's new ``repair_design`` found only 2 slew
violations on the flow's own extraction, against the 86 pins that sign-off
reported on run final-1, so the scan enable's branch into the register ring
needs its own check of where the two extractions differ.

Run final-3
-----------

Run final-3 is one ``make signoff`` from a clean checkout of commit 9b9e038
on 8 threads. It holds the register ring's change for the reset sweep's fault
and a flow change: scan_en and test_mode are freed of case analysis around
every design-rule repair and electrical report after placement. With them
held at 0, the timer computed no slew on the scan enable's buffer tree, which
is why the repair stage of final-2 found 2 slew violations where sign-off had
found 86. A layout run of an older commit on 4 threads shared the machine
throughout, so the stage times (placement 4,106 s against 1,906 s in
final-1) are not comparable.

=================================  ==============  ==============
Figure at ss                       final-1         final-3
=================================  ==============  ==============
Setup after the tree stage         +0.190 ns       +0.320 ns
Slew misses on the global routes   --              314, then 0
Setup at global route, repaired    -0.009 ns       +0.238 ns
Setup on the extracted routes      -0.333 ns       -0.172 ns
Slew misses, extracted routes      --              288
Drivers upsized in the repair      --              258
Setup after the repair's sizing    +0.150 ns       +0.210 ns
Register pins sharpened            20              16
Setup on the final database        +0.096 ns       -0.011 ns
=================================  ==============  ==============

The tree stage split 427 register clock pins on 82 nets ahead of the hanging.
Sign-off's clock check now passes: no register clock pin over 150 ps at tt,
and the shift port skew within 1.2 ns. The antenna check passes too (274 nets
after routing, 7 after one round, 0 after two; 19 after the repair stage, 0
after one more round). The slew and capacitance misses that remain are all
on five buffers that the repair stage's ``repair_design`` inserted (27 pins,
worst 3.50 ns at ss), sized while their nets had no wires, and on one SRAM
data output at 31.7 fF. The one setup miss, -0.011 ns at ss on a degree field
of the peeling engine, comes from rerouting the repair's changed nets, 131
hold buffers and 22 diodes, which took 0.22 ns from the path after sizing.

Second repair round (eco-2)
---------------------------

On a copy of final-3's routed database after its repair stage, the repair
stage ran once more with one change: buffers that ``repair_design`` inserts
get at least a buf_8's drive. Then antenna rounds and the final stage ran as
in the flow, on 4 threads.

=================================  ==============  ==============
Figure on the final database       final-3         eco-2
=================================  ==============  ==============
Setup at ss                        -0.011 ns       +0.217 ns
Hold at ff                         +0.053 ns       +0.082 ns
Flow's slew misses at ss           27              3 (0.77 ns)
Flow's capacitance misses          3               1 (SRAM output)
=================================  ==============  ==============

The second round upsized 17 drivers, among them the five buffers, and
inserted one buffer; one antenna net followed and was repaired. The three
pins left at 0.77 ns lie on one net whose driver is a nor2_8, the largest of
its family, and the SRAM output g_symbol[0] dout1[31] was not buffered, because
the repairer does not treat a macro output as a driver to repair; it needs a
buffer placed beside the pin. ``signoff run --only slack,electrical,antenna,clocks`` on eco-2's final
database passed all 48 slack items (setup +0.217 ns, hold +0.082 ns), the
clock checks and the antenna check; electrical kept the three pins at
0.7665 ns at ss and the SRAM output at 31.69 fF at ss and 30.25 fF at tt,
against 27.56 fF. The flow's repair stage now runs two
rounds, with that minimum drive, and no run has yet been made with it from a
clean checkout.

Buffers beside drivers (eco-3)
------------------------------

``repair_design`` does not repair a net that a macro drives, and it left the
nor2_8 net of eco-2 at 0.77 ns: a nor2_8 is the largest of its family and
drove 0.13 pF of routed wire to two loads 430 um apart. The SRAM output
g_symbol[0] dout1[31] drove 29 fF of wire to a buffer 100 um away. The repair
stage of commit 0224c83 puts a buf_8 at the driver's pin, taking every load,
for SRAM outputs over 80% of their 27.56 fF limit at ss and for drivers other
than buffers and inverters still over 0.65 ns after upsizing; the driver then
sees one short wire. One round of that stage ran on a copy of eco-2's final
database, then antenna rounds and the final stage, on 4 threads beside
another layout run (repair and antenna rounds 55 minutes, final stage 7).

It buffered 27 nets: 18 logic gates at their largest size (0.65 to
0.77 ns at ss, one to 12 loads), three scan flops' outputs (sdfrtp_4, 0.65 to
0.71 ns) and six SRAM data outputs (22.4 to 31.7 fF). The 152 changed nets routed with no
violation, and four antenna nets after them were repaired in two rounds.
``signoff run --only electrical,slack,antenna`` on eco-3's final database
passed every electrical item (no pin over the slew limit, no output over its
capacitance limit), all 48 slack items (setup +0.190 ns at ss, hold
+0.080 ns at ff) and the antenna check; it failed only on the pending rows of
final-3, which nothing under them fails any more.

Run final-4
-----------

Run final-4 is one build from a clean checkout on 8 threads, on a machine
that no other layout run shared. The checkout was made at commit f97ae18 and
moved to commit 0224c83, whose only change is the repair stage's buffers
beside drivers (flow/eco.tcl), while placement ran, before any stage read
that file; the views that the build made were then committed and the
sign-off ran on the same build (see the README). Every figure up to the
repair stage equals final-3's, since the files that those stages read are
the same: setup on the extracted routes was -0.172 ns at ss in both.

=================================  ==============  ==============
Figure at ss                       final-3         final-4
=================================  ==============  ==============
Setup on the extracted routes      -0.172 ns       -0.172 ns
Register pins sharpened            16              16 (11 buffers)
Drivers upsized, round 1           258             258
Buffers beside drivers, round 1    --              34
Hold buffers, round 1              131             131
Nets routed again, round 1         --              1,501
Setup on the extracted routes,     --              -0.009 ns
round 2
Drivers upsized, round 2           --              14
Buffers beside drivers, round 2    --              3
Cells sized for setup, round 2     --              16
Hold buffers, round 2              --              17
Setup on the final database        -0.011 ns       +0.223 ns
Hold at ff on the final database   +0.053 ns       +0.082 ns
Flow's slew and capacitance        30              0
misses on the final database
=================================  ==============  ==============

The first round buffered 34 nets at their driver's pin: 27 logic gates and
scan flops at their largest size (0.65 to 0.90 ns at ss) and 7 SRAM data
outputs (22.1 to 31.7 fF, g_symbol[0] dout1[31] among them); the second
round buffered one gate at 0.65 ns and two SRAM outputs at 22.2 and 22.7 fF. Antennas: 23
nets after the first round and none after one antenna round; none after the
second. Stage times: placement 4,215 s (with trial eco-3 on 4 threads beside
it for its first hour), tree 1,197 s, routing 3,683 s, the two repair rounds
with their antenna rounds about 85 minutes, final stage about 7 minutes,
sign-off 87 minutes (DRC most of it, beside the netlist regression). The
sign-off gave SIGNOFF PASS, 30 checks passed.


Designed clock trees (tree-4)
-----------------------------

The tree stage was rebuilt (``flow/clock_tree.tcl``; ``doc/physical_plan.rst``,
section Clock trees) and judged on run final-5's placement, with working
copies of the tree scripts. Figures are placement estimates at ss_100C_1v60,
over core_clk's 9,982 register and SRAM clock pins, from the tree stage's own
report (latest rising arrival at each pin) before any balancing. Run final-5's
own tree stage gave 3.07 to 3.73 ns over its 2,995 ungated flops alone, with
its gated branches up to 0.83 ns off their mean.

==========  ===========================================  ======  ===========================
Working     Leaves and levels                            Leaves  Arrivals min / median / max
copy
==========  ===========================================  ======  ===========================
t2          gate or clkbuf_2, then clkbuf_16; eight       1,342   2.95 / 3.23 / 3.69 ns
            binary levels and two trunk inverters
t5          as t2; seven binary levels, heavy bottom      1,268   2.84 / 3.13 / 3.64 ns
            inverters halved
t6          as t5; four-way upper levels (2 4 4 4)        1,268   2.92 / 3.20 / 3.84 ns
t8          gate copy or clkbuf_4 alone; fan-outs         2,313   2.77 / 3.02 / 3.56 ns
            2 2 2 2 4 4; 693 pins split for slew
t9          as t8, cut at the middle of the spread        2,638   2.75 / 3.35 / 3.69 ns
            instead of the median
t10         as t8, smaller leaves (no split)              2,638   2.77 / 3.02 / 3.63 ns
t11         as t10, SRAM buffers hung after the tree      2,638   2.70 / 3.01 / 3.43 ns
==========  ===========================================  ======  ===========================

Leaves of two stages cost 0.6 ns (a gate at 0.32 to 0.36 ns and a clkbuf_16
at 0.25 ns) against 0.45 ns for a gate copy that drives its registers itself.
Four-way splits at the upper levels gave one inverter 0.4 pF of wire. Cut at
the middle of their spread, dense areas got bottom inverters with many
leaves. The latest leaves of t10 lay in the channel between the west SRAM
column and the flag SRAM, under an inverter whose group also held the west
column's SRAM clock pins, which lie at the macros' corners; hung after the
tree, those pins no longer load the halving (t11).

Trial tree-4 is t11 with the balancing of the committed script: 21 late
leaves moved to earlier bottom inverters and 609 early leaves padded. The
project's clock report on the tree stage's database (placement estimates):

=========  ==================  ==================  =================
Clock      Skew ss / ff        Insertion ss        Mean ss
=========  ==================  ==================  =================
core_clk   0.475 / 0.215 ns    3.410 ns            2.903 ns
rx_clk     0.179 / 0.057 ns    2.923 ns            2.744 ns
host_clk   0.081 / 0.037 ns    2.918 ns            2.753 ns
ring_clk   0.128 / 0.034 ns    3.109 ns            2.913 ns
=========  ==================  ==================  =================

Every domain meets its skew and insertion targets there. The core_clk tree
has 1,852 gate copies, 703 clkbuf_4 leaves, 20 SRAM clkbuf_16, 354 clkinv_16
and 609 pads; no register clock pin passed 0.2 ns of slew at ss, so none was
split. After the stage's repairs, setup was +0.260 ns at ss and hold
+0.116 ns at ff (run final-5's tree stage: +0.320 and +0.097 ns). At global
route, after its setup repair, setup was +0.288 ns at ss and
hold +0.128 ns at ff with no overflow (run final-5: +0.238 and +0.051 ns), and
detailed routing on 14 threads took 22 minutes and ended with no violation.

Trial tree-4 was then carried through routing, both repair rounds and the
final stage on 14 threads (``make final`` in its own build folder, from run
final-5's placement; the tree stage took 865 s, routing with its antenna
rounds 2,283 s, the two repair rounds about 40 minutes and the final stage
257 s). Setup on the extracted routes was -0.062 ns at ss before the first
repair round (run final-5: -0.172 ns), and the final database gave +0.248 ns
at ss and +0.043 ns of hold at ff (run final-5: +0.223 and +0.082 ns). The
project's clock report on the final database with its extracted parasitics:

=========  ==================  ==================  =================
Clock      Skew ss / ff        Insertion ss        Run final-5
=========  ==================  ==================  =================
core_clk   1.017 / 0.366 ns    4.050 ns            1.824 / 0.638 ns,
                                                   4.881 ns
rx_clk     0.181 / 0.052 ns    2.939 ns            0.279 / 0.100 ns
host_clk   0.086 / 0.037 ns    2.928 ns            0.281 / 0.106 ns
ring_clk   0.899 / 0.310 ns    3.787 ns            0.681 / 0.228 ns
=========  ==================  ==================  =================

core_clk's pins lie between 3.03 and 3.36 ns at ss up to the 95th percentile
(median 3.18 ns), 0.15 ns after the tree stage's estimate. The late 156 pins,
up to 4.05 ns, and ring_clk's late 48 are registers behind gate copies whose
clock inputs the repair stage found over 0.2 ns of slew at ss on the routed
wires and gave a clkbuf_4 of their own, in both rounds: 52 and then 35 pins,
with 12 and 5 buffers, each 0.25 to 0.45 ns. The gates' clock inputs sit on
bottom inverters with many leaves over long wires, and ring_clk's 24 leaves
hung on its single top inverter (0.27 pF), since the level count allowed no
level for 24 leaves.

Three working copies then judged fixes at the tree stage, on the same
placement (placement estimates at ss; pins over 0.2 ns counts register and
clock gate clock pins):

=======  ============================================  ============  ==============  ==============
Copy     Change                                        Pins over     core_clk skew   ring_clk skew
                                                       0.2 ns        / insertion
=======  ============================================  ============  ==============  ==============
tree-4   as committed in the previous flow             62            0.475 / 3.410   0.128
t12      a second inverter on the same parent for      --            max 3.547       --
         each bottom inverter over 0.15 ns, twice;
         at least three levels for small clocks
t13      each slow bottom inverter hands its farthest  19            0.481 / 3.410   0.286
         leaves to a neighbour; three levels
t14      as t13, twice, without moving late leaves     18            0.469 / 3.422   0.286
=======  ============================================  ============  ==============  ==============

t12 slowed the parents of the split inverters and put the 95th percentile of
core_clk's leaves at 3.31 ns, 0.15 ns later, so after balancing its latest
pin stood at 3.55 ns. The committed tree stage is t14. Its 18 pins over
0.2 ns are clock gate copies on three bottom inverters: six of
g_fields[10] and six of the framer at 0.20 ns, and eight of the register
ring's degree gate at 0.35 ns, on one inverter that no neighbour within
300 um could relieve. ring_clk's three levels raise its skew at the tree
stage but keep its 24 leaves off one inverter. t14 has not been routed; a
clean ``make signoff`` of the flow will show what the repair stage still
sharpens.

The sign-off command ran on trial tree-4's final database too, in its own
build folder. It passed lock, design, bench, structure, coverage, crossings,
placement, antenna, grid, mutants, parasitics, slack (48 of 48: setup
+0.248 ns at ss, hold +0.008 ns at worst), corners, power (146.05 mW),
constrained, clocks (19 of 19, clock-pin slew and port skew among them), sdc,
exceptions, rtl, routing, IR drop, LVS and DRC. Electrical failed on one pin,
an SRAM data input (g_symbol[0] din0[29]) at 0.7563 ns of slew against
0.75 ns, in both modes at ss. The rest failed on the trial folder, not the
layout: it had no synthesis netlist or views, and the SRAM LEF copies were
not made, so equiv, size, gatesim, rebuilt and macros could not run, and
record found the figures of another layout. With final-5's synthesis netlist
linked in, ``signoff run --only equiv,size,gatesim`` in a folder of its own
passed equiv (6 of 6: the gate copies are proved equal to the synthesised
gates), size, and gatesim (24 of 24: the bench on the synthesised and the
final netlist).
