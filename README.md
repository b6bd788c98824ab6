# fec_decoder

fec_decoder is the deinterleaver and LT fountain decoder of an optical
ground-terminal receiver. It takes the demodulator's bytes on `rx_clk`,
undoes a 32-branch convolutional interleaver in SRAM, frames 40-byte packets
with a CRC-32, and recovers each block of source symbols with a peeling
decoder on `core_clk` (79 MHz). Decoded blocks leave on an AXI4-Stream port on
`host_clk`, and a register ring on `ring_clk` programs the degree table and
reads the counters. The block is one flat level on sky130hd with ten SRAM
macros, about 68,000 cells at `SOURCE_SYMBOLS` = 96.

![Routed layout of release 1.3 (run final-15, commit ee001f1)](runs/final-15_layout.png)

State: release 1.3 (commit 75d3891, `ID` 0xFEC3) is the release handed off,
and it is not signed off. Its layout is run final-15's, the flow from an empty
build folder (`runs/final-15.rst`). The sign-off of that layout passes every
check except the mutant check, which catches 25 of its 30 mutants against the
26 that it requires and stays open on a fault of the command (below). The
sign-off therefore reads SIGNOFF OPEN, and the release bars on the same build
(run rel-6, `runs/release-1.3.rst`) fail on the mutant check alone. A check
that stays open on a fault of the command does not hold back hand-off, which
goes on from the best routed database, and run final-15's is that database.
Release 1.2 (commit 01ccaed) is the last signed-off release, but it must not
be integrated: its decoder stops taking packets for a block whose open
sources all have full edge lists while slots are free, so such a block never
decodes, and its antenna figure is not known (below).

## Targets and results

Figures of release 1.3 (commit 75d3891) from run final-15 (`runs/final-15.rst`), whose
sign-off recorded them in `runs/signoff.csv`, and from run rel-6, the release
bars on the same build (`runs/release-1.3.rst`), where the row names it.

