// Clock gate cell for Verilator

`timescale 1ns/1ps

// The latch follows the enables while CLK is low and holds them while it is high.
module sky130_fd_sc_hd__sdlclkp_4 (
  input  wire CLK,
  input  wire GATE,
  input  wire SCE,
  output wire GCLK
);

  reg enabled;

  always @(CLK or GATE or SCE)
    if (!CLK)
      enabled = GATE | SCE;

  assign GCLK = CLK & enabled;

endmodule
