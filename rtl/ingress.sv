// Receive ingress

module ingress (
  input  logic       rx_clk,
  input  logic       rx_rst_n,
  input  logic [7:0] rx_data,
  input  logic       rx_valid,
  input  logic       rx_erasure,
  input  logic       core_clk,
  input  logic       core_rst_n,
  output logic       byte_valid,
  input  logic       byte_ready,
  output logic [7:0] byte_data,
  output logic       byte_erasure,
  output logic       byte_restart,
  output logic [7:0] byte_position,
  input  logic       scan_en
);

  localparam int ENTRY_WIDTH = 18;

  // Receive side
  logic [7:0]             port_data;
  logic                   port_valid;
  logic                   port_erasure;
  logic [7:0]             position;
  logic                   need_mark;
  logic                   wr_ready;
  logic                   wr_connected;
  logic                   write;
  logic [ENTRY_WIDTH-1:0] wr_data;

  // Core side
  logic                   rd_valid;
  logic                   rd_ready;
  logic                   rd_connected;
  logic [ENTRY_WIDTH-1:0] rd_data;
  logic                   entry_mark;
  logic                   synced;
  logic                   take;
  logic                   discard;

  // Register the west port
  always_ff @(posedge rx_clk or negedge rx_rst_n) begin
    if (!rx_rst_n) begin
      port_data <= 8'd0;
      port_valid <= 1'b0;
      port_erasure <= 1'b0;
    end else begin
      port_data <= rx_data;
      port_valid <= rx_valid;
      port_erasure <= rx_erasure;
    end
  end

  // Count the stream position of every valid byte
  always_ff @(posedge rx_clk or negedge rx_rst_n) begin
    if (!rx_rst_n) begin
      position <= 8'd0;
    end else if (port_valid) begin
      if (position == 8'd159) begin
        position <= 8'd0;
      end else begin
        position <= position + 8'd1;
      end
    end
  end

  // Mark the next written byte after a lost one or a disconnection
  assign write = port_valid & wr_ready;

  always_ff @(posedge rx_clk or negedge rx_rst_n) begin
    if (!rx_rst_n) begin
      need_mark <= 1'b1;
    end else if (write) begin
      need_mark <= 1'b0;
    end else if (port_valid | ~wr_connected) begin
      need_mark <= 1'b1;
    end
  end

  assign wr_data = {need_mark, position, port_erasure, port_data};

  async_fifo #(
    .WIDTH (ENTRY_WIDTH)
  ) fifo (
    .wr_clk       (rx_clk),
    .wr_rst_n     (rx_rst_n),
    .wr_valid     (port_valid),
    .wr_data      (wr_data),
    .wr_ready     (wr_ready),
    .wr_connected (wr_connected),
    .wr_empty     (),
    .rd_clk       (core_clk),
    .rd_rst_n     (core_rst_n),
    .rd_valid     (rd_valid),
    .rd_data      (rd_data),
    .rd_ready     (rd_ready),
    .rd_connected (rd_connected),
    .scan_en      (scan_en)
  );

  // Discard entries until a marked one after a reset or flush
  assign entry_mark = rd_data[ENTRY_WIDTH-1];
  assign take = rd_valid & (synced | entry_mark) & (~byte_valid | byte_ready);
  assign discard = rd_valid & ~synced & ~entry_mark;
  assign rd_ready = take | discard;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      synced <= 1'b0;
    end else begin
      synced <= rd_connected & (synced | (rd_valid & entry_mark));
    end
  end

  // Register the byte for the deinterleaver
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      byte_valid <= 1'b0;
    end else if (take) begin
      byte_valid <= 1'b1;
    end else if (byte_ready) begin
      byte_valid <= 1'b0;
    end
  end

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      byte_restart <= 1'b0;
      byte_position <= 8'd0;
      byte_erasure <= 1'b0;
      byte_data <= 8'd0;
    end else if (take) begin
      byte_restart <= rd_data[17];
      byte_position <= rd_data[16:9];
      byte_erasure <= rd_data[8];
      byte_data <= rd_data[7:0];
    end
  end

endmodule