| Target | Specification | Measured | State |
|---|---|---|---|
| Setup, func | 0 ns at 12.66 / 32 / 20 / 100 ns, 5% OCV | +0.326 ns at ss, +2.64 ns at tt, +3.62 ns at ff | met |
| Hold, func and shift | 0 ns | +0.502 / +0.199 / +0.092 ns at ss / tt / ff in func; +0.350 / +0.129 / +0.058 ns in shift | met |
| Setup, shift | 0 ns at 40 ns | +13.18 ns at ss | met |
| Recovery and removal | 0 ns | recovery +5.56 ns at ss, removal +0.120 ns at ff in func; removal +0.099 ns at ff in shift | met |
| Port skew, func | 3% of the period or 500 ps of the mean | within every limit at every corner (core_clk 0.036 ns at ss) | met |
| Port skew, shift | 1.2 ns | 0.322 ns at ss over 9,678 scan port registers | met |
| Clock-pin slew at tt | 150 ps | 110.0 ps worst | met |
| Clock skew per domain (own script) | 0.6 ns | core 0.503 ns at ss, 0.201 ns at ff; rx 0.202, host 0.155, ring 0.305 ns at ss | met |
| Insertion delay (own script) | 3.5 ns core, 4.0 ns others | core 3.384 ns at ss; rx 2.95, host 3.29, ring 3.11 ns at ss | met, 116 ps inside the core_clk limit |
| Slew, capacitance, fanout | Liberty and 0.75 ns | no pin over its limit at any corner in either mode (worst slew 0.628 ns at ss, an SRAM address pin) | met |
| Antennas | no violation | 0 nets by `make antenna-check` with the flow's cell views (3,731 diodes, 60 antenna buffers); the sign-off's check also passes, but it reads the kit's LEF and cannot fail a net that one diode leaves over the limit; metal inside the SRAMs is counted by neither | met by the project's check, SRAM-internal metal not checked |
| Routing | no violation, met1 to met5 | 0 violations, 0 of 87,272 signal nets open, 6.09 m of wire | met |
| DRC and LVS | no error | 0 DRC errors, LVS clean | met |
| Static IR drop | 3% per rail | 0.333% (5.99 mV) at 145.6 mW, fed at the met5 strap ends | met |
| Utilization, aspect | 48%, 1.6:1 at the frozen outline | 52.53% on the final database (sign-off's figure); 1.60 | met |
| Clock-domain crossings | every crossing listed and structured | pass | met |
| Gate simulation, equivalence | all runs on both netlists | pass (the gate copies are proved equal to the synthesised gates) | met |
| Hand-off views | committed views equal the built ones; no model check more optimistic than the layout | all six equal the views built by run final-15 (run rel-6); the padded timing models agree with the layout within 0.02 ps at all 396 port checks of the three corners | met |
| Scan shift (own script) | twelve chains shift | 874 and 875 flops, 10,493 in all, patterns intact | met |
| Four-state run (own script) | no unknown control output | pass | met |
| Outline (own script) | frozen outline, macros as planned | pass | met |
| Reset sweep and stop-restart regression | every decodable block, 64-cycle recovery, resets in every cycle of a crossing | both pass on release 1.3's RTL (725 sweep points) and on run final-14's netlist of the same RTL (40 points, 3 blocks); not run on run final-15's netlist (`runs/regression.rst`) | met on the RTL, netlist of run final-15 not run |
| Throughput | at most 100 core cycles a packet, over the packets that the decoder takes in | 79.95 (workload), 79.97 (workload_high); no packet dropped at a block change | met |
| Bench run time | twelve runs under 40 s together | 49 s in run rel-6 beside the sign-off's other checks; the time is in the RTL and the SRAM models (`runs/bench_runtime.rst`) | over |
| Coverage | 90% of lines and branches | 99.6% lines, 98.9% branches | met |
| Mutants | 26 of 30, 14 of 20 in control | 25 of 30, 19 of 20; four of the five survivors (5, 18, 29, 30) proved equivalent by `make prove-mutants`, the command's own proof of mutant 30 ends undecided at its CPU limit, and the fifth (13, the ring synchroniser's first stage) reconnects earlier, which the interface specification allows, and has no test | not met, open on a fault of the command (`signoff/pending`) |
| Size | about 65,000 cells as corrected (K moves it by about 1%), at most 72,000 | 67,819 cells in synthesis by the sign-off's count (63,675 without buffers and ties) | within the ceiling |
| Macro and die area | at least 2,601,500 um2 of macros; die at most 6,909,612 um2 | 2,601,589 um2; 6,909,611 um2 | met |
| One clean `make signoff` of the final commit | SIGNOFF PASS and every own script | run final-15: SIGNOFF OPEN on the mutant check alone once its views were committed, own scripts pass; its routing stage ran twice, so it was not one uninterrupted run | not met |

Slack on the SRAM read paths rests on the macros' typical-only timing view,
which sign-off derates by 10%, so those figures are estimates. The
verification plan (section Known weaknesses) lists what the testbench and
the model do not yet cover.

## Open items

Each item is listed with its reason in the verification plan, section Known
weaknesses, or in the design review.

* The mutant check's main draw catches 25 of its 30 mutants, one fewer than
  it requires, so release 1.3 is not signed off. Four of the five survivors
  are proved equivalent by `make prove-mutants`. One of them, mutant 30, only
  lets a recovered source's edge list and use count grow, and the command's
  own proof of it ends undecided at its CPU limit, so the item stands in
  `signoff/pending` as a tool row. Mutant 13 of the register ring cannot be
  seen at the ports at the specified clock ratio and has no test and no
  proof.
* The flow repairs and checks antennas with a copy of the kit's cell LEF in
  which diode_2 has no gate area. The kit's LEF gives the diode's pin a gate
  area equal to its diffusion, and check_antennas adds it to the net, so one
  diode seems to cut a ratio about fourfold. Gates that diodes cannot protect
  get a buffer beside them (`doc/physical_plan.rst`, section Antennas). The
  sign-off's antenna check reads the kit's LEF and so passes a net that one
  diode leaves over the limit. `make antenna-check`, a step of
  `scripts/signoff_all`, stands in for it with the flow's views, and
  `make antenna-cases` (in CI) shows it failing on a one-net layout that
  check_antennas with the kit's LEF passes. Release 1.3 holds 3,731 diodes
  and 60 antenna buffers and has 0 nets over the ratio by
  `make antenna-check` (run final-15). Release 1.2 was repaired and checked
  with the kit's LEF only, so its antenna figure is not known.
