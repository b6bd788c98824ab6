# fec_decoder

fec_decoder is the deinterleaver and LT fountain decoder of an optical
ground-terminal receiver. It takes the demodulator's bytes on `rx_clk`,
undoes a 32-branch convolutional interleaver in SRAM, frames 40-byte packets
with a CRC-32, and recovers each block of source symbols with a peeling
decoder on `core_clk` (79 MHz). Decoded blocks leave on an AXI4-Stream port on
`host_clk`, and a register ring on `ring_clk` programs the degree table and
reads the counters. The block is one flat level on sky130hd with ten SRAM
macros, about 68,000 cells at `SOURCE_SYMBOLS` = 96.

![Routed layout (run full-4, commit f837624)](runs/full_layout.png)

The design is not signed off. The layout figures below come from run full-4
(commit f837624), whose netlist predates the parking change of the peeling
engine (see RTL freeze). Run full-4 gives SIGNOFF OPEN, 27 checks passed: it
meets setup and hold in both modes at every corner, and its open items are
the clock-pin slew at typical (157 ps on 24 pins against 150 ps), 94 signal
pins over the slew limit, one SRAM output over its capacitance limit, and the
core_clk skew and insertion targets of the project's clock report. It reused
the tree and routing stages of run full-1, the last `make signoff` from a
clean checkout (commit 777eb55). No `make signoff` has yet run on the changed
netlist, so every layout figure below is of the netlist before the change.
`signoff/pending` lists the open items with their figures and causes, and
`runs/second_full_pass.rst` and `runs/closure_trials.rst` record the runs.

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
The outline is computed from 48% utilization (cells as scan flops, taps and
macros over the core) at 1.6:1 on the frozen netlist:

| Figure | Value |
|---|---|
| Core | 3,299.12 x 2,061.76 um |
| Die | 3,319.12 x 2,081.76 um |
| die_area_um2 | 6,909,611 |

## Targets and results

Figures from run full-4 (commit f837624: `make signoff` in the checkout of
full-1 with the tree and routing stages of full-1 reused, see
`runs/second_full_pass.rst`), unless the row names another run.

| Target | Specification | Measured | Run, commit | State |
|---|---|---|---|---|
| Setup, func, ss | 0 ns at 12.66 / 32 / 20 / 100 ns, 5% OCV | +0.159 ns (core_clk); ff +3.58 ns | full-4, f837624 | met |
| Hold, func and shift, ss / ff | 0 ns | +0.233 / +0.061 ns in func, +0.423 / +0.061 ns in shift | full-4, f837624 | met |
| Setup, shift | 0 ns at 40 ns | +13.18 ns at ss | full-4, f837624 | met |
| Recovery and removal | 0 ns | met in both modes | full-4, f837624 | met |
| Port skew | 3% of the period or 500 ps of the mean, per mode | within every limit in func; 0.79 ns in shift at ss against 1.2 ns | full-4, f837624 | met |
| Clock skew per domain | 0.6 ns | core 1.43 ns at ss (0.51 at ff); rx 0.13, host 0.04, ring 0.10 ns (full-1) | full-4, f837624 | open (core_clk at ss) |
| Insertion delay | 3.5 ns core, 4.0 ns others | core 4.45 ns at ss; rx 3.51, host 3.27, ring 3.43 ns (full-1) | full-4, f837624 | open (core_clk at ss) |
| Clock-pin slew at tt | 150 ps | 157 ps on 24 pins | full-4, f837624 | open |
| rx input hold from the clock pin | 0 ns | met at ss and ff | full-4, f837624 | met |
| Slew, capacitance, fanout | Liberty and 0.75 ns | 94 slew pins at ss (worst 1.21 ns); one SRAM output at 28.4 fF against 27.6 fF | full-4, f837624 | open |
| Utilization, aspect | 48%, 1.6:1 | 48% at the outline; 50.8% placed, 52% final; 1.60 | full-1, 777eb55 | met |
| Routing | no violation, met1 to met5 | 0 router violations, 6.07 m of wire | full-4, f837624 | met |
| Antennas | no violation | 0 nets | full-4, f837624 | met |
| DRC and LVS | no error | 0 DRC errors, LVS clean | full-4, f837624 | met |
| Static IR drop | 3% per rail | 0.30% (5.4 mV) at 136.9 mW, fed at the met5 strap ends | full-4, f837624 | met |
| Clock-domain crossings | every crossing listed and structured | pass; synchronizers kept whole in the scan chains | full-4, f837624 | met |
| Gate simulation, equivalence | all runs on both netlists | pass | full-4, f837624 | met |
| Scan shift (own script) | twelve chains shift | 849 and 850 flops, patterns intact, 816 unknowns for 816 flops without reset | full-4, f837624 | met |
| Four-state run (own script) | no unknown control output | pass | full-4, f837624 | met |
| Outline (own script) | frozen outline, macros as planned | pass, 52% on the final database | full-4, f837624 | met |
| Stop-restart regression | every decodable block, 64-cycle recovery | 12 of 12 testbench runs pass | full-4, f837624 | met on RTL and netlists |
| Throughput | at most 100 core cycles a packet, over the packets that the decoder takes in | 79.95 (workload), 79.97 (workload_high); no packet dropped at a block change | bench on the working tree after the parking change | met |
| Coverage | 90% of lines and branches | 99.6% lines, 99.1% branches | full-4, f837624 | met |
| Mutants | 26 of 30, 14 of 20 in control | 26 of 30, 18 of 20 | full-4, f837624 | met |
| Size | about 65,000 cells as corrected (K moves it by about 1%), at most 72,000 | 67,765 cells after the parking change (64,612 before, full-4) | synthesis of the working tree | within the ceiling |
| Macro area | at least 2,601,500 um2 | 2,601,589 um2 | full-4, f837624 | met |

