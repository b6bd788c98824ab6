# fec_decoder

fec_decoder is the deinterleaver and LT fountain decoder of an optical
ground-terminal receiver. It takes the demodulator's bytes on `rx_clk`,
undoes a 32-branch convolutional interleaver in SRAM, frames 40-byte packets
with a CRC-32, and recovers each block of source symbols with a peeling
decoder on `core_clk` (79 MHz). Decoded blocks leave on an AXI4-Stream port on
`host_clk`, and a register ring on `ring_clk` programs the degree table and
reads the counters. The block is one flat level on sky130hd with ten SRAM
macros, about 67,000 cells at `SOURCE_SYMBOLS` = 96.

![Routed layout (run frozen-3, commit 28eb35d)](runs/frozen_layout.png)

The design is not signed off. The RTL is frozen (see below), and the frozen
netlist has been taken through scan, clock trees, routing, GDS and one full
sign-off run (run frozen-3). The misses of that run are listed in
`signoff/pending` with their figures and causes, and `runs/first_full_pass.rst`
records how the run was reached.

## RTL freeze

The RTL is frozen at commit 3e967ac (64,622 cells at `SOURCE_SYMBOLS` = 96).
Later RTL changes need a reason from a report, a review or a failing test.
The outline is computed from 48% utilization (cells as scan flops, taps and
macros over the core) at 1.6:1 on the frozen netlist:

| Figure | Value |
|---|---|
| Core | 3,299.12 x 2,061.76 um |
| Die | 3,319.12 x 2,081.76 um |
| die_area_um2 | 6,909,611 |

## Targets and results

Figures from the sign-off run of frozen-3 (`make signoff`'s script on the
database of commit 28eb35d; see `runs/first_full_pass.rst`), unless the row
names another run.

| Target | Specification | Measured | Run, commit | State |
|---|---|---|---|---|
| Setup, func, ss | 0 ns at 12.66 / 32 / 20 / 100 ns, 5% OCV | -0.301 ns, 58 endpoints (core_clk) | frozen-3, 28eb35d | open |
| Hold, func, ss / ff | 0 ns | +0.255 / +0.058 ns | frozen-3, 28eb35d | met |
| Setup and hold, shift | 0 ns at 40 ns | setup +12.95 ns; hold -2.84 ns on m_axis outputs, -0.56 ns from scan_in | frozen-3, 28eb35d | open |
| Recovery and removal | 0 ns | func met; removal in shift -1.12 ns at ss | frozen-3, 28eb35d | open |
| Clock skew per domain | 0.6 ns | core 3.19 ns at ss; rx 0.22, host 0.04, ring 0.12 ns | frozen-3, 28eb35d | open |
| Insertion delay | 3.5 ns core, 4.0 ns others | core 6.68 ns at ss; rx 2.24, host 1.04, ring 1.74 ns | frozen-3, 28eb35d | open |
| rx input hold from the clock pin | 0 ns | met at ss and ff (repaired in the tree stage) | frozen-3, 28eb35d | met |
| Slew, capacitance, fanout | Liberty and 0.75 ns | 1,522 slew and 13 capacitance misses at ss | frozen-3, 28eb35d | open |
| Utilization, aspect | 48%, 1.6:1 | 48% at the outline; 50.8% placed, 51.4% final; 1.60 | frozen-3, 28eb35d | met at placement |
| Routing | no violation, met1 to met5 | 0 router violations, 6.04 m of wire | frozen-3, 28eb35d | met |
| Antennas | no violation | 270 nets | frozen-3, 28eb35d | open |
| DRC and LVS | no error | 0 DRC errors, LVS clean | frozen-3, 28eb35d | met |
| Static IR drop | 3% per rail | 0.30% (5.4 mV) at 132.8 mW, fed at the met5 strap ends | frozen-3, 28eb35d | met |
| Clock-domain crossings | every crossing listed and structured | two synchronizer first stages feed a scan lockup latch | frozen-3, 28eb35d | open |
| Gate simulation, equivalence | all runs on both netlists | pass | frozen-3, 28eb35d | met |
| Scan shift (own script) | twelve chains shift | lengths 849 and 850, patterns intact; one unknown count off by one | frozen-3, 28eb35d | open |
| Four-state run (own script) | no unknown control output | pass | frozen-3, 28eb35d | met |
| Stop-restart regression | every decodable block, 64-cycle recovery | 12 of 12 testbench runs pass | frozen-3, 28eb35d | met on RTL and netlists |
| Throughput | at most 100 core cycles a packet | 79.95 (workload) | frozen-3, 28eb35d | met |
| Coverage | 90% of lines and branches | 99.6% lines, 99.1% branches | frozen-3, 28eb35d | met |
| Mutants | 26 of 30, 14 of 20 in control | 26 of 30, 18 of 20 | frozen-3, 28eb35d | met |
| Size | about 36,000 cells, at most 72,000 | 64,612 cells | frozen-3, 28eb35d | within the ceiling |
| Macro area | at least 2,601,500 um2 | 2,601,589 um2 | frozen-3, 28eb35d | met |

The misses and their causes are listed in `signoff/pending`. The main one is
the core_clk tree: the tree builder gives the 71 clock gates a tree of their
own and pads the free flops' tree to match, which sets the skew, the setup
miss, the clock slew and the shift-mode port skew and hold. The next step is a
scripted core_clk tree with a root buffer fixed at the pin and the gates hung
where their own delay is balanced, which a trial on an earlier placement took
to 1.47 ns of skew and 3.63 ns of insertion.

The sign-off run was made on databases built stage by stage from the commits
that the run table names (placement from 28eb35d's flow), not by one
`make signoff` from a clean checkout. Its SDC gave the rx pin entry only a
hold role, and its SDC check failed; the committed SDC gives that entry a
16 ns maximum, and the SDC check passes on the same views.

Slack on the SRAM read paths rests on the macros' typical-only timing view,
which sign-off derates by 10%, so those figures are estimates. runs/ holds
the table of runs and a record of each run that decided something. The
verification plan (section Known weaknesses) lists what the testbench and
the model do not yet cover, and `signoff/pending` lists each sign-off item that
is not met yet.

## Using the repository

You need the installed sign-off command `signoff`, Yosys (with read_slang),
OpenROAD, Verilator 5, Icarus Verilog 13, KLayout, Python 3 with pytest, and the
sky130A kit at `$PDK_ROOT`. Make `build/` a link to a folder with room for
the databases before you start.

| Command | What it does |
|---|---|
| `make ci` | the landing checks: model tests, `signoff run --only lock,design,bench,coverage,mutants`, the flow through placement, the early sign-off run and the floorplan and scan check |
| `make synth floorplan scan place cts route final` | the flow stage by stage, each saving its database under `build/` |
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
