Trial placement
===============

The trial runs take the full-size RTL through synthesis, floorplan, the scan
flop swap, chain stitching, global and detailed placement, with the func
constraints at ss_100C_1v60, 5% OCV on cells and nets, 10% on the SRAMs, and
ideal clocks. Each was judged at placement, as the plan asks, before any clock
tree or routing.

Degree-loop and pop paths
-------------------------

The first placement (trial-1) missed core_clk by 1.62 ns, with a TNS of
-1049 ns over the peeling engine's slot states::

    Startpoint: u_peeling_engine.ripple_pick[1]_reg
    Endpoint:   u_peeling_engine.slot_state[97]_reg
    ...
    -1.618   slack (VIOLATED)

The pop decoded the registered ripple pick and went on through the degree
test, the state update and the per-slot write enables in one cycle, 38 cells
deep. The engine now reads the degree and index one cycle after taking the
ripple entry, through the degree loop's own AND-OR read, and registers the
block comparison a cycle ahead of the decision. Trial-2 then met core_clk with
0.28 ns to spare, and its worst path became the half-cycle SRAM read of the
deinterleaver.

Scan ports
----------

Trial-2 stopped after placement because the flow fails on an unconstrained
endpoint, and the SCD pin of each chain's first flop was one: the func
constraints bounded ``scan_in`` by ``set_max_delay`` but gave it no input
delay, so the bound had no start. A zero delay against core_clk at the mean
clock arrival now starts it, and the early sign-off run on trial-4 passes
``constrained``, ``sdc`` and ``exceptions``.

Trial-4
-------

Trial-4 is the committed RTL at K = 96 (commit 88765d6), placed by
``make ci-flow`` from a clean checkout with 8 threads.

==========  ==================  =================================================
Clock       Worst setup slack   Path
==========  ==================  =================================================
core_clk    -0.020 ns           data SRAM 0 ``dout0[6]`` to ``stored_byte[6]``
rx_clk      +14.35 ns           ``u_rx_reset.stage_2`` to the first lockup latch
host_clk    +5.39 ns            ``m_axis_tready`` to ``m_axis_tdata[27]``
ring_clk    +42.69 ns           ``ring_in_strobe`` to ``ring_out_data[5]``
==========  ==================  =================================================

The core is 3292.2 by 2059.0 um (6,768,912 um2, aspect 1.60) and utilization
is 50.7% after repair, against 48% at the floorplan. Every floorplan and scan
check passes: twelve chains of 852 or 853 flops with lockup latches at the
domain changes, heads and tails on core_clk flops, and scan_en on all 10,417
SCE pins. Placement took 2,042 s and 1.6 GB.

The worst core_clk path is the half-cycle read of a deinterleaver data SRAM,
a typical-view estimate. The register that takes the byte was placed in the
centre of the die, so six wire buffers carry ``dout0`` across the west
column's channel. Two faults remain for the next stages:

* 158 slew violations, mostly the tied port-1 address pins of the
  deinterleaver SRAMs (``addr1[7]`` at 6.5 ns against 0.75 ns), because one
  tie cell drives pins across the column.
* The placer packs the logic into the centre at its target density of 0.6,
  and estimates the top 0.5% of routing tiles at 1.15 times their capacity,
  so global routing is likely to overflow there.

The layout picture of trial-4 is ``trial_placement.png``: the four data SRAMs
in the west column, the flag SRAM east of it, the edge-list SRAMs north and
south of the engine, the symbol SRAMs in the east column, and the logic
between them.
