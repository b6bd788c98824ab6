// Asynchronous FIFO with connection handshake

module async_fifo #(
  parameter int WIDTH = 8
) (
  input  logic             wr_clk,
  input  logic             wr_rst_n,
  input  logic             wr_valid,
  input  logic [WIDTH-1:0] wr_data,
  output logic             wr_ready,
  output logic             wr_connected,
  output logic             wr_empty,
  input  logic             rd_clk,
  input  logic             rd_rst_n,
  output logic             rd_valid,
  output logic [WIDTH-1:0] rd_data,
  input  logic             rd_ready,
  output logic             rd_connected,
  input  logic             scan_en
);

  localparam int DEPTH = 16;

  // Writer half
  logic       up;
  logic       acked;
  logic       ack_seen;
  logic       down_seen_seen;
  logic       down_seen_last;
  logic       ack_fell;
  logic       abandon;
  logic       raise;
  logic [4:0] wr_binary;
  logic [4:0] wr_gray;
  logic [4:0] wr_binary_next;
  logic [4:0] rd_gray_meta;
  logic [4:0] rd_gray_synced;
  logic       full;
  logic       write;

  // Reader half
  logic       ack;
  logic       down_seen;
  logic       up_seen;
  logic [1:0] primed;
  logic [4:0] rd_binary;
  logic [4:0] rd_gray;
  logic [4:0] rd_binary_next;
  logic [4:0] wr_gray_meta;
  logic [4:0] wr_gray_synced;
  logic       empty;
  logic       read;

  // Storage
  logic [WIDTH-1:0] entries [DEPTH];
  logic             entry_clk;

  // Synchronise the reader's handshake levels
  sync_bit ack_sync (
    .clk   (wr_clk),
    .rst_n (wr_rst_n),
    .d     (ack),
    .q     (ack_seen)
  );

  sync_bit down_seen_sync (
    .clk   (wr_clk),
    .rst_n (wr_rst_n),
    .d     (down_seen),
    .q     (down_seen_seen)
  );

  // Writer connection state
  // A reader reset before its ack leaves ack and down_seen both low, which a
  // normal ack shows for at most one cycle of synchroniser skew, so two such
  // cycles in a row make the writer drop up and start again.
  assign ack_fell = up & acked & ~ack_seen;
  assign abandon = up & ~acked & ~ack_seen & ~down_seen_seen & ~down_seen_last;
  assign raise = ~up & ~ack_seen & down_seen_seen;

  always_ff @(posedge wr_clk or negedge wr_rst_n) begin
    if (!wr_rst_n) begin
      up <= 1'b0;
      acked <= 1'b0;
      down_seen_last <= 1'b0;
    end else begin
      up <= raise | (up & ~ack_fell & ~abandon);
      acked <= up & ~ack_fell & ~abandon & (acked | ack_seen);
      down_seen_last <= down_seen_seen;
    end
  end

  assign wr_connected = up & ack_seen;

  // Synchronise the read pointer through three flops
  for (genvar i = 0; i < 5; i++) begin : g_rd_gray_sync
    sync_bit rd_gray_bit_sync (
      .clk   (wr_clk),
      .rst_n (wr_rst_n),
      .d     (rd_gray[i]),
      .q     (rd_gray_meta[i])
    );
  end

  always_ff @(posedge wr_clk or negedge wr_rst_n) begin
    if (!wr_rst_n) begin
      rd_gray_synced <= 5'd0;
    end else begin
      rd_gray_synced <= rd_gray_meta;
    end
  end

  // Write pointer, cleared while disconnected
  assign full = (wr_gray == {~rd_gray_synced[4:3], rd_gray_synced[2:0]});
  assign wr_empty = (wr_gray == rd_gray_synced);
  assign wr_ready = wr_connected & ~full;
  assign write = wr_valid & wr_ready;
  assign wr_binary_next = wr_binary + 5'd1;

  always_ff @(posedge wr_clk or negedge wr_rst_n) begin
    if (!wr_rst_n) begin
      wr_binary <= 5'd0;
      wr_gray <= 5'd0;
    end else if (!up) begin
      wr_binary <= 5'd0;
      wr_gray <= 5'd0;
    end else if (write) begin
      wr_binary <= wr_binary_next;
      wr_gray <= wr_binary_next ^ (wr_binary_next >> 1);
    end
  end

  // Write entries through one shared clock gate
  clock_gate entry_gate (
    .clk         (wr_clk),
    .enable      (write),
    .test_enable (scan_en),
    .gated_clk   (entry_clk)
  );

  // Keep entries out of reset
  // A writer reset must not change a word that the reader may still take in the cycles
  // before it sees up fall, so the words change only on a write.
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic [WIDTH-1:0] entry;

    always_ff @(posedge entry_clk) begin
      if (wr_binary[3:0] == 4'(i)) begin
        entry <= wr_data;
      end
    end

    assign entries[i] = entry;
  end

  // Synchronise the writer's up level
  sync_bit up_sync (
    .clk   (rd_clk),
    .rst_n (rd_rst_n),
    .d     (up),
    .q     (up_seen)
  );

  // Ignore up until the synchroniser holds a sample taken after reset,
  // because its reset value would pass for up low and let a writer that is
  // still up reconnect without a flush.
  always_ff @(posedge rd_clk or negedge rd_rst_n) begin
    if (!rd_rst_n) begin
      primed <= 2'b00;
    end else begin
      primed <= {primed[0], 1'b1};
    end
  end

  // Reader connection state
  always_ff @(posedge rd_clk or negedge rd_rst_n) begin
    if (!rd_rst_n) begin
      ack <= 1'b0;
      down_seen <= 1'b0;
    end else if (!primed[1]) begin
      ack <= 1'b0;
      down_seen <= 1'b0;
    end else if (!up_seen) begin
      ack <= 1'b0;
      down_seen <= 1'b1;
    end else if (down_seen) begin
      ack <= 1'b1;
      down_seen <= 1'b0;
    end
  end

  assign rd_connected = ack & up_seen;

  // Synchronise the write pointer through three flops
  for (genvar i = 0; i < 5; i++) begin : g_wr_gray_sync
    sync_bit wr_gray_bit_sync (
      .clk   (rd_clk),
      .rst_n (rd_rst_n),
      .d     (wr_gray[i]),
      .q     (wr_gray_meta[i])
    );
  end

  always_ff @(posedge rd_clk or negedge rd_rst_n) begin
    if (!rd_rst_n) begin
      wr_gray_synced <= 5'd0;
    end else begin
      wr_gray_synced <= wr_gray_meta;
    end
  end

  // Read pointer, cleared while the writer is seen down
  assign empty = (rd_gray == wr_gray_synced);
  assign rd_valid = rd_connected & ~empty;
  assign read = rd_valid & rd_ready;
  assign rd_binary_next = rd_binary + 5'd1;

  always_ff @(posedge rd_clk or negedge rd_rst_n) begin
    if (!rd_rst_n) begin
      rd_binary <= 5'd0;
      rd_gray <= 5'd0;
    end else if (!up_seen) begin
      rd_binary <= 5'd0;
      rd_gray <= 5'd0;
    end else if (read) begin
      rd_binary <= rd_binary_next;
      rd_gray <= rd_binary_next ^ (rd_binary_next >> 1);
    end
  end

  assign rd_data = entries[rd_binary[3:0]];

endmodule
