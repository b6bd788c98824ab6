# fec_decoder

fec_decoder is the deinterleaver and LT fountain decoder of an optical
ground-terminal receiver. It takes the demodulator's bytes on `rx_clk`,
undoes a 32-branch convolutional interleaver in SRAM, frames 40-byte packets
with a CRC-32, and recovers each block of source symbols with a peeling
decoder on `core_clk` (79 MHz). Decoded blocks leave on an AXI4-Stream port on
`host_clk`, and a register ring on `ring_clk` programs the degree table and
reads the counters. The block is one flat level on sky130hd with ten SRAM
macros, about 68,000 cells at `SOURCE_SYMBOLS` = 96.

![Routed layout (run final-4, commit 3e9a463; run final-5's layout is the same)](runs/full_layout.png)

Release 1.0 is commit 0572c28 (`runs/release-1.0.rst`). Run final-5 is one
`make signoff` of that commit from a clean checkout (a new clone and an empty
build folder, 8 threads): every stage from synthesis to GDS, the views and
the installed sign-off, which gives SIGNOFF PASS with 30 checks passed and
nothing pending in its terms (frozen, levels, faults and record not
applicable; `--record` left `runs/signoff.csv` unchanged). Run rel-2,
`signoff run signoff/fec_decoder.toml --release` on run final-5's build,
gives SIGNOFF PASS with 31 checks passed. Run final-5's final netlist and DEF
are byte for byte those of run final-4, whose flow it repeats. Commits after
0572c28 change only documents, `runs/` and the mutant proof script.

What stays open is the project's own clock report: core_clk skew 1.82 ns and
insertion 4.88 ns at ss (0.64 ns skew at ff) against 0.6 ns and 3.5 ns, and
ring_clk skew 0.68 ns at ss, after three tree trials (`signoff/pending`), so
`make signoff` ends with that step failed. The ring_clk figure comes from one
clock gate whose 16 flops arrive 0.68 ns after the ungated ring flops; the
tree stage balances gated branches on core_clk only. The project's scan
shift, four-state and outline scripts pass in run final-5. The twelve bench
runs took 63 s with other checks beside them, over the 40 s target.

Since release 1.0 the tree stage builds all four clock trees by script
(`flow/clock_tree.tcl`; `doc/physical_plan.rst`, section Clock trees): each
group of up to eight nearby registers has its own driver, a copy of its clock
gate or a clock buffer, and the drivers hang at one depth under a tree of
clock inverters, which take half the delay of the builder's clock buffers.
Trial tree-4 ran that tree stage on run final-5's placement and went on
through routing, both repair rounds and the final stage
(`runs/closure_trials.rst`, section Designed clock trees). Its clock report
passed every domain on the tree stage's placement estimates (core_clk
0.475 ns skew and 3.41 ns insertion at ss). On the final database core_clk
fell to 1.02 ns skew and 4.05 ns insertion at ss from run final-5's 1.82 and
4.88 ns, and passed at ff (0.37 ns); 95% of its pins lie between 3.03 and
3.36 ns. The late pins, and ring_clk's 0.90 ns of skew, are registers behind
gate copies whose clock inputs the repair stage found over 0.2 ns of slew and
gave a clock buffer in series. The committed tree stage hands leaves from
such bottom inverters to their neighbours and gives small clocks three levels
(trial t14: 18 slow pins at placement instead of 62), and the repair stage
now sharpens register clock pins only, since the clock-slew limit binds those
and not a gate's clock input, and repairs nets from 90% of the slew limit.
The installed sign-off on tree-4's final database passed slack, clocks,
crossings, structure, routing, DRC, LVS, IR drop, gate simulation and
equivalence (the gate copies are proved equal to the synthesised gates), and
missed one SRAM data
input's slew by 6 ps (0.7563 ns). No clean `make signoff` has run this flow
yet, so the figures below still come from run final-5, whose tree stage is
the older one.

The repair stage on the routed wires (`doc/physical_plan.rst`, section
Repair on the routed wires) now puts a buffer beside each driver that cannot
drive its routed net, SRAM data outputs among them, and runs two rounds: that
closed setup at ss (+0.223 ns) and the slew and capacitance limits, which run
final-3 missed. The reset sweep and stop-restart regression pass on the RTL
(`runs/regression.rst`). `signoff/pending` lists what stays open, with its
figures and causes. `runs/runs.rst` is the table of runs, and
`runs/closure_trials.rst` records the trials and runs since full-4.
`runs/clock_tree.png` draws final-4's clock trees, which are final-5's (`make tree-picture`).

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

The outline is computed from 48% utilization (cells as scan flops, taps and
macros over the core) at 1.6:1 on the frozen netlist:

| Figure | Value |
|---|---|
| Core | 3,299.12 x 2,061.76 um |
| Die | 3,319.12 x 2,081.76 um |
| die_area_um2 | 6,909,611 |

## Targets and results

Figures from run final-5 (`make signoff` of commit 0572c28 from a clean
checkout, on 8 threads; run rel-2 ran beside its sign-off), unless the row
names another run. Run final-4's figures are the same.

| Target | Specification | Measured | State |
|---|---|---|---|
| Setup, func | 0 ns at 12.66 / 32 / 20 / 100 ns, 5% OCV | +0.223 ns at ss (-0.011 ns in run final-3), +2.54 ns at tt, +3.50 ns at ff | met |
| Hold, func and shift | 0 ns | +0.151 / +0.157 / +0.082 ns at ss / tt / ff in func; +0.418 / +0.157 / +0.082 ns in shift | met |
| Setup, shift | 0 ns at 40 ns | +13.13 ns at ss | met |
| Recovery and removal | 0 ns | recovery +5.19 ns, removal +0.145 ns at ff in func; removal +0.217 ns at ff in shift | met |
| Port skew, func | 3% of the period or 500 ps of the mean | within every limit at every corner | met |
| Port skew, shift | 1.2 ns | 1.110 ns at ss over 9,674 scan port registers (1.276 ns in run final-1) | met |
| Clock-pin slew at tt | 150 ps | 96.7 ps worst (194.8 ps in run final-1) | met |
| Clock skew per domain (own script) | 0.6 ns | core 1.82 ns at ss, 0.64 ns at ff; rx 0.28, host 0.28, ring 0.68 ns at ss | open (core_clk, ring_clk), pending after three tree trials |
| Insertion delay (own script) | 3.5 ns core, 4.0 ns others | core 4.88 ns at ss; rx 3.72, host 3.49, ring 3.86 ns at ss | open (core_clk) |
| Slew, capacitance, fanout | Liberty and 0.75 ns | no pin over its limit at any corner in either mode (run final-3: 27 slew pins and 3 outputs over capacitance, one an SRAM output at 31.7 fF) | met |
| Antennas | no violation | 0 nets (1 in run final-1) | met |
| Routing | no violation, met1 to met5 | 0 violations, 0 of 86,526 signal nets open, 6.47 m of wire | met |
| DRC and LVS | no error | 0 DRC errors, LVS clean | met |
| Static IR drop | 3% per rail | 0.31% (5.63 mV) at 137.9 mW, fed at the met5 strap ends | met |
| Utilization, aspect | 48%, 1.6:1 at the frozen outline | 52.40% on the final database (sign-off's figure); 1.60 | met |
| Clock-domain crossings | every crossing listed and structured | pass | met |
| Gate simulation, equivalence | all runs on both netlists | pass | met |
| Scan shift (own script) | twelve chains shift | 874 and 875 flops, 10,489 in all, patterns intact | met |
| Four-state run (own script) | no unknown control output | pass | met |
| Outline (own script) | frozen outline, macros as planned | pass | met |
| Reset sweep and stop-restart regression | every decodable block, 64-cycle recovery, resets in every cycle of a crossing | both pass on the RTL (725 sweep points) and on run final-4's netlist, which equals run final-5's (40 points, 3 blocks) (`runs/regression.rst`) | met |
| Throughput | at most 100 core cycles a packet, over the packets that the decoder takes in | 79.95 (workload), 79.97 (workload_high); no packet dropped at a block change | met |
| Bench run time | twelve runs under 40 s together | 63 s in run final-5, with the sign-off's other checks and run rel-2 beside it; 34.9 s in run final-1 | over in run final-5 |
| Coverage | 90% of lines and branches | 99.6% lines, 98.9% branches | met |
| Mutants | 26 of 30, 14 of 20 in control | 26 of 30, 19 of 20; four of the five survivors proved equivalent by `make prove-mutants`; the fifth (the ring synchroniser's first stage) reconnects earlier, which the interface specification allows, and has no test | met |
| Size | about 65,000 cells as corrected (K moves it by about 1%), at most 72,000 | 67,353 cells in synthesis by the sign-off's count and the synthesis summary (63,281 without buffers and ties) | within the ceiling |
| Macro and die area | at least 2,601,500 um2 of macros; die at most 6,909,612 um2 | 2,601,589 um2; 6,909,611 um2 | met |

The core_clk tree is built by script (`doc/physical_plan.rst`, section Clock
trees). The tree stage splits register clock pins that are slow on the
placement estimate behind clkbuf_8 buffers before the clock gates are hung,
which in runs final-3 and final-4 met the clock-pin slew at typical on
every pin and the shift port skew. Three trunk and H-tree trials did not improve on the
scripted tree (`runs/closure_trials.rst`), so the core_clk skew and insertion
targets of the clock report stay open.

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

`make views-check` runs again after every build. It reads each mode's constraints alone at every corner and requires the flow's worst setup and hold slack to within 5 ps. It then times each model against the layout's port paths. The models read input setup and hold up to 0.36 ns better than the layout at ss in run final-1, because a model leaves out the early and late spread of the block's own clock latency, so you should keep that margin at the integrating level.

The committed views were built from run final-4's final database and
committed as 3e9a463 (the LEF and constraint files equal final-3's). `make
signoff` builds the views again before the sign-off, and the sign-off's
rebuilt check compares them with the committed copies; in run final-5 they
were equal.

## Using the repository

You need the installed sign-off command `signoff`, Yosys (with read_slang),
OpenROAD, Verilator 5, Icarus Verilog 13, KLayout, Python 3 with pytest, and the
sky130A kit at `$PDK_ROOT`. Make `build/` a link to a folder with room for
the databases before you start.

| Command | What it does |
|---|---|
| `make ci` | the landing checks: model tests, `signoff run --only lock,design,bench,coverage,mutants`, the flow through placement, the early sign-off run and the floorplan and scan check |
| `make synth floorplan scan place cts route eco final` | the flow stage by stage, each saving its database under `build/` (`eco` is the repair on the extracted routes) |
| `make signoff` | builds every stage to GDS, then runs `signoff run signoff/fec_decoder.toml` and the project's own scripts (`scripts/signoff_all`) |
| `make cases` | regenerates `tests/cases` from the reference model |
| `signoff run signoff/fec_decoder.toml --only design,bench` | the testbench's twelve runs on the RTL |
| `python3 scripts/xcheck.py` | the four-state Icarus run of the RTL with traffic |
| `python3 scripts/scan_shift.py` | shifts a pattern through the twelve chains of the final netlist in Icarus |
| `make views` | builds the hand-off views from the final database (`make views-commit` copies the committed ones) |
| `make clock-figures` | measures every clock tree in both modes at ss, tt and ff for the integration notes |
| `make tree-picture` | draws the four clock trees of the final database into `build/final/clock_tree.png` (`scripts/clock_tree_dump.tcl`, `scripts/tree_image.py`) |
| `make regress` | the reset sweep and the stop-restart regression on the RTL and the final netlist (about 15 minutes) |
| `make prove-mutants` | proves four surviving mutants equivalent by induction (about 17 minutes) |

The test command is `make ci`, which `.ci/run` calls after installing what
it needs. Only a `SIGNOFF PASS` from `signoff run signoff/fec_decoder.toml`
signs the design off.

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
| `runs/` | run table, run records and the layout picture |
