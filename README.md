# fec_decoder

fec_decoder is the deinterleaver and LT fountain decoder of an optical
ground-terminal receiver. It takes the demodulator's bytes on `rx_clk`,
undoes a 32-branch convolutional interleaver in SRAM, frames 40-byte packets
with a CRC-32, and recovers each block of source symbols with a peeling
decoder on `core_clk` (79 MHz). Decoded blocks leave on an AXI4-Stream port on
`host_clk`, and a register ring on `ring_clk` programs the degree table and
reads the counters. The block is one flat level on sky130hd with ten SRAM
macros, about 68,000 cells at `SOURCE_SYMBOLS` = 96.

State: release 1.2 (commit 01ccaed) is the last signed-off release. The head
of the repository holds release 1.3, which is laid out (run final-15) but
not released: its sign-off passes every check but one and is open on the
mutant check's tool row, so the release bars fail on that check alone.

Antennas: run final-14's layout (commit a605ae7) broke the technology LEF's
antenna limits on 16 nets when its GDS was measured with the SRAMs' metal
and gates, although the sign-off's antenna check passed it (worst
`u_peeling_engine.update_onehot[108]_reg/D`, 5,228 on met3 against 2,774).
The kit's cell LEF gives diode_2 a gate area equal to its diffusion, and
check_antennas adds it to the net's gate area, so one diode seemed to cut a
ratio about fourfold. The flow now reads a copy of that LEF without the
diode's gate area and buffers gates that diodes cannot protect
(`doc/physical_plan.rst`, section Antennas). Run final-15 (`runs/final-15.rst`)
laid release 1.3 out again from an empty build folder with it: 3,731 diodes
and 60 antenna buffers, 0 nets over the ratio by `make antenna-check`,
setup +0.326 ns at ss, hold +0.092 ns at ff in func and +0.058 ns in shift,
0 routing violations, DRC and LVS clean. The sign-off's own antenna check
still reads the kit's LEF and so counts the diode as a gate, which makes it
blind to such nets; `make antenna-check`, a step of `scripts/signoff_all`,
stands in for it, and `make antenna-cases` (in CI) shows it failing on a
one-net layout that check_antennas with the kit's LEF passes. Neither check
counts metal inside the SRAMs, and run final-15's GDS has not been measured
with it. Release 1.2's layout came from the kit's LEF and was not checked
with the flow's views, so its antenna figure is not known.

Release 1.3 mends full edge lists. In release 1.2 a packet was dropped as
list full whenever a source that it named had 16 uses, so a block whose open
sources all had full lists while slots were free took no packet again and
never decoded. A packet is now dropped as list full only when it names two
or more open sources, one of them with a full list, a packet whose one open
source has a full list is taken as a slot of degree one that no list holds,
and a pop discards such a slot when another pop has recovered its source
(design review rows R32 and R33, specification, section Taking a packet).
The limits run's blocks 0C0B and 0C0C fail on release 1.2's RTL and pass on
release 1.3's. The ID register reads 0xFEC3. Run final-13 laid out commit
57e6792 with release 1.2's flow (`runs/final-13.rst`): setup +0.341 ns at ss
and hold +0.096 ns at ff in func on the flow's extraction, 0 routing
violations and 0 antenna nets, and core_clk has 0.493 ns of skew and 3.378
ns of insertion at ss. Its sign-off failed crossings, where the ingress FIFO's Gray-pointer synchroniser pattern also matched the output FIFO's `wr_binary[4]` register (the configuration now names the register as this synthesis does, commit 216318f), and electrical, where a buf_16 drove one symbol SRAM address pin (`g_symbol[1]` `addr1[5]`) through 1,422 um of route with 0.877 ns of slew at ss against 0.75 ns. The repair stage now puts a buffer halfway along the routed path of such a net (commit 0f2fb98). Run final-14 (`runs/final-14.rst`) laid the same RTL out again from run final-13's tree stage with it: four repeaters, that pin at 0.476 ns and the worst at 0.644 ns, setup +0.342 ns at ss and hold +0.096 ns at ff, 0 routing violations and 0 antenna nets by the kit's LEF (16 over the limit in its GDS, above). Its sign-off (`scripts/signoff_all` with `--record`, after the views of commit f349800) gave SIGNOFF OPEN with 29 checks passed, and every own script passes; the release bars on the same build (run rel-5) passed 30 checks and failed mutants. Run final-12 stopped at the tree
stage, where an earlier form of the pop's check had cost 1.3 ns on the field
mux (`runs/final-12.rst`).

