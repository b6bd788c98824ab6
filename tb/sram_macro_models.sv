// SRAM macro models for Icarus

`timescale 1ns/1ps

module sram_1rw1r_model #(
  parameter int WORDS = 512,
  parameter int WIDTH = 32,
  parameter int MASKS = 4,
  parameter int ADDRESS_BITS = 9,
  parameter realtime READ_DELAY = 0.5
) (
  input  wire                    clk0,
  input  wire                    csb0,
  input  wire                    web0,
  input  wire [MASKS-1:0]        wmask0,
  input  wire [ADDRESS_BITS-1:0] addr0,
  input  wire [WIDTH-1:0]        din0,
  output reg  [WIDTH-1:0]        dout0,
  input  wire                    clk1,
  input  wire                    csb1,
  input  wire [ADDRESS_BITS-1:0] addr1,
  output reg  [WIDTH-1:0]        dout1
);

  localparam int LANE = WIDTH / MASKS;

  // Every word reads X until it is written
  reg [WIDTH-1:0] memory [WORDS];

  reg                    select_0_n;
  reg                    write_0_n;
  reg [MASKS-1:0]        mask_0;
  reg [ADDRESS_BITS-1:0] address_0;
  reg [WIDTH-1:0]        data_0;
  reg                    select_1_n;
  reg [ADDRESS_BITS-1:0] address_1;

  // With +sram_idle_x the outputs go unknown after every rising edge, as the
  // kit's own model does, and are valid only after a read.
  bit idle_x;
  initial idle_x = $test$plusargs("sram_idle_x");

  initial begin
    dout0 = {WIDTH{1'bx}};
    dout1 = {WIDTH{1'bx}};
  end

  // Register port 0 on the rising edge
  always @(posedge clk0) begin
    select_0_n <= csb0;
    write_0_n <= web0;
    mask_0 <= wmask0;
    address_0 <= addr0;
    data_0 <= din0;
    if (idle_x)
      dout0 <= {WIDTH{1'bx}};
  end

  // Register port 1 on the rising edge
  always @(posedge clk1) begin
    select_1_n <= csb1;
    address_1 <= addr1;
    if (idle_x)
      dout1 <= {WIDTH{1'bx}};
  end

  // Write and read port 0 after the falling edge
  // An access whose select, write enable, mask or address is unknown spoils
  // every word that it might have written, and its read data. Unknown bits are
  // found by XOR reduction, because $isunknown of a concatenation is wrong in
  // Icarus 13.
  always @(negedge clk0) begin
    if (select_0_n !== 1'b1) begin
      if (write_0_n !== 1'b1) begin
        if (^{select_0_n, write_0_n, address_0} === 1'bx) begin
          for (int w = 0; w < WORDS; w++)
            memory[w] = {WIDTH{1'bx}};
        end else begin
          for (int lane = 0; lane < MASKS; lane++)
            if (mask_0[lane] === 1'b1)
              memory[address_0][lane*LANE +: LANE] = data_0[lane*LANE +: LANE];
            else if (mask_0[lane] !== 1'b0)
              memory[address_0][lane*LANE +: LANE] = {LANE{1'bx}};
        end
      end
      if (write_0_n !== 1'b0 && ^{select_0_n, write_0_n, address_0} !== 1'bx)
        dout0 <= #(READ_DELAY) memory[address_0];
      else
        dout0 <= #(READ_DELAY) {WIDTH{1'bx}};
    end
  end

  // Read port 1 after the falling edge
  // A read of the word that port 0 writes in the same cycle is unknown.
  always @(negedge clk1) begin
    if (select_1_n !== 1'b1) begin
      if (^{select_1_n, address_1} === 1'bx)
        dout1 <= #(READ_DELAY) {WIDTH{1'bx}};
      else if (select_0_n !== 1'b1 && write_0_n !== 1'b1 && (address_0 === address_1 || ^address_0 === 1'bx))
        dout1 <= #(READ_DELAY) {WIDTH{1'bx}};
      else
        dout1 <= #(READ_DELAY) memory[address_1];
    end
  end

endmodule

module sky130_sram_2kbyte_1rw1r_32x512_8 (
  input  wire        clk0,
  input  wire        csb0,
  input  wire        web0,
  input  wire [3:0]  wmask0,
  input  wire [8:0]  addr0,
  input  wire [31:0] din0,
  output wire [31:0] dout0,
  input  wire        clk1,
  input  wire        csb1,
  input  wire [8:0]  addr1,
  output wire [31:0] dout1
);

  sram_1rw1r_model #(
    .WORDS        (512),
    .WIDTH        (32),
    .MASKS        (4),
    .ADDRESS_BITS (9)
  ) model (
    .clk0   (clk0),
    .csb0   (csb0),
    .web0   (web0),
    .wmask0 (wmask0),
    .addr0  (addr0),
    .din0   (din0),
    .dout0  (dout0),
    .clk1   (clk1),
    .csb1   (csb1),
    .addr1  (addr1),
    .dout1  (dout1)
  );

endmodule

module sky130_sram_1kbyte_1rw1r_8x1024_8 (
  input  wire        clk0,
  input  wire        csb0,
  input  wire        web0,
  input  wire [0:0]  wmask0,
  input  wire [9:0]  addr0,
  input  wire [7:0]  din0,
  output wire [7:0]  dout0,
  input  wire        clk1,
  input  wire        csb1,
  input  wire [9:0]  addr1,
  output wire [7:0]  dout1
);

  sram_1rw1r_model #(
    .WORDS        (1024),
    .WIDTH        (8),
    .MASKS        (1),
    .ADDRESS_BITS (10)
  ) model (
    .clk0   (clk0),
    .csb0   (csb0),
    .web0   (web0),
    .wmask0 (wmask0),
    .addr0  (addr0),
    .din0   (din0),
    .dout0  (dout0),
    .clk1   (clk1),
    .csb1   (csb1),
    .addr1  (addr1),
    .dout1  (dout1)
  );

endmodule
