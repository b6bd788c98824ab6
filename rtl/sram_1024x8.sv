// 1024x8 SRAM

module sram_1024x8 (
  input  logic        clk,
  input  logic        test_mode,
  input  logic        csb0,
  input  logic        web0,
  input  logic [0:0]  wmask0,
  input  logic [9:0]  addr0,
  input  logic [7:0]  din0,
  output logic [7:0]  dout0,
  input  logic        csb1,
  input  logic [9:0]  addr1,
  output logic [7:0]  dout1
);

  // Deselect both ports in scan test
  logic select_0_n;
  logic select_1_n;

  assign select_0_n = csb0 | test_mode;
  assign select_1_n = csb1 | test_mode;

  sky130_sram_1kbyte_1rw1r_8x1024_8 macro (
    .clk0   (clk),
    .csb0   (select_0_n),
    .web0   (web0),
    .wmask0 (wmask0),
    .addr0  (addr0),
    .din0   (din0),
    .dout0  (dout0),
    .clk1   (clk),
    .csb1   (select_1_n),
    .addr1  (addr1),
    .dout1  (dout1)
  );

endmodule
