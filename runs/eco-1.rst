ECO 1: no packet dropped while a slot is free
=============================================

ECO 1 fixes design review row R19 on release 1.1's routed database and
makes release 1.2. The release's RTL, constraints and scripts are unchanged,
so ``make`` rebuilds release 1.1's database as it was, and the ECO is a
script on that database.

Cause
-----

The peeling engine's free-slot pick (``free_pick_valid``, ``free_pick``) is
a register computed from the slot states, so it shows a slot freed in cycle
t only in cycle t+2. A packet that would be parked, or a packet of the
current block at the drop rules, was dropped as PARK or NO_SLOT in cycle t+1
when no other slot had been free, although the freed slot was free then. The
specification (section Block end and parking) allows such a drop only when no
slot is free.

The registered pick stays, since the state registers' path to the pick has
0.16 ns of setup margin at ss. A packet now waits one cycle when a slot is
free but the pick shows none (``pick_behind``). The wait masks the framer
packet's compare flag outside a replay while the intake is idle
(``compare_go``) and holds the drop rules (``rules_hold``). The paths from
``compare_ready`` and ``block_started``, where the wait enters, had about
4 ns of margin. The slot taken is the lowest one that was free in the
previous cycle, which the specification now states. The ID register reads
0xFEC2. R22's assertion now ignores the fold data of a cancelled intake, and
the specification states R23's five outcomes.

The failing case before the fix
-------------------------------

The limits run holds two directed cases that drive R19: a block held by the
host keeps 92 slots, other blocks take the rest, and in twelve trials the
host takes exactly 8 words, which frees one slot, a few ns earlier each
trial, once at the drop rules (``r19_intake_freed_slot``) and once while a
newer block parks (``r19_park_freed_slot``). The drop counters cannot tell
the released engine from the fixed one, since a design with a cycle more on
the free path would drop the same packets. The exact check is a pair of RTL
assertions, ``no_slot_drop_full`` and ``park_drop_full``, that no packet is
dropped for want of a slot while a slot is free.

``make eco1-before`` runs the cases on the released RTL with only the two
assertions added (``eco/eco1_before.patch``). The sign-off's bench stops the
limits run at the first assertion; a second run of the same program with a
higher error limit counts them all::

    FAIL  bench        17 of 18 items passed, 56 s
            fail run/test=limits,cases=cases: %Error: peeling_engine.sv:1562: Assertion failed in fec_decoder_tb.dut.u_peeling_engine.no_slot_drop_full: 'assert' failed.
    [2288208000] %Error: peeling_engine.sv:1562: Assertion failed in fec_decoder_tb.dut.u_peeling_engine.no_slot_drop_full: 'assert' failed.
    [2301020000] %Error: peeling_engine.sv:1562: Assertion failed in fec_decoder_tb.dut.u_peeling_engine.no_slot_drop_full: 'assert' failed.
    [2303578000] %Error: peeling_engine.sv:1562: Assertion failed in fec_decoder_tb.dut.u_peeling_engine.no_slot_drop_full: 'assert' failed.
    [2477564000] %Error: peeling_engine.sv:1560: Assertion failed in fec_decoder_tb.dut.u_peeling_engine.park_drop_full: 'assert' failed.
    ...
    [2505720000] %Error: peeling_engine.sv:1560: Assertion failed in fec_decoder_tb.dut.u_peeling_engine.park_drop_full: 'assert' failed.
    eco1-before: both drop assertions fail on the released RTL

Both twins are reached: three NO_SLOT drops and six PARK drops with a slot
free. The same program built from the patched source fires neither
assertion, and the target's test then prints ``eco1-before: the R19 cases
did not fail on the released RTL`` and fails.

How the gate change is made
---------------------------