* Neither antenna check counts metal inside the SRAMs, and release 1.3's GDS
  has not been measured with it.
* The twelve bench runs took 49 s in run rel-6, and up to 90 s in other
  sign-off runs, against the 40 s target. The time goes to the RTL, the SRAM
  models and the backpressure run's six SRAM layouts.
* CI takes 47 to 52 minutes against the 20 minute aim, nearly all of it in
  global placement with its timing-driven repair.
* The list-full rule depends on how far the peel has got, so the testbench's
  judgement of which blocks must decode plays lagging pops as well, which is
  a sample and not a proof.
* `make regress` has not been run on run final-15's netlist. It passed on
  run final-14's netlist of the same RTL.
* Design review rows R20 and R21 are open, R22 is fixed in its assertion with
  no run reaching the case, and R30 (a peel restart while the host stalls)
  and R33 (the list-full rule's timing) are accepted with their reasons.

## Release 1.3

Release 1.3 mends full edge lists. A packet is dropped as list full only when
it names two or more open sources, one of them with a full list. A packet
whose one open source has a full list is taken as a slot of degree one that
no list holds, and a pop discards such a slot when another pop has recovered
its source (design review rows R32 and R33, specification, section Taking a
packet). The limits run's blocks 0C0B and 0C0C fail on release 1.2's RTL and
pass on release 1.3's. Run final-15 gives setup +0.326 ns at ss, hold
+0.092 ns at ff in func and +0.058 ns in shift, core_clk 0.503 ns of skew and
3.384 ns of insertion at ss, 0 routing violations, and a clean DRC and LVS.

## Releases

Each release is one commit. A release is signed off by a clean
`make signoff` and by the release bars (`signoff run --release`) on the same
build. A check that stays open on a fault of the command does not hold back
a release: it goes on unsigned from the best routed database, and the table
says so. Release 1.3 is such a release.

| Release | Commit | Runs | State | Record |
|---|---|---|---|---|
| 1.0 | 0572c28 | final-5, rel-2 | SIGNOFF PASS in both runs, but the project's clock report failed on core_clk and ring_clk | `runs/release-1.0.rst` |
| 1.1 | 94353f0 | final-7, rel-3 | SIGNOFF PASS in both runs, and every project script passes | `runs/release-1.1.rst` |
| 1.2 | 01ccaed | final-11, rel-4 (layout of final-10) | SIGNOFF PASS in both runs, and every project script passes; stops a block whose edge lists fill while slots are free, and its antennas are not known | `runs/release-1.2.rst`, `runs/final-11.rst` |
| 1.3 | 75d3891 | final-15, rel-6 | handed off, not signed off: SIGNOFF OPEN (mutants, 25 of 30 against 26, open on its tool row), and the release bars fail on the mutant check alone; every project script passes | `runs/release-1.3.rst`, `runs/final-15.rst` |

Release 1.1 changed the clock trees and the repair rounds on the routed
wires. Release 1.2 changed the RTL of the peeling engine and the output unit
(`runs/mends-1.2.rst`), and release 1.3 the peeling engine's list-full rule.
Both were laid out again by the flow on the same outline and pins. ECO 1 made
the first of release 1.2's changes on release 1.1's routed database
(`runs/eco-1.rst`) and was not taken further, because the later changes move
the RTL again. Its scripts, patch and configuration stay in `eco/`, outside
the build and CI, and run at commit a412ce1.

## RTL freeze

The RTL was frozen at commit 3e967ac (64,612 cells at `SOURCE_SYMBOLS` = 96).
Later RTL changes need a reason from a report, a review or a failing test.

One change followed the freeze, in the peeling engine's parking. The model's
cycle estimate (`python3 model/estimates.py`) showed that the final peel of a
block lasts a median of 4,157 core cycles with the default degree table, in
which about 41 packets of the next block arrive (largest 74, and 97 with the
high table), so the 8-entry parking queue overflowed at nearly every block
change. The old throughput figure divided by PKT_OK and so hid that loss.
Parking is now limited only by free slots: each parked slot keeps its own
seed, and the parked slots are taken in ascending slot number (specification,
section Block end and parking). The change adds 3,153 cells (67,765 in
synthesis, +0.5% of area with the macros), and the outline stays as frozen.
A second change followed, in the register ring, for a failing test: the
reset sweep of `make regress` found that a core reset in the last cycles of a
ring write left the write made after the reset, where the interface
specification says that the reset wins. The core half's synchroniser of the
ring half's `up` level now resets high, so the core half connects again only
after the ring half has flushed its request (specification, section
Crossings). It changes two flops from reset to set.
Release 1.2's three changes each follow a failing test (`runs/eco-1.rst`,
`runs/mends-1.2.rst`). They add one flop to the peeling engine and three to
the output unit, and synthesis gives 68,140 cells by the sign-off's count
(run final-8), within the specification's ceiling of 72,000.
Release 1.3's change follows a failing test too: a block whose open sources
all had full edge lists while slots were free never decoded (design review
row R32). The list-full rule now drops a packet only when it names two or
more open sources, one of them with a full list, and a pop discards a slot
of degree one whose source another pop has recovered. Synthesis gives
67,819 cells by the sign-off's count (run final-15).