The core_clk tree is built by script (`doc/physical_plan.rst`, section Clock
trees). It halved the skew and took 2.4 ns off the insertion of the stock
tree, but the SRAM clock buffers and the smallest gates still arrive up to
0.7 ns after the flop mean at ss. The repair stage after routing sizes cells
only, so that every net keeps its extracted wires, and leaves the nets that
need a buffer. It gives register clock pins over 0.2 ns of slew at ss a clock
buffer of their own, which took the worst clock-pin slew at typical from
272 ps (full-3, whose buffers went in without loads) to 157 ps; 24 pins stay
just over 150 ps.

Run full-1 is the one `make signoff` from a clean checkout. Runs full-2 to
full-4 reuse its tree and routing stages (`make -o` on their databases), since
the only change upstream of the repair stage, the rx pin entry's maximum in
the func SDC, binds no path in them.

Slack on the SRAM read paths rests on the macros' typical-only timing view,
which sign-off derates by 10%, so those figures are estimates. runs/ holds
the table of runs and a record of each run that decided something. The
verification plan (section Known weaknesses) lists what the testbench and
the model do not yet cover, and `signoff/pending` lists each sign-off item that
is not met yet.

## Hand-off views

`make views` builds the hand-off views from the final database into `build/views/`, and `make views-commit` copies the small ones over the committed copies in `views/`. The abstract, the three timing models and the two constraint files are committed, each with a header that names its generator. The netlists, parasitics and GDS are built only, because they are too large and are never committed. The timing models are written for func mode, one corner a session, from the hand-off constraints without port drivers. They rest on the typical-only SRAM view, derated by 10%, so their figures are estimates. The constraint files stand alone: every value is resolved, and they read into a fresh sta session with the netlist and parasitics and no other project file.

| View | File | Size | Kept |
|---|---|---|---|
| Abstract | `views/lef/fec_decoder.lef` | 40 kB | committed |
| Timing models (ss, tt, ff) | `views/lib/fec_decoder_ss_100C_1v60.lib` and the tt and ff files | 81 kB each | committed |
| Constraints, func mode | `views/sdc/fec_decoder_func.sdc` | 42 kB | committed |
| Constraints, shift mode | `views/sdc/fec_decoder_shift.sdc` | 681 kB | committed |
| Netlist | `build/views/netlist/fec_decoder.v` | 12 MB | built |
| Netlist with supplies, taps and decaps | `build/views/netlist/fec_decoder.pwr.v` | 23 MB | built |
| Parasitics (ss, tt, ff) | `build/views/spef/CORNER.spef` | 119 to 123 MB each | built |
| Layout | `build/views/gds/fec_decoder.gds` | 170 MB | built |

`make views-check` runs again after every build. It reads each mode's constraints alone at every corner and requires the flow's worst setup and hold slack to within 5 ps. It then times each model against the layout's port paths. The models read input setup and hold up to 0.38 ns better than the layout at ss, because a model leaves out the early and late spread of the block's own clock latency, so you should keep that margin at the integrating level.

The committed views were built from run full-4's final database (commit
f837624), whose netlist predates the parking change, so they do not yet
match the current RTL. They are rebuilt and compared with the committed
copies once the next `make signoff` from a clean checkout has run.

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
