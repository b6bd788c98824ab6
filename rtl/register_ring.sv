// Register ring node and register file

module register_ring
  import fec_pkg::*;
#(
  parameter int SOURCE_SYMBOLS = 128,
  parameter logic [7:0] RING_NODE_ID = 8'h5A
) (
  // ring side
  input  logic                         ring_clk,
  input  logic                         ring_rst_n,
  input  logic [7:0]                   ring_in_data,
  input  logic                         ring_in_strobe,
  output logic [7:0]                   ring_out_data,
  output logic                         ring_out_strobe,

  // core side
  input  logic                         core_clk,
  input  logic                         core_rst_n,
  input  logic                         scan_en,
  input  logic                         hold,
  output logic                         quiet,

  // counter events
  input  logic                         di_busy,
  input  logic                         dec_busy,
  input  logic                         out_busy,
  input  logic                         pkt_handed,
  input  logic                         drop_bad,
  input  logic                         drop_overrun,
  input  logic                         drop_no_slot,
  input  logic                         drop_list,
  input  logic                         drop_park,
  input  logic                         drop_old,
  input  logic                         blk_decoded,
  input  logic                         blk_failed,
  input  logic                         restart_seen,

  // status levels
  input  logic                         cur_valid,
  input  logic [15:0]                  cur_block,
  input  logic                         resync_pending,
  input  logic                         core_stop_ack,

  output logic [DEGREE_ENTRIES*16-1:0] degree_table
);

  // ---------------------------------------------------------------------------
  // Ring clock domain
  // ---------------------------------------------------------------------------

  logic [7:0]  forward_data;
  logic [2:0]  frame_position;
  logic        byte_node;
  logic        byte_control;
  logic        byte_data_high;
  logic        byte_data_low;
  logic        byte_status;
  logic        frame_match;
  logic        frame_write;
  logic        frame_free;
  logic        frame_read_valid;
  logic        accept;
  logic [7:0]  status_byte;

  logic        request_pending;
  logic        request;
  logic        read_valid;
  logic        request_write;
  logic [6:0]  request_address;
  logic [7:0]  request_data_high;
  logic [7:0]  request_data_low;
  logic [15:0] read_data;

  logic        link_up;
  logic        link_connected;
  logic        reader_lost;
  logic        link_flush;
  logic        ack_seen;
  logic        down_seen;
  logic        done_seen;
  logic [1:0]  done_history;
  logic        complete;

  logic        control_clk;
  logic        data_high_clk;
  logic        data_low_clk;
  logic        read_data_clk;
  logic        result_clk;
  logic [15:0] result_capture;

  logic        link_ack;
  logic        link_down_seen;
  logic        request_done;
  logic [15:0] core_read_data;

  // Forward every byte one cycle later
  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      ring_out_data <= 8'h00;
      ring_out_strobe <= 1'b0;
    end else begin
      ring_out_data <= forward_data;
      ring_out_strobe <= ring_in_strobe;
    end
  end

  // Count bytes of a frame
  // Position 5 waits for a cycle with the strobe low. It is also the reset value, because
  // a frame already under way when the reset ends must not be decoded from its middle.
  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      frame_position <= 3'd5;
    end else if (!ring_in_strobe) begin
      frame_position <= 3'd0;
    end else if (frame_position != 3'd5) begin
      frame_position <= frame_position + 3'd1;
    end
  end

  assign byte_node = ring_in_strobe & (frame_position == 3'd0);
  assign byte_control = ring_in_strobe & (frame_position == 3'd1);
  assign byte_data_high = ring_in_strobe & (frame_position == 3'd2);
  assign byte_data_low = ring_in_strobe & (frame_position == 3'd3);
  assign byte_status = ring_in_strobe & (frame_position == 3'd4);

  // Decode the frame header
  // The free and read-valid state is taken once at byte 1, so that bytes 2 to 4 of one
  // frame give a consistent answer.
  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      frame_match <= 1'b0;
      frame_write <= 1'b0;
      frame_free <= 1'b0;
      frame_read_valid <= 1'b0;
    end else begin
      if (byte_node) begin
        frame_match <= (ring_in_data == RING_NODE_ID);
      end
      if (byte_control) begin
        frame_write <= ring_in_data[7];
        frame_free <= ~request_pending;
        frame_read_valid <= read_valid;
      end
    end
  end

  assign accept = byte_status & frame_match & frame_free;

  assign status_byte[STATUS_ACCEPTED] = frame_free;
  assign status_byte[STATUS_READ_VALID] = frame_read_valid & ~frame_write;
  assign status_byte[STATUS_BUSY] = ~frame_free;
  assign status_byte[7:3] = 5'b00000;

  // Substitute read data and status
  always_comb begin
    forward_data = ring_in_data;
    if (frame_match & ~frame_write & byte_data_high) begin
      forward_data = read_data[15:8];
    end
    if (frame_match & ~frame_write & byte_data_low) begin
      forward_data = read_data[7:0];
    end
    if (frame_match & byte_status) begin
      forward_data = status_byte;
    end
  end

  // Load the request bank byte by byte
  clock_gate u_control_gate (
    .clk         (ring_clk),
    .enable      (byte_control & frame_match & ~request_pending),
    .test_enable (scan_en),
    .gated_clk   (control_clk)
  );

  clock_gate u_data_high_gate (
    .clk         (ring_clk),
    .enable      (byte_data_high & frame_match & frame_free),
    .test_enable (scan_en),
    .gated_clk   (data_high_clk)
  );

  clock_gate u_data_low_gate (
    .clk         (ring_clk),
    .enable      (byte_data_low & frame_match & frame_free),
    .test_enable (scan_en),
    .gated_clk   (data_low_clk)
  );

  always_ff @(posedge control_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      request_write <= 1'b0;
      request_address <= 7'h00;
    end else begin
      request_write <= ring_in_data[7];
      request_address <= ring_in_data[6:0];
    end
  end

  always_ff @(posedge data_high_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      request_data_high <= 8'h00;
    end else begin
      request_data_high <= ring_in_data;
    end
  end

  always_ff @(posedge data_low_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      request_data_low <= 8'h00;
    end else begin
      request_data_low <= ring_in_data;
    end
  end

  // Synchronise the core half's handshake
  sync_bit u_ack_sync (
    .clk   (ring_clk),
    .rst_n (ring_rst_n),
    .d     (link_ack),
    .q     (ack_seen)
  );

  sync_bit u_down_sync (
    .clk   (ring_clk),
    .rst_n (ring_rst_n),
    .d     (link_down_seen),
    .q     (down_seen)
  );

  sync_bit u_done_sync (
    .clk   (ring_clk),
    .rst_n (ring_rst_n),
    .d     (request_done),
    .q     (done_seen)
  );

  // Connect the writer half
  // While waiting for the acknowledge, ack and down_seen both low for two cycles means that
  // the core half was reset; the normal change of both shows that pattern for at most one
  // cycle because the two synchronisers can differ by one cycle.
  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      link_up <= 1'b0;
      link_connected <= 1'b0;
      reader_lost <= 1'b0;
    end else begin
      reader_lost <= ~ack_seen & ~down_seen;
      if (!link_up) begin
        if (!ack_seen && down_seen) begin
          link_up <= 1'b1;
        end
      end else if (!link_connected) begin
        if (ack_seen) begin
          link_connected <= 1'b1;
        end else if (!down_seen && reader_lost) begin
          link_up <= 1'b0;
        end
      end else if (!ack_seen) begin
        link_up <= 1'b0;
        link_connected <= 1'b0;
      end
    end
  end

  assign link_flush = link_connected & ~ack_seen;

  // Confirm the acknowledge over three cycles
  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      done_history <= 2'b00;
    end else begin
      done_history <= {done_history[0], done_seen};
    end
  end

  assign complete = request & done_seen & (&done_history);

  // Run the request handshake
  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      request <= 1'b0;
      request_pending <= 1'b0;
      read_valid <= 1'b0;
    end else begin
      if (link_flush) begin
        request <= 1'b0;
        request_pending <= 1'b0;
      end else if (complete) begin
        request <= 1'b0;
        request_pending <= 1'b0;
        if (!request_write) begin
          read_valid <= 1'b1;
        end
      end else if (link_connected && request_pending && !request && !done_seen) begin
        request <= 1'b1;
      end
      if (accept) begin
        request_pending <= 1'b1;
        if (!frame_write) begin
          read_valid <= 1'b0;
        end
      end
    end
  end

  // Capture the read result while the acknowledge is low
  // The core half loads its read data on the edge that raises request_done. Capturing only
  // before done_seen rises, and completing two cycles later, means that a core reset which
  // clears the data near the capture edge also drops the acknowledge before completion.
  clock_gate u_result_gate (
    .clk         (ring_clk),
    .enable      (~done_seen),
    .test_enable (scan_en),
    .gated_clk   (result_clk)
  );

  always_ff @(posedge result_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      result_capture <= 16'h0000;
    end else begin
      result_capture <= core_read_data;
    end
  end

  // Keep the result of the last read
  clock_gate u_read_data_gate (
    .clk         (ring_clk),
    .enable      (complete & ~link_flush & ~request_write),
    .test_enable (scan_en),
    .gated_clk   (read_data_clk)
  );

  always_ff @(posedge read_data_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      read_data <= 16'h0000;
    end else begin
      read_data <= result_capture;
    end
  end

  // ---------------------------------------------------------------------------
  // Core clock domain
  // ---------------------------------------------------------------------------

  typedef enum logic [1:0] {
    IDLE  = 2'd0,
    SEEN1 = 2'd1,
    SEEN2 = 2'd2,
    DONE  = 2'd3
  } request_state_t;

  request_state_t request_state;

  logic        up_seen;
  logic        request_seen;
  logic        core_connected;
  logic        proceed;
  logic        perform;
  logic        write_strobe;
  logic        snapshot_take;
  logic        counters_clear;

  logic        capture_clk;
  logic        core_read_clk;
  logic        captured_write;
  logic [6:0]  captured_address;
  logic [15:0] captured_data;
  logic [15:0] read_value;
  logic [15:0] status_value;
  logic [15:0] fixed_value;
  logic [15:0] degree_value;
  logic [15:0] counter_value;
  logic [5:0]  degree_index;
  logic [3:0]  counter_index;
  logic        in_degree_range;
  logic        in_counter_range;

  logic [COUNTERS-1:0] event_pulse;
  logic                counter_clk;
  logic [31:0]         counter [COUNTERS];
  logic [31:0]         snapshot [COUNTERS];
  logic                snapshot_clk;
  logic [DEGREE_ENTRIES-1:0] degree_select;
  logic                      degree_clk;
  logic [15:0]               degree [DEGREE_ENTRIES];

  // Synchronise the ring half's signals
  // The up level resets high. After a core reset the reader half then holds ack and
  // down_seen low until the writer half has seen ack drop, flushed its request and
  // lowered up; only then does the handshake connect again. A synchroniser reset low
  // would let the reader half acknowledge again before a slow ring_clk had sampled the
  // drop, and a request raised before the reset would be performed after it.
  sync_bit #(
    .RESET_VALUE (1'b1)
  ) u_up_sync (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .d     (link_up),
    .q     (up_seen)
  );

  sync_bit u_request_sync (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .d     (request),
    .q     (request_seen)
  );

  // Connect the reader half
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      link_ack <= 1'b0;
      link_down_seen <= 1'b0;
    end else if (!up_seen) begin
      link_ack <= 1'b0;
      link_down_seen <= 1'b1;
    end else if (link_down_seen && !hold) begin
      link_ack <= 1'b1;
      link_down_seen <= 1'b0;
    end
  end

  assign core_connected = link_ack & up_seen;

  // Capture the request while it is low
  // The bank stops loading on the first cycle that request_seen is high, and the request is
  // performed only after two more cycles with it high. A ring reset that changes the bank
  // near the capture edge therefore drops the request before it is performed.
  clock_gate u_capture_gate (
    .clk         (core_clk),
    .enable      (~request_seen),
    .test_enable (scan_en),
    .gated_clk   (capture_clk)
  );

  always_ff @(posedge capture_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      captured_write <= 1'b0;
      captured_address <= 7'h00;
      captured_data <= 16'h0000;
    end else begin
      captured_write <= request_write;
      captured_address <= request_address;
      captured_data <= {request_data_high, request_data_low};
    end
  end

  // Confirm the request over three cycles
  assign proceed = core_connected & ~hold & request_seen;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      request_state <= IDLE;
      request_done <= 1'b0;
    end else if (!up_seen) begin
      request_state <= IDLE;
      request_done <= 1'b0;
    end else begin
      case (request_state)
        IDLE: begin
          if (proceed) begin
            request_state <= SEEN1;
          end
        end
        SEEN1: begin
          if (proceed) begin
            request_state <= SEEN2;
          end else begin
            request_state <= IDLE;
          end
        end
        SEEN2: begin
          if (proceed) begin
            request_state <= DONE;
            request_done <= 1'b1;
          end else begin
            request_state <= IDLE;
          end
        end
        default: begin
          if (!request_seen) begin
            request_state <= IDLE;
            request_done <= 1'b0;
          end
        end
      endcase
    end
  end

  assign perform = (request_state == SEEN2) & proceed;
  assign quiet = (request_state == IDLE);

  // Decode writes
  assign write_strobe = perform & captured_write;
  assign snapshot_take = write_strobe & (captured_address == REG_CONTROL) & captured_data[0];
  assign counters_clear = write_strobe & (captured_address == REG_CONTROL) & captured_data[1];

  // Select read data
  assign status_value = {12'h000, core_stop_ack, out_busy, resync_pending, cur_valid};
  assign degree_index = captured_address[5:0];
  assign counter_index = 4'(captured_address[5:1] - REG_COUNTER_BASE[5:1]);
  assign in_degree_range = captured_address[6] & (degree_index < 6'(DEGREE_ENTRIES));
  assign in_counter_range = (captured_address >= REG_COUNTER_BASE)
                          & (captured_address < REG_COUNTER_BASE + 7'(2 * COUNTERS));

  always_comb begin
    degree_value = 16'h0000;
    if (in_degree_range) begin
      degree_value = degree[degree_index];
    end
  end

  always_comb begin
    counter_value = 16'h0000;
    if (in_counter_range) begin
      counter_value = captured_address[0] ? snapshot[counter_index][31:16] : snapshot[counter_index][15:0];
    end
  end

  always_comb begin
    case (captured_address)
      REG_ID:     fixed_value = ID_VALUE;
      REG_K:      fixed_value = 16'(SOURCE_SYMBOLS);
      REG_BLOCK:  fixed_value = cur_block;
      REG_STATUS: fixed_value = status_value;
      default:    fixed_value = 16'h0000;
    endcase
  end

  assign read_value = degree_value | counter_value | fixed_value;

  // Hold read data for the ring half
  clock_gate u_core_read_gate (
    .clk         (core_clk),
    .enable      (perform & ~captured_write),
    .test_enable (scan_en),
    .gated_clk   (core_read_clk)
  );

  always_ff @(posedge core_read_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      core_read_data <= 16'h0000;
    end else begin
      core_read_data <= read_value;
    end
  end

  // Register counter events
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      event_pulse <= '0;
    end else begin
      event_pulse[COUNT_DI_BUSY] <= di_busy;
      event_pulse[COUNT_DEC_BUSY] <= dec_busy | out_busy;
      event_pulse[COUNT_PKT_OK] <= pkt_handed;
      event_pulse[COUNT_PKT_BAD] <= drop_bad;
      event_pulse[COUNT_OVERRUN] <= drop_overrun;
      event_pulse[COUNT_NO_SLOT] <= drop_no_slot;
      event_pulse[COUNT_LIST] <= drop_list;
      event_pulse[COUNT_PARK] <= drop_park;
      event_pulse[COUNT_OLD] <= drop_old;
      event_pulse[COUNT_DECODED] <= blk_decoded;
      event_pulse[COUNT_FAILED] <= blk_failed;
      event_pulse[COUNT_RESTART] <= restart_seen;
    end
  end

  // Count events
  // A clear keeps the event of its own cycle, which belongs to the new interval. The gate
  // is shared by all counters, so a counter without an event adds zero.
  clock_gate u_counter_gate (
    .clk         (core_clk),
    .enable      ((|event_pulse) | counters_clear),
    .test_enable (scan_en),
    .gated_clk   (counter_clk)
  );

  for (genvar n = 0; n < COUNTERS; n++) begin : g_counter
    logic [31:0] count;

    always_ff @(posedge counter_clk or negedge core_rst_n) begin
      if (!core_rst_n) begin
        count <= 32'h0000_0000;
      end else if (counters_clear) begin
        count <= {31'h0000_0000, event_pulse[n]};
      end else begin
        count <= count + 32'(event_pulse[n]);
      end
    end

    assign counter[n] = count;
  end

  // Take a snapshot of every counter at once
  clock_gate u_snapshot_gate (
    .clk         (core_clk),
    .enable      (snapshot_take),
    .test_enable (scan_en),
    .gated_clk   (snapshot_clk)
  );

  always_ff @(posedge snapshot_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      for (int n = 0; n < COUNTERS; n++) begin
        snapshot[n] <= 32'h0000_0000;
      end
    end else begin
      for (int n = 0; n < COUNTERS; n++) begin
        snapshot[n] <= counter[n];
      end
    end
  end

  // Hold the degree table
  // The gate also opens while reset is held. A simulation that starts with the reset already
  // low gives the table no reset edge, and the clock edge then applies the default instead.
  for (genvar i = 0; i < DEGREE_ENTRIES; i++) begin : g_degree_select
    assign degree_select[i] = write_strobe & (captured_address == REG_DEGREE_BASE + 7'(i));
  end

  clock_gate u_degree_gate (
    .clk         (core_clk),
    .enable      ((write_strobe & in_degree_range) | ~core_rst_n),
    .test_enable (scan_en),
    .gated_clk   (degree_clk)
  );

  for (genvar i = 0; i < DEGREE_ENTRIES; i++) begin : g_degree
    logic [15:0] entry;

    always_ff @(posedge degree_clk or negedge core_rst_n) begin
      if (!core_rst_n) begin
        entry <= DEGREE_TABLE_DEFAULT[16*i +: 16];
      end else if (degree_select[i]) begin
        entry <= captured_data;
      end
    end

    assign degree[i] = entry;
    assign degree_table[16*i +: 16] = entry;
  end

endmodule
