Run final-15: release 1.3 laid out with the flow's antenna figures
==================================================================

A measurement of run final-14's GDS, with the metal and gates inside the
SRAMs, found 16 nets over the technology LEF's antenna limits, which the
flow's and the sign-off's check_antennas had passed. The worst was
``u_peeling_engine.update_onehot[108]_reg/D``: 5,228 on met3 against 2,774.
A limit of 2,774 is exactly what one diode_2 (0.4347 um² of diffusion)
gives. The kit's cell LEF also gives the diode's pin a gate area of 0.4347
um², and check_antennas adds it to the gate area of the net. On a one-net
case (``scripts/antenna_case.tcl``: a D input whose 500 um of met3 joins its
driver only through met4, with one diode) check_antennas read 1,433 against
2,774 and passed, while the ratio without the diode's gate area is 6,377.

The flow now reads a copy of the kit's cell LEF without that gate area
(physical plan, section Antennas), and the antenna rounds after detailed
routing put a buf_8 beside a gate that would need more than four further
diodes. ``make antenna-check`` checks the final database with those views.

Run final-15 is the flow of commit ee001f1 from an empty build folder on 8
threads. Synthesis, placement and the tree stage repeat run final-13's
figures (-0.891 ns after the tree, before its repair). The first routing
stage ended with 276 nets over the ratio, since its rounds found no pin to
buffer (a list of escaped names passed to get_pins matched nothing). After
the fix it ran again:

=============================  ========================================
Step                           Result
=============================  ========================================
global routing repair          1,799 violations on the estimated routes;
                               1,714 jumpers and 3,457 diodes; 23 left
antenna rounds after detailed  279 nets; 57 buffers; 234; 1 buffer;
routing                        233; diodes; 5; 1 buffer; 4; diodes; 0
repair stage, round 1          26 pin buffers, 4 repeaters; 4 antenna
                               nets, then 1 buffer and diodes; 0
repair stage, rounds 2 and 3   1 pin buffer; 2 antenna nets, then 0
final stage                    setup +0.326 ns at ss, hold +0.092 ns at
                               ff on its extraction
=============================  ========================================

The final database holds 3,731 diodes and 60 antenna buffers, and
``scripts/antenna_check.py`` passes on it (0 nets). The first repair round's
repeater step had stopped on the csb1 net of ``g_edge[1]``, which runs
through 57 diodes' pins: the route's pieces meet only on those pins, and the
path search did not join them. It now joins the points on a pin.

The sign-off (``scripts/signoff_all`` with ``--record``) passed every check
but two: mutants, open on its tool row as before, and rebuilt, since the
views had changed. After ``make views-commit``, ``signoff run --only
rebuilt`` passed (6 of 6). Every own script passes, the antenna check among
them. Lines from the sign-off::

    FAIL  rebuilt      1 of 6 items passed, 0 s
    PASS  antenna      1 of 1 items passed, 178 s
    PASS  electrical   19 of 19 items passed, 577 s
    PASS  slack        48 of 48 items passed, 579 s
    OPEN  mutants      1 of 2 items passed, 755 s
    PASS  routing      6 of 6 items passed, 917 s
    PASS  lvs          11 of 11 items passed, 1240 s
    PASS  drc          3 of 3 items passed, 2013 s
    figures: bench_cycles_per_packet=79.95 synth_cells=67819 die_area_um2=6.9096e+06 core_area_um2=6.7921e+06 cell_area_um2=8.9736e+05 wire_length_um=6.092e+06 power_mw=145.63 period_ns=12.66 setup_slack_ns=0.32579 hold_slack_ns=0.057619 timed_endpoints=58191 exceptions=25 excepted_endpoints=10213 max_delays_ns=12.66
    SIGNOFF FAIL fec_decoder (not signed off): 28 passed; failed: rebuilt; open: mutants; not applicable: frozen, levels, faults, record

=====================  ===========  ===========
Figure                 final-14     final-15
=====================  ===========  ===========
Setup at ss            +0.342 ns    +0.326 ns
Hold (shift, ff)       +0.058 ns    +0.058 ns
core_clk skew, ss      0.493 ns     0.503 ns
core_clk insertion     3.378 ns     3.384 ns
Cell area              894,210 um²  897,360 um²
Wire                   6.088 m      6.092 m
=====================  ===========  ===========

The release bars ran later on this build as run rel-6 and failed the
mutant check alone (``release-1.3.rst``). Not run on this build:
``make regress`` on the new netlist, and a measurement of its GDS with the
metal inside the SRAMs, which check_antennas does not count.
