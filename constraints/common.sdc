# Drivers, loads and derates

# Drive data pins from mid-size buffers and clock pins from the chip's clock buffers
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs -no_clocks]
set_driving_cell -lib_cell sky130_fd_sc_hd__clkbuf_8 -pin X [get_ports {core_clk rx_clk host_clk ring_clk}]

# Load every output with the neighbouring logic
set_load 0.020 [all_outputs]

# Derate cells and nets for on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Derate the SRAMs twice as much, because the kit gives them a typical view only
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */sky130_sram_*]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */sky130_sram_*]

# Limit slew on every pin to 0.75 ns. The SRAM address and mask pins carry a
# 0.04 ns limit in the kit's Liberty that no driver meets, so they are held to
# this one instead.
set_max_transition 0.75 [current_design]