The outline is computed from 48% utilization (cells as scan flops, taps and
macros over the core) at 1.6:1 on the frozen netlist:

| Figure | Value |
|---|---|
| Core | 3,299.12 x 2,061.76 um |
| Die | 3,319.12 x 2,081.76 um |
| die_area_um2 | 6,909,611 |

## Hand-off views

`make views` builds the hand-off views from the final database into `build/views/`, and `make views-commit` copies the small ones over the committed copies in `views/`. The abstract, the three timing models and the two constraint files are committed, each with a header that names its generator. The netlists, parasitics and GDS are built only, because they are too large and are never committed. The timing models are written for func mode, one corner a session, from the hand-off constraints without port drivers. They rest on the typical-only SRAM view, derated by 10%, so their figures are estimates. The constraint files stand alone: every value is resolved, and they read into a fresh sta session with the netlist and parasitics and no other project file.

| View | File | Size (run final-15) | Kept |
|---|---|---|---|
| Abstract | `views/lef/fec_decoder.lef` | 42 kB | committed |
| Timing models (ss, tt, ff) | `views/lib/fec_decoder_ss_100C_1v60.lib` and the tt and ff files | 161 kB each | committed |
| Constraints, func mode | `views/sdc/fec_decoder_func.sdc` | 43 kB | committed |
| Constraints, shift mode | `views/sdc/fec_decoder_shift.sdc` | 685 kB | committed |
| Netlist | `build/views/netlist/fec_decoder.v` | 12 MB | built |
| Netlist with supplies, taps and decaps | `build/views/netlist/fec_decoder.pwr.v` | 23 MB | built |
| Parasitics (ss, tt, ff) | `build/views/spef/CORNER.spef` | 118 to 122 MB each | built |
| Layout | `build/views/gds/fec_decoder.gds` | 166 MB | built |

`make views-check` runs again after every build. It reads each mode's constraints alone at every corner and requires the flow's worst setup and hold slack to within 5 ps. It then times each model against the layout's port paths and fails where a model differs from the layout by more than 0.5 ps. The models carry the derates and the spread of the block's own clock latency in padded arcs (`runs/timing_models.rst`). In run final-15 all 396 port checks of the three corners agreed within 0.02 ps.

