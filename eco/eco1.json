{
  "prefix": "eco1",
  "held_inputs": {"scan_en": 0, "test_mode": 0},
  "scan_outputs": ["scan_out*"],
  "scan_pins": ["SCD", "SCE", "CLK", "clk0", "clk1"],
  "macros": ["sky130_sram_2kbyte_1rw1r_32x512_8", "sky130_sram_1kbyte_1rw1r_8x1024_8"],
  "substitutions": [
    {"register": "u_peeling_engine.compare_ready_reg", "pin": "Q", "net": "u_peeling_engine.compare_go"},
    {"register": "u_peeling_engine.block_started_reg", "pin": "Q", "net": "u_peeling_engine.rules_hold"}
  ]
}