The mutant check's main draw catches 25 of its 30 mutants, one fewer than it
requires. The five survivors are equivalent or cannot be seen at the ports:
four are proved equivalent by `make prove-mutants`, among them mutant 30,
which only lets a recovered source's edge list and use count grow, and the
command's own proof of mutant 30 ends undecided at its CPU limit. The item
stands in `signoff/pending` as a tool row, so the sign-off reads SIGNOFF
OPEN, and the release bars, which allow nothing open, fail on it. Mutant 13
of the register ring has no test and no proof, as in release 1.2.

![Routed layout of release 1.3 (run final-15, commit ee001f1)](runs/final-15_layout.png)

Release 1.2 holds three changes to release 1.1's RTL, each with a directed
test that fails on the RTL before it (design review rows R19 and R25,
`runs/mends-1.2.rst`), and was signed off by runs final-11 and rel-4
(`runs/final-11.rst`, `runs/release-1.2.rst`). ECO 1 made the first of the
three on release 1.1's routed database (run eco1-1, `runs/eco-1.rst`), and
its netlist failed the sign-off's equivalence check through a fault of the
gate-patch writer that was fixed afterwards. It was not built again, because
the later mends change the RTL further and a new layout carries all of
them. Its scripts, patch and configuration stay in `eco/`, outside the build
and CI, and run at commit a412ce1.

Open, listed with their reasons in the table and in the verification plan
(section Known weaknesses): release 1.3's sign-off is open on the mutant
check (above), so release 1.3 is not released; the antenna checks do not
count metal inside the SRAMs, and release 1.2's antennas are not known
(above); the bench runs took 90 s in all
in run final-14's sign-off against the 40 s target, and the time
goes to the RTL, the SRAM models and the backpressure run's six SRAM
layouts; one surviving mutant of the register ring (mutant 13) cannot be
seen at the ports at the specified clock ratio and has no proof; CI takes
47 to 52 minutes against the 20 minute aim, nearly all of it in global
placement with its timing-driven repair; the list-full rule depends on how
far the peel has got, so the testbench's judgement of which blocks must
decode plays lagging pops as well, which is a sample and not a proof.
Design review rows R20 and R21 stay open, R22 is fixed in its assertion
with no run reaching the case, and R30 (a peel restart while the host
stalls) and R33 (the list-full rule's timing) are accepted with their
reasons.

Since release 1.0 (commit 0572c28, `runs/release-1.0.rst`, run final-5) the
tree stage builds all four clock trees by script (`flow/clock_tree.tcl`;
`doc/physical_plan.rst`, section Clock trees): each group of up to eight
nearby registers has its own driver, a copy of its clock gate or a clock
buffer, and the drivers hang at one depth under a tree of clock inverters,
which take half the delay of the builder's clock buffers. Run final-5 gave
core_clk 1.82 ns skew and 4.88 ns insertion at ss; trial tree-4 took the new
tree through routing and gave 1.02 and 4.05 ns, all of the excess on gate
copies whose clock inputs the repair stage sharpened with a clock buffer in
series. The repair stage now sharpens register clock pins only, since the
clock-slew limit binds those and not a gate's clock input (run final-6: no
pin sharpened, worst register clock pin 114.3 ps at tt), and repairs nets
from 90% of the slew limit, which cleared the SRAM data input that tree-4
left at 0.7563 ns. Its three rounds (`doc/physical_plan.rst`, section Repair
on the routed wires) each extract the previous round's new nets. The reset
sweep and stop-restart regression pass on the RTL and on run final-7's
netlist (`runs/regression.rst`).
`runs/runs.rst` is the table of runs, and `runs/closure_trials.rst` records
the trials and runs from full-4 to tree-4. `runs/clock_tree.png` draws run
final-7's clock trees (`make tree-picture`).

## Releases

Each release is one commit, signed off by a clean `make signoff` and by
the release bars (`signoff run --release`) on the same build. For release
1.2 the clean run was made at commit 954fb99, and the release commit adds
only the figures that it recorded in `runs/signoff.csv`.

| Release | Commit | Runs | State | Record |
|---|---|---|---|---|
| 1.0 | 0572c28 | final-5, rel-2 | SIGNOFF PASS in both runs, but the project's clock report failed on core_clk and ring_clk | `runs/release-1.0.rst` |
| 1.1 | 94353f0 | final-7, rel-3 | SIGNOFF PASS in both runs, and every project script passes | `runs/release-1.1.rst` |
| 1.2 | 01ccaed | final-11, rel-4 (layout of final-10) | SIGNOFF PASS in both runs, and every project script passes | `runs/release-1.2.rst`, `runs/final-11.rst`, `runs/final-10.rst`, `runs/mends-1.2.rst` |
| 1.3 | not released | final-15 (commit ee001f1; final-14 and rel-5 before it) | SIGNOFF OPEN once the views were committed (rebuilt passed, 6 of 6), mutants open on its tool row; every project script passes, the antenna check among them; release bars not run on it (on final-14 they failed on mutants alone) | `runs/final-15.rst`, `runs/final-14.rst`, `runs/final-13.rst`, `runs/final-12.rst` |