The committed views are release 1.3's, built from run final-15's final
database, and the sign-off's rebuilt check found them equal to the built ones
in run rel-6. The abstract gives each signal pin the gate and diffusion areas
that the pin's net joins inside the block. Release 1.2's views are those of
commit 01ccaed, built from run final-10's final database. A change to the
flow that moves the layout changes the views, so the committed views hold
only after a run of the same flow.

## Using the repository

You need the installed sign-off command `signoff`, Yosys (with read_slang),
OpenROAD, Verilator 5, Icarus Verilog 13, KLayout, Python 3 with pytest, and the
sky130A kit at `$PDK_ROOT`. Make `build/` a link to a folder with room for
the databases before you start.

| Command | What it does |
|---|---|
| `make ci` | the landing checks: model tests, `signoff run --only lock,design,bench,coverage,mutants`, the flow through global placement, the early sign-off run and the floorplan and scan check |
| `make synth floorplan scan place cts route eco final` | the flow stage by stage, each saving its database under `build/` (`eco` is the repair on the extracted routes) |
| `make signoff` | builds every stage to GDS, then signs off (`scripts/signoff_all`): the hand-off views, `signoff run signoff/fec_decoder.toml`, and the project's own scripts on the final database; `SIGNOFF_RECORD=1` renews the recorded figures |
| `make cases` | regenerates `tests/cases` from the reference model |
| `signoff run signoff/fec_decoder.toml --only design,bench` | the testbench's twelve runs on the RTL |
| `python3 scripts/xcheck.py` | the four-state Icarus run of the RTL with traffic |
| `python3 scripts/scan_shift.py` | shifts a pattern through the twelve chains of the final netlist in Icarus |
| `make views` | builds the hand-off views from the final database (`make views-commit` copies the committed ones) |
| `make offset-table` | prints the integration notes' table of the committed timing models' offsets (`scripts/offset_table.py`) |
| `make clock-figures` | measures every clock tree in both modes at ss, tt and ff for the integration notes |
| `make tree-picture` | draws the four clock trees of the final database into `build/final/clock_tree.png` (`scripts/clock_tree_dump.tcl`, `scripts/tree_image.py`) |
| `make regress` | the reset sweep and the stop-restart regression on the RTL and the final netlist (the RTL in about 5 minutes with its build; the netlist scenarios took 45 to 71 minutes beside other runs in runs final-4 and final-7, and 36 to 38 minutes for release 1.2) |
| `make prove-mutants` | proves five surviving mutants equivalent by induction (about 18 minutes) |

The test command is `make ci`, which `.ci/run` calls after installing what
it needs, with the flow pinned to 6 threads. CI runs the flow only through
global placement and the scan stitch (`make global-place`, which runs
`flow/place.tcl` with `PLACE_STOP=global` and saves
`build/place_global/fec_decoder.odb`). The commands of `make place` are the
same up to that point, and the release's placement is built only by
`make place`. The early sign-off run and the floorplan and scan check read
the global placement. The sign-off's macro and grid checks read the scan
database instead, because global placement leaves cells off their rows and
over the SRAMs, so the checks of macro overlap and rail connection cannot
pass before detailed placement. Only a `SIGNOFF PASS` from
`signoff run signoff/fec_decoder.toml` signs the design off.

## Contents

| Folder | Contents |
|---|---|
| `doc/` | specification, interface, unit interfaces, physical plan, verification plan, design review, integration notes |
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | the self-checking top-level testbench, its directed review cases, and the benches of the scan shift and four-state runs |
| `model/` | the bit-exact reference model and the case generator |
| `tests/cases/` | testbench cases, generated by `model/make_cases.py` |
| `constraints/` | SDC for the func and shift modes |
| `flow/` | synthesis, floorplan, power grid, scan, placement and later stages |
| `scripts/` | the project's own checks and CI steps |
| `signoff/` | the sign-off configuration and the specification's limits |
| `eco/` | ECO 1 on release 1.1's database (the patch of the source, the gate-patch writer, the scripts on the routed database and its sign-off configuration), outside the build; they run at commit a412ce1 with `make eco1` |
| `runs/` | run table, run records and the layout picture |