``make eco1`` copies the committed source, applies ``eco/eco1.patch``,
makes the test cases from the patched model and synthesises the copy with the
release's script. ``eco/patch_cones.py`` then reads the release's final
netlist and the patched netlist, simulates both on 8,192 random patterns with
register, macro and port values shared by name (since run eco1-1, each
64-pattern word with its own chance of a one, from 0.005 to 0.995), and replaces each
substituted register output (``compare_ready`` by ``compare_go``,
``block_started`` by ``rules_hold``, as the patch names them in
``eco/eco1.json``) with the patched netlist's value. Every other register,
macro pin and output is then compared, and only the ID register's two
changed bits differ::

    patch_cones: 21584 endpoints compared, 2 differ after the substitutions
    patch_cones: changed u_register_ring.core_read_data\[0\]_reg/D
    patch_cones: changed u_register_ring.core_read_data\[1\]_reg/D
    patch_cones: 31 cells added, 31 removed, 2 register outputs substituted, 2 endpoints rewired

The cones of the two new nets and of the two changed registers are copied
from the patched netlist, each gate reusing a release net of equal value
where one exists, and the 31 gates left without a load are removed. The
patch is simulated again on fresh patterns before it is written.
``eco/eco1.tcl`` makes the changes on the release's database by query,
places each new cell at the centre of its drivers and loads, puts a buf_4
beside the driver of each release net that gained a load, and legalises the
new cells with every release cell locked. It routes the touched nets in a
session of its own. ``eco/eco1_repair.tcl`` extracts the result, upsizes new
drivers over 0.65 ns of slew and puts a buf_8 beside one that still cannot
drive its net, as the repair stage does, with every release cell held, and
the release's antenna rounds and finishing script follow.

Run eco1-1
----------

Run eco1-1 built the ECO in the main checkout, with ``build/`` holding run
final-7's release stages (the release's inputs equal commit 94353f0's, and
only dates were renewed) and the ECO's stages built from nothing: the source
copy and its synthesis (123 s), the patch (43 s), the edits and placement
(2.3 minutes), routing, repair and antenna checks (17 minutes) and the
finishing script (6 minutes), about 26 minutes at 8 threads. ``make signoff``
then signed off both configurations side by side, release 1.1's as before and
the ECO's at the release bars, after a run of the checks that give the
recorded figures had written the ECO's record.

::

    eco1: 31 cells added, 100 nets touched, 31 nets deleted
    eco1: 46 release nets buffered beside their drivers
    eco1: cells added 77, removed 31, moved 0
    eco1: nets rerouted 146
    eco1: detailed route violations: 0
    eco1 repair: upsized 9 new drivers over 0.65 ns of slew
    eco1 repair: upsized 5 new drivers over 0.65 ns of slew
    eco1 repair: upsized 1 new drivers over 0.65 ns of slew
    eco1 repair: buffered eco1_net31 at eco1_cell30 (0.918 ns, 1 loads)
    Antenna nets after 0 repair rounds: 0
    extracted  ss_100C_1v60   setup WNS    0.159 ns  TNS      0.000 ns
    extracted  ss_100C_1v60   hold  WNS    0.498 ns  TNS      0.000 ns
    extracted  ff_n40C_1v95   setup WNS    3.667 ns  TNS      0.000 ns
    extracted  ff_n40C_1v95   hold  WNS    0.087 ns  TNS      0.000 ns

Two earlier attempts on the same patch are kept here for their lessons. With
new cells placed at the centre of every pin on their nets, one gate landed
0.4 mm from its load and the ID bit's path missed setup by 1.49 ns at ss; the
centre of the drivers and loads alone put it beside them. Without the
isolation buffers, release nets that gained a distant load reached up to
1.49 ns of slew, and the repair stage's buffering could not serve, because
it will not move a held release pin. With buffers only where the new loads
lay 100 um or more from the driver, a release gate still drove 0.82 ns into
a nearer new load, so every release net that gains a load is buffered.

Before and after
----------------

Release 1.1's figures are run final-7's, the ECO's are run eco1-1's, both
from the installed sign-off unless the row names the flow's own report.

