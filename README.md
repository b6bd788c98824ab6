# fec_decoder

fec_decoder is the deinterleaver and LT fountain decoder of an optical
ground-terminal receiver. It takes the demodulator's bytes on `rx_clk`,
undoes a 32-branch convolutional interleaver in SRAM, frames 40-byte packets
with a CRC-32, and recovers each block of source symbols with a peeling
decoder on `core_clk` (79 MHz). Decoded blocks leave on an AXI4-Stream port on
`host_clk`, and a register ring on `ring_clk` programs the degree table and
reads the counters. The block is one flat level on sky130hd with ten SRAM
macros, about 68,000 cells at `SOURCE_SYMBOLS` = 96.

![Routed layout (run final-1, commit 9a5dab9)](runs/full_layout.png)

The design is not signed off. Run final-1 is one `make signoff` from a clean
checkout of commit 9a5dab9, which holds the parking change of the peeling
engine, and it gives SIGNOFF FAIL with 26 checks passed. It meets setup, hold,
recovery and removal in both modes at every corner, DRC, LVS, routing, IR
drop, the crossings, gate simulation, equivalence, coverage and the mutant
bars. What fails or stays open:

* One register clock pin at 194.8 ps at typical against 150 ps.
* The shift-mode port skew of scan_clk, 1.276 ns at ss against 1.2 ns, on 11
  fold-queue registers behind small clock gates.
* One net over the antenna ratio (511 against 400) after three repair rounds.
* 86 pins over the 0.75 ns slew limit at ss, on the scan enable's branch into
  the register ring, and one SRAM data output at 28.3 fF against 27.56 fF.
* The core_clk skew and insertion targets of the project's clock report
  (2.15 ns and 5.05 ns at ss against 0.6 ns and 3.5 ns).
* The reset sweep of `make regress` finds that a core reset during the last
  cycles of a ring write leaves the write made, where the interface
  specification says that the reset wins (`runs/regression.rst`).

The sign-off's rebuilt check failed in run final-1 only because the committed
views were still those of run full-4; they were then replaced by run
final-1's views, and `signoff run signoff/fec_decoder.toml --only rebuilt`
on that build passes. `signoff/pending` lists the open items with their
figures and causes. `runs/runs.rst` is the table of runs, and
`runs/closure_trials.rst` records the trials that led to run final-1.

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

Figures from run final-1 (`make signoff` on a clean checkout of commit
9a5dab9, 176 minutes on 8 threads), unless the row names another run.

| Target | Specification | Measured | State |
|---|---|---|---|
| Setup, func | 0 ns at 12.66 / 32 / 20 / 100 ns, 5% OCV | +0.096 ns at ss (core_clk), +2.58 ns at tt, +3.54 ns at ff | met |
| Hold, func and shift | 0 ns | +0.185 / +0.089 / +0.034 ns at ss / tt / ff in func; +0.280 / +0.089 / +0.034 ns in shift | met |
| Setup, shift | 0 ns at 40 ns | +13.14 ns at ss | met |
| Recovery and removal | 0 ns | recovery +4.76 ns, removal +0.082 ns at ff in func; removal +0.234 ns at ff in shift | met |
| Port skew, func | 3% of the period or 500 ps of the mean | within every limit at every corner | met |
| Port skew, shift | 1.2 ns | 1.276 ns at ss on 11 of 9,674 scan port registers | open |
| Clock-pin slew at tt | 150 ps | 194.8 ps on 1 of 10,503 pins (157 ps on 24 pins in run full-4) | open |
| Clock skew per domain (own script) | 0.6 ns | core 2.15 ns at ss, 0.74 ns at ff; rx 0.16, host 0.36, ring 0.51 ns at ss | open (core_clk) |
| Insertion delay (own script) | 3.5 ns core, 4.0 ns others | core 5.05 ns at ss; rx 3.56, host 3.79, ring 3.86 ns at ss | open (core_clk) |
| Slew, capacitance, fanout | Liberty and 0.75 ns | 86 slew pins at ss (worst 0.93 ns; 94 in run full-4); one SRAM output at 28.3 fF at tt against 27.56 fF | open |
| Antennas | no violation | 1 net at a ratio of 511 against 400 | open |
| Routing | no violation, met1 to met5 | 0 violations, 0 opens, 6.51 m of wire | met |
| DRC and LVS | no error | 0 DRC errors, LVS clean (594,492 instances) | met |
| Static IR drop | 3% per rail | 0.31% (5.6 mV) at 137.8 mW, fed at the met5 strap ends | met |
| Utilization, aspect | 48%, 1.6:1 at the frozen outline | 52.3% on the final database; 1.60 | met |
| Clock-domain crossings | every crossing listed and structured | pass | met |
| Gate simulation, equivalence | all runs on both netlists | pass | met |
| Scan shift (own script) | twelve chains shift | 874 and 875 flops, 10,489 in all, patterns intact | met |
| Four-state run (own script) | no unknown control output | pass | met |
| Outline (own script) | frozen outline, macros as planned | pass | met |
| Reset sweep and stop-restart regression | every decodable block, 64-cycle recovery, resets in every cycle of a crossing | stop-restart passes on the RTL and on run final-1's netlist; the reset sweep fails 36 of 109 core-reset points in a ring write (2 of 4 on the netlist), all others pass (`runs/regression.rst`, commit ea6e159) | open |
| Throughput | at most 100 core cycles a packet, over the packets that the decoder takes in | 79.95 (workload), 79.97 (workload_high); no packet dropped at a block change | met |
| Bench run time | twelve runs under 40 s together | 34.9 s in run final-1; 43 s on the same files with two layout runs sharing the machine | met at sign-off, over under load |
| Coverage | 90% of lines and branches | 99.6% lines, 98.9% branches | met |
| Mutants | 26 of 30, 14 of 20 in control | 26 of 30, 19 of 20; three survivors proved equivalent by `make prove-mutants` | met |
| Size | about 65,000 cells as corrected (K moves it by about 1%), at most 72,000 | 67,353 cells in synthesis by the sign-off's count (67,765 in the synthesis log) | within the ceiling |
| Macro and die area | at least 2,601,500 um2 of macros; die at most 6,909,612 um2 | 2,601,589 um2; 6,909,611 um2 | met |

The core_clk tree is built by script (`doc/physical_plan.rst`, section Clock
trees). The tree stage now splits register clock pins that are slow on the
placement estimate behind clkbuf_8 buffers, which brought the clock-pin slew
at typical from 24 pins to one. Three trunk and H-tree trials did not improve
on the scripted tree (`runs/closure_trials.rst`), and the split adds a stage
on the leaves it touches, which is what now breaks the shift port skew. The
split was moved ahead of the hanging of the gates in commit 8ead166, but no
run has finished on that change yet.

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

The committed views were built from run final-1's final database (commit
9a5dab9). `make signoff` builds the views again before the sign-off, and the
sign-off's rebuilt check compares them with the committed copies.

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
| `make prove-mutants` | proves three surviving mutants equivalent by induction (about 90 seconds) |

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
