// Decoded block output

module output_unit #(
  parameter int SOURCE_SYMBOLS = 128
) (
  // core side
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        scan_en,
  input  logic        hold,
  output logic        quiet,
  output logic        out_busy,

  input  logic        blk_valid,
  input  logic [15:0] blk_number,
  output logic        blk_taken,
  output logic        blk_done,
  output logic        blk_abandon,
  output logic [6:0]  table_source,
  input  logic [7:0]  table_slot,

  output logic        sym_rd_valid,
  output logic [7:0]  sym_rd_slot,
  output logic [2:0]  sym_rd_word,
  input  logic        sym_rd_grant,
  input  logic        sym_rd_data_valid,
  input  logic [31:0] sym_rd_data,
  output logic        free_valid,
  output logic [7:0]  free_slot,

  // host side
  input  logic        host_clk,
  input  logic        host_rst_n,
  output logic [31:0] m_axis_tdata,
  output logic        m_axis_tvalid,
  output logic        m_axis_tlast,
  output logic        m_axis_tuser,
  input  logic        m_axis_tready
);

  localparam int BUFFER_DEPTH = 4;
  localparam logic [7:0] LAST_SOURCE = 8'(SOURCE_SYMBOLS - 1);

  typedef enum logic [2:0] {
    IDLE   = 3'd0,
    START  = 3'd1,
    READ   = 3'd2,
    FINISH = 3'd3,
    DRAIN  = 3'd4,
    GAP    = 3'd6
  } output_state_t;

  output_state_t state;

  logic [7:0]  source;
  logic [2:0]  word;
  logic [7:0]  current_slot;
  logic [1:0]  wait_count;
  logic [15:0] block_number;
  logic        request_valid;
  logic        inflight;
  logic        inflight_last;
  logic        granted;
  logic        last_word;
  logic        last_source;
  logic        request_room;
  logic        abandon;
  logic        drained;

  logic        wr_valid;
  logic        wr_ready;
  logic [33:0] wr_data;
  logic        wr_connected;
  logic        fifo_empty;
  logic        port_idle;
  logic        port_idle_seen;

  logic        entry_clk;
  logic [31:0] entry_data [BUFFER_DEPTH];
  logic        entry_last [BUFFER_DEPTH];
  logic [1:0]  write_pointer;
  logic [1:0]  read_pointer;
  logic [2:0]  buffer_count;
  logic [2:0]  committed;
  logic        push_header;
  logic        push_data;
  logic        push;
  logic        pop;
  logic [31:0] push_word;
  logic        push_last;

  assign sym_rd_valid = request_valid;
  assign sym_rd_slot = current_slot;
  assign sym_rd_word = word;
  assign out_busy = request_valid;

  assign granted = request_valid & sym_rd_grant;
  assign last_word = (word == 3'd7);
  assign last_source = (source == LAST_SOURCE);
  assign committed = buffer_count + {2'b00, inflight} + {2'b00, request_valid};
  assign request_room = (committed < 3'(BUFFER_DEPTH));
  assign abandon = ~wr_connected & ((state == START) | (state == READ) | (state == FINISH));
  assign drained = port_idle_seen & fifo_empty & (buffer_count == 3'd0);

  assign quiet = ~request_valid & ~inflight & ~free_valid & ~blk_taken & ~blk_done;

  // Sequence the block
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      state <= IDLE;
      source <= 8'h00;
      word <= 3'd0;
      current_slot <= 8'h00;
      table_source <= 7'h00;
      wait_count <= 2'd0;
      block_number <= 16'h0000;
      request_valid <= 1'b0;
      blk_taken <= 1'b0;
      blk_done <= 1'b0;
      blk_abandon <= 1'b0;
      free_valid <= 1'b0;
      free_slot <= 8'h00;
    end else begin
      blk_taken <= 1'b0;
      blk_done <= 1'b0;
      blk_abandon <= 1'b0;
      free_valid <= 1'b0;

      // advance past a granted word
      if (granted) begin
        if (last_word) begin
          free_valid <= 1'b1;
          free_slot <= current_slot;
          source <= source + 8'd1;
          current_slot <= table_slot;
          table_source <= 7'(source + 8'd2);
        end
        word <= word + 3'd1;
      end

      case (state)
        // Take a block only once the host has taken every word of the previous one. A host
        // reset then abandons only the block at the port, never one queued behind its last word.
        IDLE: begin
          table_source <= 7'h00;
          source <= 8'h00;
          word <= 3'd0;
          if (blk_valid && wr_connected && drained && !hold) begin
            blk_taken <= 1'b1;
            block_number <= blk_number;
            wait_count <= 2'd2;
            state <= START;
          end
        end

        // The engine may register table_slot, so the first lookup waits two cycles.
        START: begin
          if (abandon) begin
            state <= DRAIN;
          end else if (wait_count != 2'd0) begin
            wait_count <= wait_count - 2'd1;
          end else if (request_room && !hold) begin
            current_slot <= table_slot;
            table_source <= 7'h01;
            state <= READ;
          end
        end

        READ: begin
          if (abandon) begin
            request_valid <= 1'b0;
            state <= DRAIN;
          end else if (granted && last_word && last_source) begin
            request_valid <= 1'b0;
            state <= FINISH;
          end else if (hold) begin
            request_valid <= 1'b0;
          end else if (!request_valid || granted) begin
            request_valid <= request_room;
          end
        end

        FINISH: begin
          if (abandon) begin
            state <= DRAIN;
          end else if (!inflight && !free_valid && !hold) begin
            blk_done <= 1'b1;
            wait_count <= 2'd1;
            state <= GAP;
          end
        end

        // Let the last granted read return, then have the engine free the rest at once
        DRAIN: begin
          if (!inflight && !free_valid && !hold) begin
            blk_done <= 1'b1;
            blk_abandon <= 1'b1;
            wait_count <= 2'd1;
            state <= GAP;
          end
        end

        // The engine drops blk_valid on the edge after blk_done. One more cycle is kept as margin.
        default: begin
          if (wait_count != 2'd0) begin
            wait_count <= wait_count - 2'd1;
          end else begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // Track reads in flight
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      inflight <= 1'b0;
      inflight_last <= 1'b0;
    end else begin
      inflight <= granted;
      inflight_last <= granted & last_word & last_source;
    end
  end

  // Push the header and the returned words
  assign push_header = (state == START) & ~abandon & (wait_count == 2'd0) & request_room & ~hold;
  assign push_data = sym_rd_data_valid & (state != DRAIN);
  assign push = (push_header | push_data) & wr_connected;
  assign push_word = push_header ? {16'h0000, block_number} : sym_rd_data;
  assign push_last = ~push_header & inflight_last;

  assign wr_valid = (buffer_count != 3'd0);
  assign pop = wr_valid & wr_ready;

  // Store pushed words
  clock_gate u_entry_gate (
    .clk         (core_clk),
    .enable      (push),
    .test_enable (scan_en),
    .gated_clk   (entry_clk)
  );

  for (genvar i = 0; i < BUFFER_DEPTH; i++) begin : g_entry
    logic [31:0] data;
    logic        last;

    always_ff @(posedge entry_clk or negedge core_rst_n) begin
      if (!core_rst_n) begin
        data <= 32'h0000_0000;
        last <= 1'b0;
      end else if (write_pointer == 2'(i)) begin
        data <= push_word;
        last <= push_last;
      end
    end

    assign entry_data[i] = data;
    assign entry_last[i] = last;
  end

  // Drop buffered words whenever the host half is not connected
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      write_pointer <= 2'd0;
      read_pointer <= 2'd0;
      buffer_count <= 3'd0;
    end else if (!wr_connected) begin
      write_pointer <= 2'd0;
      read_pointer <= 2'd0;
      buffer_count <= 3'd0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 2'd1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 2'd1;
      end
      buffer_count <= buffer_count + {2'b00, push} - {2'b00, pop};
    end
  end

  assign wr_data = {entry_last[read_pointer], 1'b0, entry_data[read_pointer]};

  // Cross to host_clk
  logic        rd_valid;
  logic        rd_ready;
  logic [33:0] rd_data;
  logic        rd_connected;

  async_fifo #(
    .WIDTH (34)
  ) u_fifo (
    .wr_clk       (core_clk),
    .wr_rst_n     (core_rst_n),
    .wr_valid     (wr_valid),
    .wr_data      (wr_data),
    .wr_ready     (wr_ready),
    .wr_connected (wr_connected),
    .wr_empty     (fifo_empty),
    .rd_clk       (host_clk),
    .rd_rst_n     (host_rst_n),
    .rd_valid     (rd_valid),
    .rd_data      (rd_data),
    .rd_ready     (rd_ready),
    .rd_connected (rd_connected),
    .scan_en      (scan_en)
  );

  // Pass the idle flag to the core side
  // Its two flops are one fewer than the read pointer's, so the core side sees the port busy
  // no later than it sees the FIFO empty of the word that the port took.
  sync_bit port_idle_sync (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .d     (port_idle),
    .q     (port_idle_seen)
  );

  // ---------------------------------------------------------------------------
  // Host clock domain
  // ---------------------------------------------------------------------------

  logic        skid_valid;
  logic [33:0] skid_word;
  logic        block_open;
  logic        take;
  logic        fifo_take;
  logic        port_free;
  logic        close_block;
  logic        close_pending;

  // The skid register keeps m_axis_tready off the FIFO's read pointer path.
  assign take = m_axis_tvalid & m_axis_tready;
  assign port_free = ~m_axis_tvalid | m_axis_tready;
  assign close_block = close_pending | (block_open & ~rd_connected);
  assign rd_ready = rd_connected & ~skid_valid & ~close_pending;
  assign fifo_take = rd_valid & rd_ready;

  // Remember a cut block until the port can take the closing word
  // The connection can come back while tready is low, so the loss is kept in a flag.
  always_ff @(posedge host_clk or negedge host_rst_n) begin
    if (!host_rst_n) begin
      close_pending <= 1'b0;
    end else if (port_free) begin
      close_pending <= 1'b0;
    end else if (block_open && !rd_connected) begin
      close_pending <= 1'b1;
    end
  end

  // Present words, and close a block that the core side cut short
  always_ff @(posedge host_clk or negedge host_rst_n) begin
    if (!host_rst_n) begin
      m_axis_tvalid <= 1'b0;
      m_axis_tdata <= 32'h0000_0000;
      m_axis_tlast <= 1'b0;
      m_axis_tuser <= 1'b0;
      block_open <= 1'b0;
    end else if (port_free) begin
      if (close_block) begin
        m_axis_tvalid <= 1'b1;
        m_axis_tdata <= 32'h0000_0000;
        m_axis_tlast <= 1'b1;
        m_axis_tuser <= 1'b1;
        block_open <= 1'b0;
      end else if (skid_valid && rd_connected) begin
        m_axis_tvalid <= 1'b1;
        m_axis_tdata <= skid_word[31:0];
        m_axis_tlast <= skid_word[33];
        m_axis_tuser <= skid_word[32];
        block_open <= ~skid_word[33];
      end else if (fifo_take) begin
        m_axis_tvalid <= 1'b1;
        m_axis_tdata <= rd_data[31:0];
        m_axis_tlast <= rd_data[33];
        m_axis_tuser <= rd_data[32];
        block_open <= ~rd_data[33];
      end else if (take) begin
        m_axis_tvalid <= 1'b0;
      end
    end
  end

  // Flag a port with no word presented
  // The flag is low during a host reset, so the core side starts no block that the reset would abandon.
  always_ff @(posedge host_clk or negedge host_rst_n) begin
    if (!host_rst_n) begin
      port_idle <= 1'b0;
    end else if (port_free) begin
      port_idle <= ~close_block & ~(skid_valid & rd_connected) & ~fifo_take;
    end
  end

  // Hold a word taken from the FIFO while the port is stalled
  always_ff @(posedge host_clk or negedge host_rst_n) begin
    if (!host_rst_n) begin
      skid_valid <= 1'b0;
      skid_word <= 34'h0_0000_0000;
    end else if (!rd_connected) begin
      skid_valid <= 1'b0;
    end else if (port_free) begin
      skid_valid <= 1'b0;
    end else if (fifo_take) begin
      skid_valid <= 1'b1;
      skid_word <= rd_data;
    end
  end

  // Read no word of a later block while a tlast word waits at the port
  /* verilator lint_off SYNCASYNCNET */
  tlast_alone : assert property (@(posedge host_clk) disable iff (!host_rst_n)
    !(fifo_take && m_axis_tvalid && m_axis_tlast));

endmodule