================================================  ==================  ==================
Figure                                            Release 1.1         ECO 1
================================================  ==================  ==================
Placed instances                                  91,294              91,341
Cells added, removed, resized, moved (frozen)     --                  78, 31, 0, 0
Nets routed again (frozen)                        --                  263
Cells in synthesis (sign-off count)               67,353              68,089
Cell area                                         903,909 um2         904,265 um2
Setup slack, worst                                +0.159 ns (ss)      +0.159 ns (ss)
Hold slack, worst                                 +0.020 ns           +0.020 ns
TNS, setup and hold                               0                   0
Flow's extracted WNS, ss setup / hold             +0.159 / +0.498 ns  +0.159 / +0.498 ns
Flow's extracted WNS, ff setup / hold             +3.667 / +0.087 ns  +3.667 / +0.087 ns
Wire length                                       6.5517 m            6.5595 m
Router violations                                 0                   0
core_clk skew / insertion at ss (clock report)    0.433 / 3.466 ns    0.432 / 3.466 ns
ring_clk, rx_clk, host_clk skew at ss             0.383, 0.179,       0.383, 0.179,
                                                  0.144 ns            0.144 ns
Bench figure                                      79.95               79.95
================================================  ==================  ==================

The ECO's setup and hold paths are the release's: the worst setup path is
still ``u_peeling_engine.update_onehot[88]_reg`` to ``state_plane[542]_reg``,
and the wait's new gates sit on paths from ``compare_ready`` and
``block_started`` that had about 4 ns to spare. No new flop was added, so no
clock-tree cell or sink changed, and the clock report reads as before.

Sign-off of run eco1-1
----------------------

Release 1.1's configuration passed with the new timing models::

    SIGNOFF PASS fec_decoder: 31 passed; not applicable: frozen, levels, faults

The ECO's sign-off at the release bars was stopped with drc and lvs still
running. Up to then the frozen table, placement, routing, antennas, grid,
parasitics, electrical, slack, corners, clocks, constraints, power, IR drop,
the bench on the patched RTL, coverage and mutants had passed, as had the
project's four scripts on the ECO's database (scan shift, four-state run of
the patched RTL, clock report, outline). The equivalence check, the RTL
comparison and the gate simulation failed::

    PASS  frozen       7 of 7 items passed, 968 s
    FAIL  gatesim      23 of 24 items passed, 1321 s
            fail final/test=limits,cases=cases: fails from seed1, seed2, seed3, ones: BENCH FAIL: 36 errors in run limits, first: 1133413.3 ns: PARK is 0 at line 33696, expected at least 3
    FAIL  equiv        5 of 6 items passed, 2077 s
            fail registers: 2331 of 10489 registers' next states differ from the synthesised netlist: u_packet_framer.buffer_full[0]_reg, u_packet_framer.buffer_full[1]_reg, u_packet_framer.head_reg, u_peeling_engine.blk_failed_reg, u_peeling_engine.block_started_reg and 2326 more
    FAIL  rtl          4 of 6 items passed, 2741 s
            fail registers: 3288 of 10490 registers' next states differ from the RTL: u_packet_framer.buffer_full[0], u_packet_framer.buffer_full[1], u_packet_framer.head, u_peeling_engine.blk_failed and 3283 more

The gate patch had built the wait condition from release net ``_021995_``,
which carries the pick's inverted valid flag, where the condition is that
flag and a free slot. With even chances of a one in every pattern, one of
the 192 slots was always free, so the OR of the free flags read as a
constant 1 and the two nets had equal signatures. The ECO's netlist then
holds a packet whenever the pick is empty, even with every slot taken, so in
the gate simulation of the limits run no packet was dropped as PARK where
the case expects at least three. The regression on that netlist did not show
it.

``eco/patch_cones.py`` now draws each 64-pattern word with its own chance of
a one. On the same two netlists it builds the wait from the pick's valid
flag and two release nets that together give the OR of the free flags, and
adds 34 cells where it added 31. The ECO is to be built and signed off
again with ``SIGNOFF_RECORD=eco1 make signoff``; until then release 1.2 is
not made, and the figures above describe run eco1-1's database only.

What went unchecked
-------------------

* The rebuilt ECO: its layout, its sign-off at the release bars and its
  regression have not been run.
* ``make signoff`` from a clean checkout: release 1.1's stages came from run
  final-7's build, whose inputs equal commit 94353f0's.
* The R22 case: no run reaches a decode that cancels an intake with a fold
  in flight while a slot is parked.
