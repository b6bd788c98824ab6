# fec_decoder: the specification's limits

kind = "block"
kit = "sky130hd"

# planned size is about 36,000 cells; the ceiling is twice that
cells = 72000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "met5"
top_supply_layer = "met5"

# ten SRAMs at 6 mW each count toward the static drop
[power]
macro_mw.sky130_sram_2kbyte_1rw1r_32x512_8 = 6.0
macro_mw.sky130_sram_1kbyte_1rw1r_8x1024_8 = 6.0

# functional clocks, setup uncertainty 3% of the period, hold 50 ps
[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 12.66
uncertainty_ns = [0.05, 0.38]

[[timing.clock]]
name = ["rx_clk"]
modes = ["func"]
period_ns = 32.0
uncertainty_ns = [0.05, 0.96]

[[timing.clock]]
name = ["host_clk"]
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.60]

[[timing.clock]]
name = ["ring_clk"]
modes = ["func"]
period_ns = 100.0
uncertainty_ns = [0.05, 3.0]

# scan shift, one 25 MHz clock on every clock pin
[[timing.clock]]
name = ["scan_clk"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

# west, demodulator on rx_clk
[[timing.port]]
name = ["rx_data*", "rx_valid", "rx_erasure"]
modes = ["func"]
input_ns = [1.0, 13.0]

# east, AXI4-Stream on host_clk
[[timing.port]]
name = ["m_axis_*"]
modes = ["func"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 9.0]

# north, register ring on ring_clk
[[timing.port]]
name = ["ring_in_*", "ring_out_*"]
modes = ["func"]
input_ns = [0.0, 50.0]
output_ns = [0.0, 50.0]

# south, core clock stop handshake on core_clk
[[timing.port]]
name = ["core_stop_*"]
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

# scan shift, every timed port against scan_clk
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 12.0]
output_ns = [0.0, 12.0]

# clock pins are driven by the chip's clock buffers
[[timing.port]]
name = ["rx_clk", "core_clk", "host_clk", "ring_clk"]
driver = "sky130_fd_sc_hd__clkbuf_8"

# other pins face neighbouring logic of the modem ASIC
[[timing.port]]
name = ["*"]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 20.0

# sustained decoder work per accepted packet, from the workload run
[[goal]]
figure = "bench_cycles_per_packet"
max = 100

# all ten SRAMs at full size: seven 512x32 and three 1024x8
[[goal]]
figure = "macro_area_um2"
min = 2601500

# the outline fixed at RTL freeze: 48% utilization (cells, taps and macros)
# at 1.6:1 on the frozen netlist, a die of 3,319.12 x 2,081.76 um
[[goal]]
figure = "die_area_um2"
max = 6909612