Release 1.1 differs from release 1.0 in its clock trees and its repair rounds
on the routed wires, and its RTL and constraints are unchanged. Release 1.2
changes the RTL in the peeling engine and the output unit and is laid out
again by the same flow on the same outline and pins.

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
67,829 cells in its summary (run final-13), and placement first lost 1.3 ns
on the field mux to an earlier form of the pop's check (`runs/final-12.rst`).

The outline is computed from 48% utilization (cells as scan flops, taps and
macros over the core) at 1.6:1 on the frozen netlist:

| Figure | Value |
|---|---|
| Core | 3,299.12 x 2,061.76 um |
| Die | 3,319.12 x 2,081.76 um |
| die_area_um2 | 6,909,611 |

## Targets and results

Figures from run final-11 (`runs/final-11.rst`), one `make signoff` of
commit 954fb99 from a clean checkout, whose recorded figures make release
1.2 (commit 01ccaed), unless the row names another run. Release 1.3's
figures, from run final-15, are in `runs/final-15.rst` and in
`runs/signoff.csv`, which now holds run final-15's recorded figures
(release 1.2's are those of commit 01ccaed). For release 1.3, run final-15
gives setup +0.326 ns at ss and hold +0.058 ns (shift, ff), no pin over a
slew, capacitance or fanout limit, core_clk 0.503 ns skew and 3.384 ns
insertion at ss, 145.6 mW, 0 routing violations, 0 antenna nets by the
flow's views (`make antenna-check`), DRC and LVS clean, 67,819 cells in
synthesis by the sign-off's count, and mutants 25 of 30 (open, above).

| Target | Specification | Measured | State |
|---|---|---|---|
| Setup, func | 0 ns at 12.66 / 32 / 20 / 100 ns, 5% OCV | +0.324 ns at ss, +2.65 ns at tt, +3.64 ns at ff | met |
| Hold, func and shift | 0 ns | +0.530 / +0.210 / +0.101 ns at ss / tt / ff in func; +0.338 / +0.123 / +0.051 ns in shift | met |
| Setup, shift | 0 ns at 40 ns | +13.17 ns at ss | met |
| Recovery and removal | 0 ns | recovery +5.65 ns at ss, removal +0.129 ns at ff in func; removal +0.080 ns at ff in shift | met |
| Port skew, func | 3% of the period or 500 ps of the mean | within every limit at every corner (core_clk 0.066 ns at ss) | met |
| Port skew, shift | 1.2 ns | 0.357 ns at ss over 9,678 scan port registers (1.110 ns in run final-5) | met |
| Clock-pin slew at tt | 150 ps | 117.4 ps worst, with no register pin sharpened | met |
| Clock skew per domain (own script) | 0.6 ns | core 0.530 ns at ss, 0.212 ns at ff; rx 0.175, host 0.190, ring 0.263 ns at ss (run final-5: core 1.82, ring 0.68 ns) | met |
| Insertion delay (own script) | 3.5 ns core, 4.0 ns others | core 3.440 ns at ss; rx 2.93, host 3.08, ring 3.15 ns at ss | met, 60 ps inside the core_clk limit |
| Slew, capacitance, fanout | Liberty and 0.75 ns | no pin over its limit at any corner in either mode (worst slew 0.731 ns at ss, an SRAM address pin) | met |
| Antennas | no violation | 0 nets by the sign-off's check, which reads the kit's LEF and counts each diode as a gate; not checked with the flow's views, and run final-14's layout from the same LEF had 16 nets over the limit in its GDS | not known (release 1.3, run final-15: 0 nets by `make antenna-check`) |
| Routing | no violation, met1 to met5 | 0 violations, 0 of 87,609 signal nets open, 6.18 m of wire | met |
| DRC and LVS | no error | 0 DRC errors, LVS clean | met |
| Static IR drop | 3% per rail | 0.334% (6.02 mV) at 145.8 mW, fed at the met5 strap ends | met |
| Utilization, aspect | 48%, 1.6:1 at the frozen outline | 52.52% on the final database (sign-off's figure); 1.60 | met |
| Clock-domain crossings | every crossing listed and structured | pass | met |
| Gate simulation, equivalence | all runs on both netlists | pass (the gate copies are proved equal to the synthesised gates) | met |
| Hand-off views | committed views equal the built ones; no model check more optimistic than the layout | all six equal the views built by run final-11; the padded timing models agree with the layout within 0.02 ps at all 396 port checks of the three corners | met |
| Scan shift (own script) | twelve chains shift | 874 and 875 flops, 10,493 in all, patterns intact | met |
| Four-state run (own script) | no unknown control output | pass | met |
| Outline (own script) | frozen outline, macros as planned | pass | met |
| Reset sweep and stop-restart regression | every decodable block, 64-cycle recovery, resets in every cycle of a crossing | both pass on the RTL (725 sweep points) and on release 1.2's netlist (40 points, 3 blocks) (`runs/regression.rst`) | met |
| Throughput | at most 100 core cycles a packet, over the packets that the decoder takes in | 79.95 (workload), 79.97 (workload_high); no packet dropped at a block change | met |
| Bench run time | twelve runs under 40 s together | 58 s with the sign-off's other checks beside them (run final-11); 45 to 91 s in other runs; the time is in the RTL and the SRAM models (`runs/bench_runtime.rst`) | over |
| Coverage | 90% of lines and branches | 99.6% lines, 98.9% branches | met |
| Mutants | 26 of 30, 14 of 20 in control | 26 of 30, 19 of 20; four of the five survivors (5, 18, 29, 101) proved equivalent by `make prove-mutants`; the fifth (13, the ring synchroniser's first stage) reconnects earlier, which the interface specification allows, and has no test | met |
| Size | about 65,000 cells as corrected (K moves it by about 1%), at most 72,000 | 68,140 cells in synthesis by the sign-off's count (64,058 without buffers and ties) | within the ceiling |
| Macro and die area | at least 2,601,500 um2 of macros; die at most 6,909,612 um2 | 2,601,589 um2; 6,909,611 um2 | met |
| One clean `make signoff` of the final commit | SIGNOFF PASS and every own script | run final-11: SIGNOFF PASS, 30 passed, nothing pending; own scripts pass | met |

Slack on the SRAM read paths rests on the macros' typical-only timing view,
which sign-off derates by 10%, so those figures are estimates. The
verification plan (section Known weaknesses) lists what the testbench and
the model do not yet cover.

## Hand-off views

`make views` builds the hand-off views from the final database into `build/views/`, and `make views-commit` copies the small ones over the committed copies in `views/`. The abstract, the three timing models and the two constraint files are committed, each with a header that names its generator. The netlists, parasitics and GDS are built only, because they are too large and are never committed. The timing models are written for func mode, one corner a session, from the hand-off constraints without port drivers. They rest on the typical-only SRAM view, derated by 10%, so their figures are estimates. The constraint files stand alone: every value is resolved, and they read into a fresh sta session with the netlist and parasitics and no other project file.

| View | File | Size | Kept |
|---|---|---|---|
| Abstract | `views/lef/fec_decoder.lef` | 40 kB | committed |
| Timing models (ss, tt, ff) | `views/lib/fec_decoder_ss_100C_1v60.lib` and the tt and ff files | 81 kB each | committed |
| Constraints, func mode | `views/sdc/fec_decoder_func.sdc` | 42 kB | committed |
| Constraints, shift mode | `views/sdc/fec_decoder_shift.sdc` | 702 kB | committed |
| Netlist | `build/views/netlist/fec_decoder.v` | 12 MB | built |
| Netlist with supplies, taps and decaps | `build/views/netlist/fec_decoder.pwr.v` | 23 MB | built |
| Parasitics (ss, tt, ff) | `build/views/spef/CORNER.spef` | 119 to 123 MB each | built |
| Layout | `build/views/gds/fec_decoder.gds` | 170 MB | built |

`make views-check` runs again after every build. It reads each mode's constraints alone at every corner and requires the flow's worst setup and hold slack to within 5 ps. It then times each model against the layout's port paths and fails where a model differs from the layout by more than 0.5 ps. The models carry the derates and the spread of the block's own clock latency in padded arcs (`runs/timing_models.rst`). In runs final-10 and final-11 all 396 port checks of the three corners agreed within 0.02 ps.

The committed views at the head are release 1.3's, built from run
final-15's final database. Its abstract gives each signal pin the gate and
diffusion areas that the pin's net joins inside the block, its func
constraints name other reference registers for some port budgets, and its
timing models agree with its layout within 0.01 ps at all 396 port checks. Release 1.2's views are
those of commit 01ccaed, built from run final-10's final database and
committed in a8c1d15. Run final-11 built the same six files
byte for byte, and the sign-off's rebuilt check passed on them
(`runs/final-11.rst`). Their abstract equals release 1.1's. Release 1.1's
views are those of commit 94353f0. A change to the flow that moves the
layout changes the views, so the committed views hold only after a run of
the same flow.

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
