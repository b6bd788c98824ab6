// fec_decoder testbench

`timescale 1ns/1ps

module fec_decoder_tb;

  // case array sizes
  localparam int MAX_LINES = 1 << 20;
  localparam int MAX_EXPECTED_WORDS = 1 << 18;
  localparam int MAX_EVENTS = 4096;
  localparam int MAX_BLOCKS = 2048;
  localparam logic [11:0] LINE_UNUSED = 12'hFFF;

  // ring frames
  localparam logic [7:0] NODE_ID = 8'h5A;
  localparam logic [7:0] OTHER_NODE_ID = 8'h33;
  localparam int RING_GAP = 7;

  // registers
  localparam logic [6:0] REG_ID = 7'h00;
  localparam logic [6:0] REG_CONTROL = 7'h01;
  localparam logic [6:0] REG_K = 7'h02;
  localparam logic [6:0] REG_BLOCK = 7'h03;
  localparam logic [6:0] REG_STATUS = 7'h04;
  localparam logic [6:0] REG_COUNTERS = 7'h10;
  localparam logic [6:0] REG_DEGREE = 7'h40;
  localparam logic [15:0] ID_VALUE = 16'hFEC3;

  // counters in register order
  localparam int COUNTERS = 12;
  localparam int DI_BUSY = 0;
  localparam int DEC_BUSY = 1;
  localparam int PKT_OK = 2;
  localparam int PKT_BAD = 3;
  localparam int OVERRUN = 4;
  localparam int NO_SLOT = 5;
  localparam int LIST = 6;
  localparam int PARK = 7;
  localparam int OLD = 8;
  localparam int DECODED = 9;
  localparam int FAILED = 10;
  localparam int RESTART = 11;
  string counter_name [COUNTERS] = '{"DI_BUSY", "DEC_BUSY", "PKT_OK", "PKT_BAD", "OVERRUN", "NO_SLOT",
                                     "LIST", "PARK", "OLD", "DECODED", "FAILED", "RESTART"};

  // interleaver span in bytes
  localparam int SPAN_BYTES = 15872;

  // degree table at reset
  logic [15:0] default_table [39] = '{
     2869, 29355, 38595, 43422, 46442, 48537, 50093, 51304, 52281, 53089,
    53773, 54362, 54876, 55330, 55736, 56101, 56432, 56735, 57013, 63406,
    63526, 63635, 63735, 63827, 63911, 63988, 64060, 64127, 64189, 64247,
    64302, 64353, 64400, 64445, 64488, 64528, 64566, 64602, 64636};

  // clock periods
  localparam real RX_PERIOD = 32.0;
  localparam real HOST_PERIOD = 20.0;
  localparam real RING_PERIOD = 100.0;
  real core_period = 12.66;

  // ports
  logic rx_clk = 1'b0;
  logic rx_rst_n = 1'b1;
  logic [7:0] rx_data = 8'h00;
  logic rx_valid = 1'b0;
  logic rx_erasure = 1'b0;
  logic core_clk = 1'b0;
  logic core_rst_n = 1'b1;
  logic core_stop_req = 1'b0;
  logic core_stop_ack;
  logic host_clk = 1'b0;
  logic host_rst_n = 1'b1;
  logic [31:0] m_axis_tdata;
  logic m_axis_tvalid;
  logic m_axis_tlast;
  logic m_axis_tuser;
  logic m_axis_tready = 1'b0;
  logic ring_clk = 1'b0;
  logic ring_rst_n = 1'b1;
  logic [7:0] ring_in_data = 8'h00;
  logic ring_in_strobe = 1'b0;
  logic [7:0] ring_out_data;
  logic ring_out_strobe;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [11:0] scan_in = 12'h000;
  logic [11:0] scan_out;

  fec_decoder dut (
    .rx_clk          (rx_clk),
    .rx_rst_n        (rx_rst_n),
    .rx_data         (rx_data),
    .rx_valid        (rx_valid),
    .rx_erasure      (rx_erasure),
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .core_stop_req   (core_stop_req),
    .core_stop_ack   (core_stop_ack),
    .host_clk        (host_clk),
    .host_rst_n      (host_rst_n),
    .m_axis_tdata    (m_axis_tdata),
    .m_axis_tvalid   (m_axis_tvalid),
    .m_axis_tlast    (m_axis_tlast),
    .m_axis_tuser    (m_axis_tuser),
    .m_axis_tready   (m_axis_tready),
    .ring_clk        (ring_clk),
    .ring_rst_n      (ring_rst_n),
    .ring_in_data    (ring_in_data),
    .ring_in_strobe  (ring_in_strobe),
    .ring_out_data   (ring_out_data),
    .ring_out_strobe (ring_out_strobe),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  // run state
  string test_name = "";
  string case_dir = "";
  string case_root = "";
  int error_count = 0;
  string first_error = "";
  bit monitors_on = 1'b0;
  bit finishing = 1'b0;

  // case contents
  logic [11:0] rx_lines [MAX_LINES];
  logic [31:0] event_words [2 * MAX_EVENTS];
  logic [31:0] expected_words [MAX_EXPECTED_WORDS];
  logic [31:0] info_words [8];
  logic [15:0] table_words [39];
  int case_k = 0;
  int line_count = 0;
  int info_blocks = 0;
  int info_packets = 0;
  longint predicted_slot_drops = -1;
  int event_count = 0;
  int event_index [MAX_EVENTS];
  logic [31:0] event_action [MAX_EVENTS];
  bit has_table = 1'b0;

  // expected blocks
  int block_count = 0;
  int block_number [MAX_BLOCKS];
  bit block_must [MAX_BLOCKS];
  int block_offset [MAX_BLOCKS];
  int must_count = 0;

  // ---------------------------------------------------------------------------
  // Reporting

  task automatic finish_run();
    if (finishing)
      return;
    finishing = 1'b1;
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors in run %s, first: %s", error_count, test_name, first_error);
    end
    $finish(0);
    // Park the calling process, so nothing prints after the verdict.
    wait (!finishing);
  endtask

  task automatic error(input string message);
    if (finishing)
      return;
    $display("ERROR %0.1f ns [%s]: %s", $realtime, test_name, message);
    if (error_count == 0)
      first_error = $sformatf("%0.1f ns: %s", $realtime, message);
    error_count++;
    if (error_count >= 40) begin
      $display("stopping after %0d errors", error_count);
      finish_run();
    end
  endtask

  task automatic progress(input string message);
    if (finishing)
      return;
    $display("[%0.1f us] %s", $realtime / 1000.0, message);
  endtask

  // ---------------------------------------------------------------------------
  // Clocks

  // Each clock starts at its own offset, so the phases are unrelated.
  bit core_clock_hold = 1'b0;
  real rx_pause_ns = 0.0;

  initial begin
    #(2.1);
    forever begin
      core_clk = 1'b1;
      #(core_period / 2.0);
      core_clk = 1'b0;
      #(core_period / 2.0);
      wait (!core_clock_hold);
    end
  end

  initial begin
    #(5.3);
    forever begin
      rx_clk = 1'b1;
      #(RX_PERIOD / 2.0);
      rx_clk = 1'b0;
      #(RX_PERIOD / 2.0);
      if (rx_pause_ns > 0.0) begin
        #(rx_pause_ns);
        rx_pause_ns = 0.0;
      end
    end
  end

  initial begin
    #(7.7);
    forever begin
      host_clk = 1'b1;
      #(HOST_PERIOD / 2.0);
      host_clk = 1'b0;
      #(HOST_PERIOD / 2.0);
    end
  end

  initial begin
    #(13.3);
    forever begin
      ring_clk = 1'b1;
      #(RING_PERIOD / 2.0);
      ring_clk = 1'b0;
      #(RING_PERIOD / 2.0);
    end
  end

  // Rising edges since each reset was released. A domain's flops leave reset on
  // the 2nd edge, so the 3rd edge is the first one that can change an output.
  int rx_edges = 0;
  int core_edges = 0;
  int host_edges = 0;
  int ring_edges = 0;

  always @(posedge rx_clk or negedge rx_rst_n)
    if (!rx_rst_n)
      rx_edges <= 0;
    else if (rx_edges < 1000000)
      rx_edges <= rx_edges + 1;

  always @(posedge core_clk or negedge core_rst_n)
    if (!core_rst_n)
      core_edges <= 0;
    else if (core_edges < 1000000)
      core_edges <= core_edges + 1;

  always @(posedge host_clk or negedge host_rst_n)
    if (!host_rst_n)
      host_edges <= 0;
    else if (host_edges < 1000000)
      host_edges <= host_edges + 1;

  always @(posedge ring_clk or negedge ring_rst_n)
    if (!ring_rst_n)
      ring_edges <= 0;
    else if (ring_edges < 1000000)
      ring_edges <= ring_edges + 1;

  // ---------------------------------------------------------------------------
  // Locks for the ring master and the clock controller

  // Each waiter compares its own ticket on every change of the serving count.
  // With a wait on the comparison, three waiters at once left the second one
  // asleep for good in this simulator.

  int ring_ticket = 0;
  int ring_serving = 0;
  int core_ticket = 0;
  int core_serving = 0;

  task automatic ring_lock();
    int ticket;
    ticket = ring_ticket;
    ring_ticket++;
    while (ring_serving != ticket)
      @(ring_serving);
  endtask

  function automatic bit ring_try_lock();
    if (ring_ticket != ring_serving)
      return 1'b0;
    ring_ticket++;
    return 1'b1;
  endfunction

  task automatic ring_unlock();
    ring_serving++;
  endtask

  task automatic core_lock();
    int ticket;
    ticket = core_ticket;
    core_ticket++;
    while (core_serving != ticket)
      @(core_serving);
  endtask

  task automatic core_unlock();
    core_serving++;
  endtask

  // ---------------------------------------------------------------------------
  // Host port

  // tready is driven at each falling edge by the port monitor below, so that
  // no extra time step is needed. Handlers change the flags 0.5 ns after the
  // rising edge, so the driver sees them in the same cycle.
  bit tready_hold = 1'b0;
  bit tready_always = 1'b1;
  bit tready_force = 1'b0;
  int tready_credit = 0;
  logic [15:0] tready_lfsr = 16'hACE1;

  task automatic drive_tready();
    tready_lfsr = {tready_lfsr[14:0], tready_lfsr[15] ^ tready_lfsr[13] ^ tready_lfsr[12] ^ tready_lfsr[10]};
    if (tready_force || tready_credit > 0)
      m_axis_tready = 1'b1;
    else if (tready_hold)
      m_axis_tready = 1'b0;
    else if (tready_always)
      m_axis_tready = 1'b1;
    else
      m_axis_tready = tready_lfsr[2:0] != 3'b000;
    tready_force = 1'b0;
  endtask

  // AXI4-Stream rule and block framing, sampled at the falling edge where the
  // values are those of the next rising edge.
  bit host_reset_seen = 1'b0;
  bit axis_pending = 1'b0;
  logic [33:0] axis_held = '0;
  bit block_open = 1'b0;
  int block_words = 0;
  int block_entry = -1;
  int block_header = 0;
  int block_mismatches = 0;
  int next_entry = 0;
  int complete_blocks = 0;
  int cut_blocks = 0;
  int abandoned_blocks = 0;
  int last_complete_block = -1;
  int must_seen = 0;
  bit entry_seen [MAX_BLOCKS];
  realtime last_output_time = 0;

  always @(negedge host_rst_n)
    host_reset_seen = 1'b1;

  task automatic take_header(input logic [31:0] word);
    int entry;
    block_header = int'(word[15:0]);
    block_words = 0;
    block_mismatches = 0;
    block_open = 1'b1;
    entry = -1;
    for (int j = next_entry; j < block_count; j++) begin
      if (block_number[j] == block_header) begin
        entry = j;
        break;
      end
    end
    block_entry = entry;
    if (entry < 0) begin
      error($sformatf("block 0x%04h on m_axis is not expected here (next expected entry %0d of %0d)",
                      block_header, next_entry, block_count));
      return;
    end
    for (int j = next_entry; j < entry; j++) begin
      if (block_must[j] && !entry_seen[j])
        error($sformatf("block 0x%04h (entry %0d) must appear but block 0x%04h came first",
                        block_number[j], j, block_header));
    end
    next_entry = entry + 1;
  endtask

  task automatic take_word(input logic [31:0] data, input logic last, input logic user);
    last_output_time = $realtime;
    if (!block_open) begin
      if (user)
        error($sformatf("tuser word 0x%08h with no open block", data));
      else if (last)
        error($sformatf("header word 0x%08h carries tlast", data));
      else if (data[31:16] != 16'h0000)
        error($sformatf("header word 0x%08h has a nonzero upper half", data));
      else
        take_header(data);
      return;
    end
    if (user) begin
      if (data != 32'h0 || !last)
        error($sformatf("tuser word of block 0x%04h is 0x%08h with tlast %0b, expected zero with tlast",
                        block_header, data, last));
      progress($sformatf("block 0x%04h cut short after %0d data words", block_header, block_words));
      cut_blocks++;
      block_open = 1'b0;
      return;
    end
    block_words++;
    if (block_entry >= 0) begin
      logic [31:0] expected;
      expected = expected_words[block_offset[block_entry] + block_words - 1];
      if (data != expected) begin
        if (block_mismatches < 4)
          error($sformatf("block 0x%04h word %0d (source %0d, word %0d): expected 0x%08h, seen 0x%08h",
                          block_header, block_words, (block_words - 1) / 8, (block_words - 1) % 8,
                          expected, data));
        block_mismatches++;
      end
    end
    if (block_words == 8 * case_k) begin
      if (!last)
        error($sformatf("block 0x%04h: last data word has no tlast", block_header));
      block_open = 1'b0;
      complete_blocks++;
      last_complete_block = block_header;
      if (block_entry >= 0) begin
        entry_seen[block_entry] = 1'b1;
        if (block_must[block_entry])
          must_seen++;
      end
      progress($sformatf("block 0x%04h complete, entry %0d (%s), %0d mismatching words, %0d blocks so far",
                         block_header, block_entry,
                         (block_entry >= 0 && block_must[block_entry]) ? "must" : "may",
                         block_mismatches, complete_blocks));
    end else if (last) begin
      error($sformatf("block 0x%04h: tlast on data word %0d of %0d", block_header, block_words, 8 * case_k));
      block_open = 1'b0;
    end
  endtask

  // Bound the idle cycles inside a block
  // A symbol read waits at most 12 core cycles for its port and takes one more, 165 ns in all, and
  // a block is read one word at a time. The limit adds 3 host cycles for the crossing and the output
  // unit's own steps. A stop, a reset or test mode voids the count, and a host stall keeps tvalid
  // high, so it never counts.
  localparam int GAP_LIMIT = 10;
  bit gap_judged = 1'b0;
  int gap_cycles = 0;
  int gap_longest = 0;

  task automatic word_gap_check();
    if (!block_open || m_axis_tvalid) begin
      gap_cycles = 0;
      gap_judged = 1'b1;
    end else begin
      gap_cycles++;
    end
    if (core_stop_req || core_clock_hold || !core_rst_n || !host_rst_n || test_mode)
      gap_judged = 1'b0;
    if (gap_judged && gap_cycles > gap_longest)
      gap_longest = gap_cycles;
    if (gap_judged && gap_cycles == GAP_LIMIT + 1)
      error($sformatf("block 0x%04h: m_axis_tvalid low for more than %0d host cycles after data word %0d",
                      block_header, GAP_LIMIT, block_words));
  endtask

  always @(negedge host_clk) begin
    drive_tready();
    if (monitors_on) begin
      if (!host_rst_n || host_reset_seen) begin
        // A host reset drops the presented word and abandons the open block.
        if (block_open) begin
          abandoned_blocks++;
          progress($sformatf("block 0x%04h abandoned by host reset after %0d data words",
                             block_header, block_words));
        end
        block_open = 1'b0;
        axis_pending = 1'b0;
      end
      if (!host_rst_n || host_edges <= 2) begin
        if (m_axis_tvalid)
          error($sformatf("m_axis_tvalid high while host reset is asserted or synchronised (edge %0d)",
                          host_edges));
      end else begin
        if (axis_pending) begin
          if (!m_axis_tvalid)
            error($sformatf("m_axis_tvalid withdrawn before tready took word 0x%08h", axis_held[31:0]));
          else if ({m_axis_tuser, m_axis_tlast, m_axis_tdata} != axis_held)
            error($sformatf("m_axis word changed from 0x%08h/%0b/%0b to 0x%08h/%0b/%0b before tready took it",
                            axis_held[31:0], axis_held[32], axis_held[33],
                            m_axis_tdata, m_axis_tlast, m_axis_tuser));
        end
        if (m_axis_tvalid && m_axis_tready) begin
          axis_pending = 1'b0;
          if (tready_credit > 0)
            tready_credit--;
          take_word(m_axis_tdata, m_axis_tlast, m_axis_tuser);
          end_hold_check();
        end else if (m_axis_tvalid) begin
          axis_pending = 1'b1;
          axis_held = {m_axis_tuser, m_axis_tlast, m_axis_tdata};
        end else begin
          axis_pending = 1'b0;
        end
      end
      word_gap_check();
    end
    host_reset_seen = 1'b0;
  end

  // ---------------------------------------------------------------------------
  // Stop handshake monitor

  int request_low_cycles = 100;
  logic ack_before = 1'b0;
  bit core_reset_seen = 1'b0;

  always @(negedge core_rst_n)
    core_reset_seen = 1'b1;

  always @(posedge core_clk)
    if (core_stop_req)
      request_low_cycles = 0;
    else if (request_low_cycles < 100)
      request_low_cycles++;

  always @(negedge core_clk) begin
    if (monitors_on) begin
      if (!core_rst_n) begin
        if (core_stop_ack)
          error("core_stop_ack high while core reset is asserted");
      end else if (request_low_cycles > 4 && core_stop_ack) begin
        error("core_stop_ack high with no stop request");
      end else if (ack_before && !core_stop_ack && core_stop_req && !core_reset_seen) begin
        error("core_stop_ack fell while core_stop_req was still high");
      end
    end
    ack_before = core_stop_ack;
    core_reset_seen = 1'b0;
  end

  // ---------------------------------------------------------------------------
  // Ring forwarding monitor

  // Every byte on ring_in must leave on ring_out one cycle later, with bytes 2
  // and 3 of an addressed read and byte 4 of an addressed frame replaced.
  logic in_strobe_before = 1'b0;
  logic [7:0] in_data_before = 8'h00;
  int in_position = -1;
  int in_position_before = -1;
  logic [7:0] in_first = 8'h00;
  logic [7:0] in_second = 8'h00;
  bit in_replaced_before = 1'b0;

  // First edge after a ring reset that can change an output, 1 in test mode
  int ring_first_edge = 3;

  always @(negedge ring_clk) begin
    bit replaced;
    if (monitors_on) begin
      if (!ring_rst_n || ring_edges < ring_first_edge) begin
        if (ring_out_strobe)
          error($sformatf("ring_out_strobe high while ring reset is asserted or synchronised (edge %0d)",
                          ring_edges));
      end else begin
        if (ring_out_strobe != in_strobe_before)
          error($sformatf("ring_out_strobe %0b, expected %0b forwarded from the cycle before",
                          ring_out_strobe, in_strobe_before));
        else if (ring_out_strobe && !in_replaced_before && ring_out_data != in_data_before)
          error($sformatf("ring_out_data 0x%02h, expected 0x%02h forwarded (frame byte %0d)",
                          ring_out_data, in_data_before, in_position_before));
      end
    end

    // track frames as the block sees them
    if (!ring_rst_n || ring_edges < ring_first_edge - 1) begin
      in_position = -1;
      in_strobe_before = 1'b0;
      in_replaced_before = 1'b0;
    end else begin
      if (!ring_in_strobe)
        in_position = -1;
      else if (!in_strobe_before)
        in_position = 0;
      else if (in_position >= 0)
        in_position++;
      if (in_position == 0)
        in_first = ring_in_data;
      if (in_position == 1)
        in_second = ring_in_data;
      replaced = ring_in_strobe && in_position >= 0 && in_position <= 4
                 && (in_position == 0 ? ring_in_data : in_first) == NODE_ID
                 && (in_position == 4 || ((in_position == 2 || in_position == 3) && !in_second[7]));
      in_strobe_before = ring_in_strobe;
      in_data_before = ring_in_data;
      in_position_before = in_position;
      in_replaced_before = replaced;
    end
  end

  // ---------------------------------------------------------------------------
  // Ring master

  // Drives one frame and collects it from ring_out. Returns whole = 0 when a
  // ring reset cut the frame, in which case the rest is not sent.
  task automatic ring_frame(input logic [7:0] byte0, input logic [7:0] byte1, input logic [7:0] byte2,
                            input logic [7:0] byte3, output logic [39:0] returned, output bit whole);
    logic [7:0] sent [5];
    sent[0] = byte0;
    sent[1] = byte1;
    sent[2] = byte2;
    sent[3] = byte3;
    sent[4] = 8'h00;
    returned = '0;
    whole = 1'b1;
    for (int j = 0; j <= 5; j++) begin
      @(posedge ring_clk);
      #1;
      if (!ring_rst_n)
        whole = 1'b0;
      if (j < 5 && whole) begin
        ring_in_strobe = 1'b1;
        ring_in_data = sent[j];
      end else begin
        ring_in_strobe = 1'b0;
        ring_in_data = 8'h00;
      end
      @(negedge ring_clk);
      if (j >= 1) begin
        returned[8 * (j - 1) +: 8] = ring_out_data;
        if (!ring_out_strobe || !ring_rst_n)
          whole = 1'b0;
      end
      if (!whole)
        break;
    end
    ring_in_strobe = 1'b0;
    ring_in_data = 8'h00;
  endtask

  // One addressed frame. Checks the unchanged bytes and the status encoding.
  task automatic ring_access(input bit write, input logic [6:0] address, input logic [15:0] data,
                             input int gap, output logic [15:0] read_data, output logic [7:0] status,
                             output bit whole);
    logic [39:0] returned;
    ring_frame(NODE_ID, {write, address}, write ? data[15:8] : 8'h00, write ? data[7:0] : 8'h00,
               returned, whole);
    read_data = {returned[23:16], returned[31:24]};
    status = returned[39:32];
    if (whole) begin
      if (returned[7:0] != NODE_ID || returned[15:8] != {write, address})
        error($sformatf("ring frame came back with header %02h %02h, sent %02h %02h",
                        returned[7:0], returned[15:8], NODE_ID, {write, address}));
      if (write && read_data != data)
        error($sformatf("write frame to 0x%02h came back with data 0x%04h, sent 0x%04h",
                        address, read_data, data));
      // Until the request crossing has reconnected after a ring or core reset,
      // a frame may come back with neither bit, meaning not taken.
      if (status[0] && status[2])
        error($sformatf("status 0x%02h of a frame to 0x%02h has both accepted and busy", status, address));
      else if (!status[0] && !status[2] && ring_edges >= 64 && core_edges >= 64)
        error($sformatf("status 0x%02h of a frame to 0x%02h has neither accepted nor busy, %0d ring and %0d core cycles after reset",
                        status, address, ring_edges, core_edges));
    end
    repeat (gap) @(posedge ring_clk);
  endtask

  task automatic reg_write(input logic [6:0] address, input logic [15:0] data);
    logic [15:0] read_data;
    logic [7:0] status;
    bit whole;
    ring_access(1'b1, address, data, RING_GAP, read_data, status, whole);
    if (!whole)
      error($sformatf("write frame to 0x%02h was cut", address));
    else if (!status[0])
      error($sformatf("write to 0x%02h not accepted, status 0x%02h", address, status));
  endtask

  // Reads a list of registers with one frame each plus one. Every frame after
  // the first returns the previous frame's register.
  task automatic reg_read_list(input logic [6:0] addresses [], output logic [15:0] values []);
    logic [15:0] read_data;
    logic [7:0] status;
    bit whole;
    values = new[addresses.size()];
    for (int j = 0; j <= addresses.size(); j++) begin
      ring_access(1'b0, j < addresses.size() ? addresses[j] : REG_ID, 16'h0, RING_GAP,
                  read_data, status, whole);
      if (!whole) begin
        error("read frame was cut");
      end else if (!status[0]) begin
        error($sformatf("read of 0x%02h not accepted, status 0x%02h",
                        j < addresses.size() ? addresses[j] : REG_ID, status));
      end else if (j > 0) begin
        if (!status[1])
          error($sformatf("read of 0x%02h returned no valid data, status 0x%02h", addresses[j - 1], status));
        values[j - 1] = read_data;
      end
    end
  endtask

  task automatic reg_read(input logic [6:0] address, output logic [15:0] value);
    logic [6:0] addresses [];
    logic [15:0] values [];
    addresses = new[1];
    addresses[0] = address;
    reg_read_list(addresses, values);
    value = values[0];
  endtask

  task automatic reg_expect(input logic [6:0] address, input logic [15:0] expected, input string what);
    logic [15:0] value;
    reg_read(address, value);
    if (value !== expected)
      error($sformatf("%s: register 0x%02h reads 0x%04h, expected 0x%04h", what, address, value, expected));
  endtask

  // Snapshot of all counters
  task automatic read_counters(output longint counters [COUNTERS]);
    logic [6:0] addresses [];
    logic [15:0] values [];
    reg_write(REG_CONTROL, 16'h0001);
    addresses = new[2 * COUNTERS];
    for (int j = 0; j < 2 * COUNTERS; j++)
      addresses[j] = REG_COUNTERS + 7'(j);
    reg_read_list(addresses, values);
    for (int j = 0; j < COUNTERS; j++)
      counters[j] = longint'({values[2 * j + 1], values[2 * j]});
  endtask

  // Snapshot of all counters, of which one is read
  task automatic read_counter(input int counter, output longint value);
    logic [6:0] addresses [];
    logic [15:0] values [];
    reg_write(REG_CONTROL, 16'h0001);
    addresses = new[2];
    addresses[0] = REG_COUNTERS + 7'(2 * counter);
    addresses[1] = REG_COUNTERS + 7'(2 * counter + 1);
    reg_read_list(addresses, values);
    value = longint'({values[1], values[0]});
  endtask

  function automatic string counter_text(input longint counters [COUNTERS]);
    string text;
    text = "";
    for (int j = 0; j < COUNTERS; j++)
      text = {text, $sformatf(" %s=%0d", counter_name[j], counters[j])};
    return text;
  endfunction

  // Degree table as the bench believes it is
  logic [15:0] table_shadow [39];

  task automatic table_read_check(input string what);
    logic [6:0] addresses [];
    logic [15:0] values [];
    addresses = new[39];
    for (int j = 0; j < 39; j++)
      addresses[j] = REG_DEGREE + 7'(j);
    reg_read_list(addresses, values);
    for (int j = 0; j < 39; j++)
      if (values[j] !== table_shadow[j])
        error($sformatf("%s: T[%0d] reads 0x%04h, expected 0x%04h", what, j + 1, values[j], table_shadow[j]));
  endtask

  task automatic table_write(input logic [15:0] values [39]);
    for (int j = 0; j < 39; j++) begin
      reg_write(REG_DEGREE + 7'(j), values[j]);
      table_shadow[j] = values[j];
    end
  endtask

  // ---------------------------------------------------------------------------
  // Clock controller

  // Raises core_stop_req and waits for core_stop_ack, which must rise within
  // 64 core cycles of the first edge that samples the request.
  task automatic stop_request(output bit acknowledged);
    int cycles;
    @(posedge core_clk);
    #1;
    core_stop_req = 1'b1;
    acknowledged = 1'b0;
    cycles = 0;
    while (!acknowledged && cycles < 2000) begin
      @(posedge core_clk);
      @(negedge core_clk);
      cycles++;
      if (core_stop_ack)
        acknowledged = 1'b1;
    end
    if (!acknowledged)
      error("core_stop_ack never rose after core_stop_req");
    else if (cycles > 64)
      error($sformatf("core_stop_ack rose %0d core cycles after core_stop_req, limit 64", cycles));
  endtask

  // Lowers core_stop_req two cycles after the clock runs again. core_stop_ack
  // must fall within 4 core cycles.
  task automatic stop_release();
    int cycles;
    repeat (2) @(posedge core_clk);
    #1;
    core_stop_req = 1'b0;
    cycles = 0;
    do begin
      @(posedge core_clk);
      @(negedge core_clk);
      cycles++;
    end while (core_stop_ack && cycles < 100);
    if (cycles > 4)
      error($sformatf("core_stop_ack fell %0d core cycles after core_stop_req fell, limit 4", cycles));
  endtask

  // Stops core_clk low after the falling edge where the acknowledge was seen.
  task automatic clock_stop();
    core_clock_hold = 1'b1;
  endtask

  task automatic clock_restart();
    core_clock_hold = 1'b0;
    @(posedge core_clk);
  endtask

  // After a stop or a reset, a read of ID sent 64 core cycles and four ring
  // cycles later must be accepted, and the read that follows must return it.
  task automatic ring_accept_probe(input string what);
    logic [15:0] read_data;
    logic [7:0] status;
    bit whole;
    ring_access(1'b0, REG_ID, 16'h0, RING_GAP, read_data, status, whole);
    if (whole && !status[0])
      error($sformatf("%s: ring request not accepted 64 core cycles after, status 0x%02h", what, status));
    ring_access(1'b0, REG_ID, 16'h0, RING_GAP, read_data, status, whole);
    if (whole && (!status[0] || !status[1] || read_data != ID_VALUE))
      error($sformatf("%s: read of ID returned 0x%04h with status 0x%02h", what, read_data, status));
  endtask

  // Code 02: stop core_clk through the handshake for a number of core cycles.
  // When the ring is free and the stop is long enough, a first frame during
  // the stop must be accepted and a second one must return busy.
  task automatic core_stop_event(input int cycles);
    bit acknowledged;
    bit probing;
    realtime resume_time;
    logic [15:0] read_data;
    logic [7:0] status;
    bit whole;
    core_lock();
    progress($sformatf("core stop for %0d cycles", cycles));
    stop_request(acknowledged);
    resume_time = $realtime + cycles * core_period;
    if (acknowledged)
      clock_stop();
    probing = acknowledged && cycles * core_period > 2500.0 && ring_try_lock();
    if (probing) begin
      ring_access(1'b0, REG_ID, 16'h0, 1, read_data, status, whole);
      if (whole && !status[0])
        error($sformatf("first ring frame during a core stop not accepted, status 0x%02h", status));
      ring_access(1'b0, REG_K, 16'h0, 1, read_data, status, whole);
      if (whole && !status[2])
        error($sformatf("second ring frame during a core stop not busy, status 0x%02h", status));
    end
    if ($realtime < resume_time)
      #(resume_time - $realtime);
    clock_restart();
    stop_release();
    if (probing) begin
      repeat (64) @(posedge core_clk);
      repeat (4) @(posedge ring_clk);
      ring_access(1'b0, REG_ID, 16'h0, RING_GAP, read_data, status, whole);
      if (whole && (!status[0] || !status[1] || read_data != ID_VALUE))
        error($sformatf("after a core stop: read of ID waiting since the stop returned 0x%04h with status 0x%02h",
                        read_data, status));
      ring_unlock();
    end else if (ring_try_lock()) begin
      repeat (64) @(posedge core_clk);
      repeat (4) @(posedge ring_clk);
      ring_accept_probe("after a core stop");
      ring_unlock();
    end
    core_unlock();
  endtask

  // ---------------------------------------------------------------------------
  // Resets

  int core_resets = 0;
  int host_resets = 0;
  int ring_resets = 0;
  int rx_resets = 0;

  // Holds core_rst_n low for a number of core cycles, then raises
  // core_stop_req in the first cycle after the synchroniser. The stop
  // acknowledge and a ring request must both be taken within 64 cycles.
  task automatic core_reset_pulse(input int cycles);
    if (cycles < 4)
      cycles = 4;
    core_resets++;
    core_rst_n = 1'b0;
    repeat (cycles) @(posedge core_clk);
    #(core_period / 4.0);
    core_rst_n = 1'b1;
    for (int j = 0; j < 39; j++)
      table_shadow[j] = default_table[j];
  endtask

  task automatic core_first_cycle_probe();
    bit acknowledged;
    int cycles;
    wait (core_edges >= 2);
    #1;
    core_stop_req = 1'b1;
    acknowledged = 1'b0;
    cycles = 0;
    while (!acknowledged && cycles < 2000) begin
      @(posedge core_clk);
      @(negedge core_clk);
      cycles++;
      if (core_stop_ack)
        acknowledged = 1'b1;
    end
    if (!acknowledged)
      error("core_stop_ack never rose for a request in the first cycle after core reset");
    else if (cycles > 64)
      error($sformatf("core_stop_ack rose %0d core cycles after a request in the first cycle after core reset",
                      cycles));
    stop_release();
  endtask

  task automatic core_reset_event(input int cycles);
    core_lock();
    progress($sformatf("core reset for %0d cycles", cycles));
    core_reset_pulse(cycles);
    core_first_cycle_probe();
    core_unlock();
    ring_lock();
    wait (core_edges >= 64);
    repeat (4) @(posedge ring_clk);
    ring_accept_probe("after core reset");
    table_read_check("degree table after core reset");
    ring_unlock();
  endtask

  // Holds host_rst_n low with host_clk running, then makes tready high in the
  // first cycle after the synchroniser, whatever the hold said.
  task automatic host_reset_pulse(input int cycles);
    if (cycles < 4)
      cycles = 4;
    host_resets++;
    host_rst_n = 1'b0;
    repeat (cycles) @(posedge host_clk);
    #(HOST_PERIOD / 4.0);
    host_rst_n = 1'b1;
    wait (host_edges >= 2);
    #0.5;
    tready_hold = 1'b0;
    tready_force = 1'b1;
  endtask

  task automatic host_reset_event(input int cycles);
    int waited;
    progress($sformatf("host reset for %0d cycles", cycles));
    host_reset_pulse(cycles);
    waited = 0;
    while (!m_axis_tvalid && waited < 20000) begin
      @(negedge host_clk);
      waited++;
    end
    progress($sformatf("m_axis_tvalid rose %0d host cycles after host reset release", host_edges));
  endtask

  // Holds ring_rst_n low, and sends a frame in the first cycle after the
  // synchroniser. Requests must be accepted again within 64 ring cycles.
  task automatic ring_reset_pulse(input int cycles);
    if (cycles < 4)
      cycles = 4;
    ring_resets++;
    ring_rst_n = 1'b0;
    repeat (cycles) @(posedge ring_clk);
    #(RING_PERIOD / 4.0);
    ring_rst_n = 1'b1;
  endtask

  task automatic ring_first_cycle_probe(input string what);
    logic [15:0] read_data;
    logic [7:0] status;
    bit whole;
    bit accepted;
    int started;

    // first frame: driven after the 2nd edge, so byte 0 is sampled on the 3rd
    wait (ring_edges >= 1);
    #0.5;
    ring_in_strobe = 1'b0;
    ring_access(1'b0, REG_ID, 16'h0, 1, read_data, status, whole);
    if (!whole)
      error($sformatf("%s: frame in the first cycle after ring reset did not come back whole", what));
    accepted = whole && status[0];

    // repeat until accepted, which must happen for a frame started by edge 58
    while (!accepted) begin
      started = ring_edges;
      if (started > 58) begin
        error($sformatf("%s: no ring request accepted within 64 ring cycles of reset", what));
        break;
      end
      ring_access(1'b0, REG_ID, 16'h0, 1, read_data, status, whole);
      accepted = whole && status[0];
    end
    repeat (RING_GAP) @(posedge ring_clk);
    ring_access(1'b0, REG_ID, 16'h0, RING_GAP, read_data, status, whole);
    if (!whole || !status[0] || !status[1] || read_data != ID_VALUE)
      error($sformatf("%s: read of ID after ring reset returned 0x%04h with status 0x%02h",
                      what, read_data, status));
  endtask

  // Ring reset at a set number of edges after the next one, beside a frame
  // that the caller starts on that same edge
  bit scheduled_go = 1'b0;
  bit scheduled_done = 1'b0;
  int scheduled_delay = 0;
  int scheduled_cycles = 4;

  initial begin
    forever begin
      // Sleep on changes of the flag. This simulator resumes a process that
      // is held in a wait on every pass of its scheduler.
      while (!scheduled_go)
        @(scheduled_go);
      scheduled_go = 1'b0;
      @(posedge ring_clk);
      repeat (scheduled_delay) @(posedge ring_clk);
      #(RING_PERIOD * 0.3);
      ring_reset_pulse(scheduled_cycles);
      scheduled_done = 1'b1;
    end
  end

  // Ring reset during a degree-table write. In mid-traffic the entry is
  // rewritten with its own value, so decoding is not disturbed; the sweep
  // before traffic writes new values and checks old-or-new.
  int ring_reset_events = 0;

  task automatic ring_reset_during_write(input int entry, input logic [15:0] value, input int delay,
                                         input int cycles, input string what);
    logic [15:0] old_value;
    logic [15:0] read_data;
    logic [7:0] status;
    bit whole;
    old_value = table_shadow[entry];
    scheduled_delay = delay;
    scheduled_cycles = cycles;
    scheduled_done = 1'b0;
    scheduled_go = 1'b1;
    ring_access(1'b1, REG_DEGREE + 7'(entry), value, 0, read_data, status, whole);
    wait (scheduled_done);
    ring_first_cycle_probe(what);
    reg_read(REG_DEGREE + 7'(entry), read_data);
    if (read_data == value) begin
      table_shadow[entry] = value;
    end else if (read_data != old_value) begin
      error($sformatf("%s: T[%0d] reads 0x%04h after a ring reset %0d cycles into its write, old 0x%04h, new 0x%04h",
                      what, entry + 1, read_data, delay, old_value, value));
    end
  endtask

  task automatic ring_reset_event(input int cycles);
    int entry;
    int delay;
    ring_lock();
    entry = ring_reset_events % 39;
    delay = ring_reset_events * 3 % 14;
    ring_reset_events++;
    progress($sformatf("ring reset for %0d cycles, %0d cycles into a write of T[%0d]", cycles, delay, entry + 1));
    ring_reset_during_write(entry, table_shadow[entry], delay, cycles, "ring reset in traffic");
    ring_unlock();
  endtask

  // A core reset while the ring half of the request crossing reconnects after
  // a ring reset. Requests must be accepted again within 64 ring cycles. The
  // core reset lasts three ring cycles, so the ring half sees the core half
  // gone rather than a short gap in its signals.
  task automatic ring_core_reset_sweep();
    progress("ring: core reset while the request crossing reconnects after a ring reset");
    for (int offset = 0; offset < 10; offset++) begin
      ring_reset_pulse(4);
      wait (ring_edges >= 2);
      #(50.0 * offset);
      core_reset_pulse(24);
      wait (core_edges >= 2);
      repeat (64) @(posedge ring_clk);
      ring_accept_probe($sformatf("core reset %0d ns after a ring reset", 50 * offset));
    end
    table_read_check("degree table after ring and core resets");
  endtask

  // Reconnection bounds after a ring reset alone, at several core_clk phases. The earliest frame
  // has byte 0 on the 4th edge and is accepted. A read whose byte 1 comes on the 14th edge must
  // still find that request busy, and one whose byte 1 comes on the 15th must return its result.
  localparam int RING_FIRST_FRAME_EDGE = 4;
  localparam int RING_LAST_BUSY_EDGE = 14;

  task automatic ring_read_from_edge(input int first_edge, output logic [15:0] read_data,
                                     output logic [7:0] status, output bit whole);
    if (ring_edges > first_edge - 2)
      error($sformatf("case error: ring edge %0d already passed for a frame from edge %0d", ring_edges, first_edge));
    while (ring_edges < first_edge - 2) begin
      @(posedge ring_clk);
      #0.5;
    end
    ring_access(1'b0, REG_ID, 16'h0, 0, read_data, status, whole);
  endtask

  task automatic ring_reconnect_bounds();
    logic [15:0] read_data;
    logic [7:0] status;
    bit whole;
    progress("ring: reconnection bounds after a ring reset");
    for (int step = 0; step < 6; step++) begin
      for (int second = RING_LAST_BUSY_EDGE; second <= RING_LAST_BUSY_EDGE + 1; second++) begin
        repeat (step + 3) @(posedge ring_clk);
        ring_reset_pulse(4);
        ring_read_from_edge(RING_FIRST_FRAME_EDGE, read_data, status, whole);
        if (!whole || status != 8'h01)
          error($sformatf("ring reset: the read with byte 0 on edge %0d came back %0s with status 0x%02h, expected accepted",
                          RING_FIRST_FRAME_EDGE, whole ? "whole" : "cut", status));
        ring_read_from_edge(second - 1, read_data, status, whole);
        if (second == RING_LAST_BUSY_EDGE && (!whole || status != 8'h04))
          error($sformatf("ring reset: the read with byte 1 on edge %0d returned status 0x%02h, expected busy",
                          second, status));
        if (second > RING_LAST_BUSY_EDGE && (!whole || status != 8'h03 || read_data != ID_VALUE))
          error($sformatf("ring reset: the read with byte 1 on edge %0d returned 0x%04h with status 0x%02h, expected ID accepted with read data",
                          second, read_data, status));
        repeat (RING_GAP) @(posedge ring_clk);
      end
    end
  endtask

  // In test mode the reset synchronisers are bypassed, so the ring stage
  // forwards from the first edge after ring_rst_n rises.
  task automatic ring_test_mode_check();
    progress("ring: reset synchroniser bypass in test mode");
    @(posedge ring_clk);
    #1;
    test_mode = 1'b1;
    ring_first_edge = 1;
    ring_resets++;
    ring_rst_n = 1'b0;
    repeat (4) @(posedge ring_clk);
    #(RING_PERIOD / 4.0);
    ring_rst_n = 1'b1;
    ring_in_strobe = 1'b1;
    ring_in_data = 8'hA7;
    @(negedge ring_clk);
    @(negedge ring_clk);
    if (!ring_out_strobe || ring_out_data != 8'hA7)
      error($sformatf("test mode: ring_out %0b/0x%02h after the first edge past the ring reset, expected 1/0xA7",
                      ring_out_strobe, ring_out_data));
    @(posedge ring_clk);
    #1;
    ring_in_strobe = 1'b0;
    ring_in_data = 8'h00;
    test_mode = 1'b0;
    repeat (64) @(posedge ring_clk);
    ring_first_edge = 3;
  endtask

  task automatic ring_reset_sweep();
    logic [15:0] value;
    int entry;
    progress("ring reset sweep across a degree-table write");
    for (int delay = 0; delay < 16; delay++) begin
      entry = delay * 5 % 39;
      value = table_shadow[entry] ^ 16'hA55A;
      ring_reset_during_write(entry, value, delay, 4, $sformatf("ring reset sweep %0d", delay));
    end
    for (int j = 0; j < 39; j++) begin
      if (table_shadow[j] != default_table[j]) begin
        reg_write(REG_DEGREE + 7'(j), default_table[j]);
        table_shadow[j] = default_table[j];
      end
    end
    table_read_check("degree table restored after the sweep");
  endtask

  // ---------------------------------------------------------------------------
  // Stream and events

  int lines_done = 0;
  int bytes_sent = 0;
  int window_bytes = SPAN_BYTES + 640;
  bit window_open = 1'b0;
  bit stream_done = 1'b0;
  realtime stream_end_time = 0;
  bit any_core_reset = 1'b0;
  bit any_host_reset = 1'b0;
  bit any_core_stop = 1'b0;

  task automatic rx_idle();
    rx_valid = 1'b0;
    rx_erasure = 1'b0;
    rx_data = 8'h00;
  endtask

  // Holds rx_rst_n low for a number of rx cycles with rx_clk running. The next
  // stream line is sampled on the 1st rising edge after the release, and the
  // case must keep rx_valid low until the 4th.
  task automatic rx_reset_inline(input int cycles, input int line);
    if (cycles < 4)
      cycles = 4;
    rx_resets++;
    rx_idle();
    rx_rst_n = 1'b0;
    repeat (cycles) @(posedge rx_clk);
    #(RX_PERIOD / 4.0);
    rx_rst_n = 1'b1;
    for (int j = line; j < line + 3 && j < line_count; j++)
      if (rx_lines[j][9])
        error($sformatf("case error: line %0d presents a byte before the 4th rx edge after reset", j));
  endtask

  // Code 0A: relock while core_clk is stopped. core_clk restarts two rx
  // cycles after rx_rst_n rises, while the new stream arrives.
  task automatic relock_during_stop(input int cycles, input int line);
    bit acknowledged;
    rx_idle();
    core_lock();
    progress($sformatf("rx reset for %0d cycles while core_clk is stopped", cycles));
    stop_request(acknowledged);
    if (acknowledged)
      clock_stop();
    rx_reset_inline(cycles, line);
    fork
      begin
        repeat (2) @(posedge rx_clk);
        clock_restart();
        stop_release();
        if (ring_try_lock()) begin
          repeat (64) @(posedge core_clk);
          repeat (4) @(posedge ring_clk);
          ring_accept_probe("after a relock during a core stop");
          ring_unlock();
        end
        core_unlock();
      end
    join_none
  endtask

  // Code 09: all four resets at once, each held 4 cycles of its own clock,
  // asserted an offset after an rx edge with the stream paused.
  task automatic all_resets(input int offset, input int line);
    ring_lock();
    core_lock();
    progress($sformatf("all resets together, offset %0d ns", offset));
    rx_idle();
    @(posedge rx_clk);
    #(offset);
    rx_resets++;
    core_resets++;
    host_resets++;
    ring_resets++;
    rx_rst_n = 1'b0;
    core_rst_n = 1'b0;
    host_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    for (int j = 0; j < 39; j++)
      table_shadow[j] = default_table[j];
    fork
      begin
        repeat (4) @(posedge core_clk);
        #(core_period / 4.0);
        core_rst_n = 1'b1;
        core_first_cycle_probe();
        core_unlock();
      end
      begin
        repeat (4) @(posedge host_clk);
        #(HOST_PERIOD / 4.0);
        host_rst_n = 1'b1;
        wait (host_edges >= 2);
        #0.5;
        tready_hold = 1'b0;
        tready_force = 1'b1;
      end
      begin
        repeat (4) @(posedge ring_clk);
        #(RING_PERIOD / 4.0);
        ring_rst_n = 1'b1;
        ring_first_cycle_probe("all resets");
        ring_unlock();
      end
    join_none
    repeat (4) @(posedge rx_clk);
    #(RX_PERIOD / 4.0);
    rx_rst_n = 1'b1;
    for (int j = line; j < line + 3 && j < line_count; j++)
      if (rx_lines[j][9])
        error($sformatf("case error: line %0d presents a byte before the 4th rx edge after reset", j));
  endtask

  // Code 0B: counter check at a stream line. The snapshot is taken by the first
  // frame after the ring is free, so the case places each check where a late
  // snapshot cannot change the verdict.
  longint recorded_counters [COUNTERS];

  task automatic counter_check(input logic [23:0] argument, input int line);
    longint seen;
    int kind;
    int counter;
    longint value;
    kind = int'(argument[23:20]);
    counter = int'(argument[19:16]);
    value = longint'(argument[15:0]);
    if (counter >= COUNTERS || !(kind inside {1, 2, 3, 4, 5})) begin
      error($sformatf("case error: counter check 0x%06h at line %0d", argument, line));
      return;
    end
    ring_lock();
    read_counter(counter, seen);
    ring_unlock();
    case (kind)
      1: if (seen < value)
           error($sformatf("%s is %0d at line %0d, expected at least %0d", counter_name[counter],
                           seen, line, value));
      2: if (seen > value)
           error($sformatf("%s is %0d at line %0d, expected at most %0d", counter_name[counter],
                           seen, line, value));
      3: recorded_counters[counter] = seen;
      4: if (seen != recorded_counters[counter])
           error($sformatf("%s changed from %0d to %0d by line %0d, where it must hold", counter_name[counter],
                           recorded_counters[counter], seen, line));
      5: if (seen != recorded_counters[counter] + value)
           error($sformatf("%s grew from %0d to %0d by line %0d, expected exactly %0d more", counter_name[counter],
                           recorded_counters[counter], seen, line, value));
    endcase
    progress($sformatf("counter check at line %0d: %s %0d", line, counter_name[counter], seen));
  endtask

  task automatic program_table(input int line);
    rx_idle();
    ring_lock();
    progress($sformatf("programming the degree table at line %0d", line));
    table_write(table_words);
    table_read_check("degree table after programming");
    ring_unlock();
  endtask

  // Carries out one event before its stream line. Handlers of other domains
  // run beside the stream; rx ones hold it.
  task automatic run_event(input logic [31:0] action, input int line);
    int argument;
    argument = int'(action[23:0]);
    case (action[31:24])
      8'h01: begin
        progress($sformatf("rx_clk stop for %0d ns at line %0d", argument, line));
        rx_pause_ns = real'(argument);
      end
      8'h02: begin
        any_core_stop = 1'b1;
        fork
          core_stop_event(argument);
        join_none
      end
      8'h03: begin
        progress($sformatf("rx reset for %0d cycles at line %0d", argument, line));
        rx_reset_inline(argument, line);
      end
      8'h04: begin
        any_core_reset = 1'b1;
        fork
          core_reset_event(argument);
        join_none
      end
      8'h05: begin
        any_host_reset = 1'b1;
        fork
          host_reset_event(argument);
        join_none
      end
      8'h06: begin
        fork
          ring_reset_event(argument);
        join_none
      end
      8'h07: begin
        progress($sformatf("tready %s at line %0d", argument != 0 ? "held low" : "released", line));
        #0.5;
        tready_hold = argument != 0;
      end
      8'h08: begin
        program_table(line);
      end
      8'h09: begin
        any_core_reset = 1'b1;
        any_host_reset = 1'b1;
        all_resets(argument, line);
      end
      8'h0A: begin
        any_core_stop = 1'b1;
        relock_during_stop(argument, line);
      end
      8'h0B: begin
        fork
          counter_check(action[23:0], line);
        join_none
      end
      8'h10, 8'h11, 8'h12, 8'h13, 8'h14, 8'h15, 8'h16, 8'h17: begin
        review_event(action, line);
      end
      default: begin
        error($sformatf("case error: unknown event 0x%08h at line %0d", action, line));
      end
    endcase
  endtask

  // Plays rx.hex, one line a rx_clk cycle, driven at the falling edge. The
  // idle tail is cut short once every required block has come out and the
  // port has been quiet for 30 us, which is where the drain would end.
  task automatic play_stream();
    int next_event;
    int quiet_from;
    next_event = 0;
    quiet_from = 0;
    for (int j = 0; j < line_count; j++)
      if (rx_lines[j][9])
        quiet_from = j + 1;
    for (int j = 0; j < event_count; j++)
      if (event_index[j] < line_count && event_index[j] >= quiet_from)
        quiet_from = event_index[j] + 1;
    @(posedge rx_clk);
    @(negedge rx_clk);
    for (int line = 0; line < line_count; line++) begin
      if (line >= quiet_from && must_seen == must_count && !block_open && $realtime > last_output_time + 30.0e3) begin
        progress($sformatf("idle tail cut at line %0d of %0d", line, line_count));
        break;
      end
      while (next_event < event_count && event_index[next_event] == line) begin
        run_event(event_action[next_event], line);
        next_event++;
      end
      rx_valid = rx_lines[line][9];
      rx_erasure = rx_lines[line][8];
      rx_data = rx_lines[line][7:0];
      if (rx_lines[line][9])
        bytes_sent++;
      @(posedge rx_clk);
      @(negedge rx_clk);
      lines_done = line + 1;
      if (lines_done % 20000 == 0)
        progress($sformatf("line %0d of %0d, %0d blocks complete", lines_done, line_count, complete_blocks));
      if (bytes_sent >= window_bytes)
        window_open = 1'b1;
    end
    while (next_event < event_count) begin
      run_event(event_action[next_event], line_count);
      next_event++;
    end

    // Yield once, so handlers forked at the last line queue for the ring
    // before the final phase does.
    #1;
    rx_idle();
    stream_end_time = $realtime;
    stream_done = 1'b1;
  endtask

  // ---------------------------------------------------------------------------
  // Case files

  task automatic load_case();
    int handle;
    int position;
    string path;

    // run figures
    for (int j = 0; j < 8; j++)
      info_words[j] = 32'hFFFFFFFF;
    $readmemh({case_dir, "/info.hex"}, info_words);
    case_k = int'(info_words[0]);
    line_count = int'(info_words[1]);
    info_blocks = int'(info_words[2]);
    info_packets = int'(info_words[3]);
    if (info_words[4] !== 32'hFFFFFFFF)
      predicted_slot_drops = longint'(info_words[4]);
    if (case_k < 96 || case_k > 128)
      error($sformatf("info.hex gives K %0d, outside 96..128", case_k));
    if (line_count <= 0 || line_count > MAX_LINES) begin
      error($sformatf("info.hex gives %0d stream lines; the bench holds at most %0d", line_count, MAX_LINES));
      finish_run();
    end

    // stream
    for (int j = 0; j < MAX_LINES; j++)
      rx_lines[j] = LINE_UNUSED;
    $readmemh({case_dir, "/rx.hex"}, rx_lines);
    if (rx_lines[line_count - 1] == LINE_UNUSED || (line_count < MAX_LINES && rx_lines[line_count] != LINE_UNUSED)) begin
      error($sformatf("rx.hex does not hold exactly the %0d lines that info.hex gives", line_count));
      finish_run();
    end

    // events
    for (int j = 0; j < 2 * MAX_EVENTS; j++)
      event_words[j] = 32'hFFFFFFFF;
    $readmemh({case_dir, "/events.hex"}, event_words);
    event_count = 0;
    while (event_count < MAX_EVENTS && event_words[2 * event_count] != 32'hFFFFFFFF) begin
      event_index[event_count] = int'(event_words[2 * event_count]);
      event_action[event_count] = event_words[2 * event_count + 1];
      if (event_action[event_count][31:24] == 8'h08)
        has_table = 1'b1;
      if (event_count > 0 && event_index[event_count] < event_index[event_count - 1])
        error($sformatf("case error: events.hex is not sorted at entry %0d", event_count));
      if (event_index[event_count] > line_count)
        error($sformatf("case error: event %0d at line %0d beyond the stream", event_count,
                        event_index[event_count]));
      event_count++;
    end
    if (event_count == MAX_EVENTS)
      error("events.hex holds more events than the bench can keep");

    // degree table
    if (has_table) begin
      path = {case_dir, "/table.hex"};
      handle = $fopen(path, "r");
      if (handle == 0) begin
        error({"events.hex programs the table, but ", path, " is missing"});
        finish_run();
      end
      $fclose(handle);
      for (int j = 0; j < 39; j++)
        table_words[j] = 16'h0000;
      $readmemh(path, table_words);
    end

    // expected blocks
    for (int j = 0; j < MAX_EXPECTED_WORDS; j++)
      expected_words[j] = 32'hFFFFFFFF;
    $readmemh({case_dir, "/expect.hex"}, expected_words);
    position = 0;
    block_count = 0;
    must_count = 0;
    while (position < MAX_EXPECTED_WORDS && expected_words[position] != 32'hFFFFFFFF) begin
      if (block_count >= MAX_BLOCKS || position + 8 * case_k >= MAX_EXPECTED_WORDS) begin
        error("expect.hex holds more blocks than the bench can keep");
        finish_run();
      end
      block_number[block_count] = int'(expected_words[position][15:0]);
      block_must[block_count] = expected_words[position][16];
      block_offset[block_count] = position + 1;
      entry_seen[block_count] = 1'b0;
      if (expected_words[position][16])
        must_count++;
      block_count++;
      position += 1 + 8 * case_k;
    end
    if (block_count != info_blocks)
      error($sformatf("expect.hex holds %0d blocks, info.hex says %0d", block_count, info_blocks));
    progress($sformatf("case %s: K %0d, %0d lines, %0d events, %0d expected blocks (%0d must), %0d packets",
                       test_name, case_k, line_count, event_count, block_count, must_count, info_packets));
  endtask

  // ---------------------------------------------------------------------------
  // Run-specific register checks

  // Register map, table writes and the busy status, with no traffic.
  task automatic ring_register_checks();
    logic [39:0] returned;
    logic [15:0] read_data;
    logic [15:0] value;
    logic [7:0] status;
    logic [15:0] pattern [39];
    bit whole;
    bit acknowledged;
    int first_accepted_gap;
    logic [6:0] unlisted [6] = '{7'h05, 7'h0F, 7'h28, 7'h3F, 7'h67, 7'h7F};

    progress("ring: frames for another node pass unchanged");
    ring_frame(OTHER_NODE_ID, 8'h00, 8'h12, 8'h34, returned, whole);
    if (!whole || returned != {8'h00, 8'h34, 8'h12, 8'h00, OTHER_NODE_ID})
      error($sformatf("frame for node 0x%02h came back as %010h", OTHER_NODE_ID, returned));
    repeat (RING_GAP) @(posedge ring_clk);
    ring_frame(OTHER_NODE_ID, {1'b1, REG_DEGREE}, 8'h00, 8'h01, returned, whole);
    if (!whole || returned != {8'h00, 8'h01, 8'h00, {1'b1, REG_DEGREE}, OTHER_NODE_ID})
      error($sformatf("write frame for node 0x%02h came back as %010h", OTHER_NODE_ID, returned));
    repeat (RING_GAP) @(posedge ring_clk);
    reg_expect(REG_DEGREE, table_shadow[0], "a frame for another node must not write T[1]");

    progress("ring: unlisted and read-only registers");
    foreach (unlisted[j])
      reg_expect(unlisted[j], 16'h0000, "unlisted address");
    reg_write(7'h30, 16'hBEEF);
    reg_expect(7'h30, 16'h0000, "write to an unlisted address");
    reg_write(REG_ID, 16'h1234);
    reg_expect(REG_ID, ID_VALUE, "write to ID");
    reg_write(REG_K, 16'h0011);
    reg_expect(REG_K, 16'(case_k), "write to K");

    progress("ring: degree table write and read back");
    for (int j = 0; j < 39; j++)
      pattern[j] = 16'(j * 16'h0601) ^ 16'h5AA5;
    table_write(pattern);
    table_read_check("degree table pattern");
    table_write(default_table);
    table_read_check("degree table restored");

    // Back-to-back writes of T[1]: a busy frame must be ignored, an accepted
    // one performed. Frames far enough apart are never busy.
    progress("ring: busy status against frame spacing");
    first_accepted_gap = -1;
    for (int gap = 0; gap <= 12; gap++) begin
      ring_access(1'b1, REG_DEGREE, 16'h1111 * 16'(gap), gap, read_data, status, whole);
      ring_access(1'b1, REG_DEGREE, 16'h0F0F ^ 16'(gap), RING_GAP, read_data, status, whole);
      reg_read(REG_DEGREE, value);
      if (status[2] && value != 16'h1111 * 16'(gap))
        error($sformatf("busy write was performed: T[1] 0x%04h at gap %0d", value, gap));
      if (status[0] && value != (16'h0F0F ^ 16'(gap)))
        error($sformatf("accepted write was lost: T[1] 0x%04h at gap %0d", value, gap));
      if (status[0] && first_accepted_gap < 0)
        first_accepted_gap = gap;
      if (status[2] && first_accepted_gap >= 0)
        error($sformatf("frame busy at gap %0d although accepted at gap %0d", gap, first_accepted_gap));
      if (gap >= 10 && status[2])
        error($sformatf("frame busy %0d idle cycles after the previous frame", gap + 1));
    end
    progress($sformatf("ring: second frame accepted from %0d idle cycles on", first_accepted_gap + 1));
    reg_write(REG_DEGREE, default_table[0]);
    table_shadow[0] = default_table[0];

    // A stop request raised while a write crosses holds it in the crossing,
    // and the write is performed once after the stop.
    progress("ring: stop requests while a write crosses to core_clk");
    for (int delay = 0; delay < 10; delay++) begin
      core_lock();
      fork
        ring_access(1'b1, REG_DEGREE + 7'd1, 16'h3C00 + 16'(delay), RING_GAP, read_data, status, whole);
        begin
          repeat (7) @(posedge ring_clk);
          repeat (delay) @(posedge core_clk);
          stop_request(acknowledged);
          stop_release();
        end
      join
      core_unlock();
      if (!whole || !status[0])
        error($sformatf("write frame beside a stop request %0d core cycles in not accepted, status 0x%02h",
                        delay, status));
      table_shadow[1] = 16'h3C00 + 16'(delay);
      reg_expect(REG_DEGREE + 7'd1, table_shadow[1], $sformatf("write crossing beside a stop request %0d cycles in", delay));
    end
    reg_write(REG_DEGREE + 7'd1, default_table[1]);
    table_shadow[1] = default_table[1];

    // During a core stop the first request waits and the second is busy.
    progress("ring: requests during a core stop");
    core_lock();
    stop_request(acknowledged);
    if (acknowledged)
      clock_stop();
    ring_access(1'b0, REG_ID, 16'h0, RING_GAP, read_data, status, whole);
    if (!status[0])
      error($sformatf("first frame during a core stop not accepted, status 0x%02h", status));
    ring_access(1'b0, REG_K, 16'h0, RING_GAP, read_data, status, whole);
    if (!status[2])
      error($sformatf("second frame during a core stop not busy, status 0x%02h", status));
    ring_access(1'b1, REG_DEGREE, 16'h7777, RING_GAP, read_data, status, whole);
    if (!status[2])
      error($sformatf("write frame during a core stop not busy, status 0x%02h", status));
    clock_restart();
    stop_release();
    core_unlock();
    repeat (64) @(posedge core_clk);
    repeat (4) @(posedge ring_clk);
    ring_access(1'b0, REG_STATUS, 16'h0, RING_GAP, read_data, status, whole);
    if (!status[0] || !status[1] || read_data != ID_VALUE)
      error($sformatf("read waiting through a core stop returned 0x%04h with status 0x%02h", read_data, status));
    reg_expect(REG_DEGREE, default_table[0], "busy write during a core stop");
  endtask

  // Snapshot holds its values while the counters run on.
  task automatic snapshot_hold_check();
    logic [15:0] taken [];
    logic [15:0] again [];
    logic [15:0] later [];
    logic [6:0] addresses [];
    longint earlier_busy;
    longint later_busy;
    addresses = new[4];
    addresses[0] = REG_COUNTERS + 7'(2 * DI_BUSY);
    addresses[1] = REG_COUNTERS + 7'(2 * DI_BUSY + 1);
    addresses[2] = REG_COUNTERS + 7'(2 * PKT_OK);
    addresses[3] = REG_COUNTERS + 7'(2 * PKT_OK + 1);
    progress("ring: snapshot holds while traffic runs");
    reg_write(REG_CONTROL, 16'h0001);
    reg_read_list(addresses, taken);
    #20us;
    reg_read_list(addresses, again);
    reg_write(REG_CONTROL, 16'h0001);
    reg_read_list(addresses, later);
    for (int j = 0; j < 4; j++)
      if (again[j] != taken[j])
        error($sformatf("register 0x%02h changed from 0x%04h to 0x%04h with no snapshot",
                        addresses[j], taken[j], again[j]));
    earlier_busy = longint'({taken[1], taken[0]});
    later_busy = longint'({later[1], later[0]});
    if (later_busy <= earlier_busy)
      error($sformatf("DI_BUSY did not grow between snapshots in traffic: %0d then %0d", earlier_busy, later_busy));
  endtask

  // Clear and snapshot order of CONTROL, with no traffic. Writing both bits
  // must snapshot the old values before clearing.
  task automatic control_order_check(input longint final_counters [COUNTERS]);
    longint counters [COUNTERS];
    progress("ring: CONTROL snapshot and clear order");
    reg_write(REG_CONTROL, 16'h0003);
    reg_expect(REG_COUNTERS + 7'(2 * PKT_OK), 16'(final_counters[PKT_OK]), "snapshot then clear in one write");
    read_counters(counters);
    for (int j = 0; j < COUNTERS; j++)
      if (j != DI_BUSY && j != DEC_BUSY && counters[j] != 0)
        error($sformatf("%s is %0d after a clear with no traffic", counter_name[j], counters[j]));
  endtask

  `include "review_cases.svh"

  // ---------------------------------------------------------------------------
  // Main sequence

  longint start_counters [COUNTERS];
  longint window_counters [COUNTERS];
  longint end_counters [COUNTERS];
  realtime watchdog_ns = 0;

  initial begin
    wait (watchdog_ns > 0);
    #(watchdog_ns);
    error($sformatf("watchdog: run did not end within %0.0f us", watchdog_ns / 1000.0));
    finish_run();
  end

  // Assert every reset 1 ns in, so the asynchronous reset sees an edge, and
  // release each after at least 6 cycles of its own clock.
  task automatic power_on_reset();
    #1;
    rx_rst_n = 1'b0;
    core_rst_n = 1'b0;
    host_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    repeat (2) @(posedge ring_clk);
    monitors_on = 1'b1;
    repeat (5) @(posedge ring_clk);
    @(posedge core_clk);
    #(core_period / 4.0);
    core_rst_n = 1'b1;
    @(posedge rx_clk);
    #(RX_PERIOD / 4.0);
    rx_rst_n = 1'b1;
    @(posedge host_clk);
    #(HOST_PERIOD / 4.0);
    host_rst_n = 1'b1;
    @(posedge ring_clk);
    #(RING_PERIOD / 4.0);
    ring_rst_n = 1'b1;
  endtask

  // Figure window, or the snapshot check of the ring run, beside the stream
  bit side_start = 1'b0;
  bit side_done = 1'b0;
  bit side_figure = 1'b0;

  initial begin
    // Sleep on changes, not in a wait, which this simulator polls
    while (!side_start)
      @(side_start);
    if (side_figure || test_name == "ring") begin
      while (!(window_open || stream_done))
        @(window_open or stream_done);
      ring_lock();
      if (side_figure) begin
        progress("figure window opens");
        read_counters(window_counters);
      end else if (window_open) begin
        snapshot_hold_check();
      end else begin
        progress("ring: stream too short for the snapshot hold check");
      end
      ring_unlock();
    end
    side_done = 1'b1;
  end

  // A stop request, then test mode for a few cycles, while the last block
  // leaves on m_axis. The decoder has nothing left to do but drop packets of
  // that finished block, and the output unit waits for room while the host
  // stalls, so bypassing the reset synchronisers and deselecting the SRAMs must
  // not disturb the block. Bytes that the deinterleaver handles meanwhile
  // belong to packets of the finished block or to the filler after it.
  bit stall_check_done = 1'b0;

  task automatic stall_test_mode_check();
    bit acknowledged;
    while (!(block_open && block_header == block_number[block_count - 1] && block_words >= 64)
           && !(stream_done && $realtime > last_output_time + 30.0e3))
      @(negedge host_clk);
    if (!block_open || block_header != block_number[block_count - 1]) begin
      error($sformatf("case error: block 0x%04h never left on m_axis for the test mode check",
                      block_number[block_count - 1]));
      stall_check_done = 1'b1;
      return;
    end

    progress($sformatf("stop request while block 0x%04h leaves after %0d words", block_header, block_words));
    core_lock();
    stop_request(acknowledged);
    stop_release();
    core_unlock();

    progress($sformatf("test mode while the host stalls block 0x%04h after %0d words", block_header, block_words));
    @(posedge host_clk);
    #0.5;
    tready_hold = 1'b1;
    repeat (100) @(posedge host_clk);
    if (!m_axis_tvalid)
      error("no word presented after 100 host cycles of stall");
    test_mode = 1'b1;
    repeat (8) @(posedge host_clk);
    #1;
    test_mode = 1'b0;
    repeat (8) @(posedge host_clk);
    #0.5;
    tready_hold = 1'b0;
    stall_check_done = 1'b1;
  endtask


  initial begin
    logic [15:0] value;
    bit figure_run;
    bit traffic;
    real figure;
    longint busiest;
    longint framed;
    longint taken_in;
    realtime drain_limit;

    for (int j = 0; j < 39; j++)
      table_shadow[j] = default_table[j];
    if (!$value$plusargs("test=%s", test_name)) begin
      $display("BENCH FAIL: no +test=NAME");
      $finish(0);
    end
    if (!$value$plusargs("period_ns=%f", core_period))
      core_period = 12.66;
    // Read the cases of a patched copy when its runs give their folder
    if (!$value$plusargs("cases=%s", case_root))
      case_root = "tests/cases";
    case_dir = {case_root, "/", test_name};
    figure_run = test_name == "workload" || test_name == "workload_high";
    tready_always = figure_run;
    if (!(test_name inside {"workload", "workload_high", "erasures", "stop_restart", "reset_rx", "reset_core",
                            "reset_host", "reset_ring", "resets_together", "ring", "backpressure", "limits"})) begin
      error({"unknown run ", test_name});
      finish_run();
    end
    progress($sformatf("run %s, core_clk period %0.3f ns", test_name, core_period));
    load_case();

    // watchdog from the stream length and the stops in the case
    watchdog_ns = 3.0e6 + 1.25 * RX_PERIOD * line_count;
    for (int j = 0; j < event_count; j++) begin
      if (event_action[j][31:24] == 8'h01)
        watchdog_ns += real'(event_action[j][23:0]);
      if (event_action[j][31:24] == 8'h02)
        watchdog_ns += real'(event_action[j][23:0]) * core_period + 10.0e3;
      if (event_action[j][31:24] inside {8'h04, 8'h06, 8'h08, 8'h09, 8'h0A})
        watchdog_ns += 100.0e3;
    end

    power_on_reset();
    repeat (64) @(posedge ring_clk);

    // identity, status and the degree table at reset
    progress("phase: register checks after reset");
    ring_lock();
    reg_expect(REG_ID, ID_VALUE, "ID");
    reg_expect(REG_K, 16'(case_k), "K against info.hex");
    reg_expect(REG_STATUS, 16'h0002, "STATUS after reset (no block, resynchronise pending)");
    if (test_name inside {"ring", "reset_ring", "reset_core"})
      table_read_check("degree table at reset");
    if (test_name == "ring") begin
      ring_test_mode_check();
      ring_register_checks();
    end
    if (test_name == "reset_ring") begin
      ring_reconnect_bounds();
      ring_core_reset_sweep();
      ring_reset_sweep();
    end

    // counters cleared and all zero before traffic
    progress("phase: clear and snapshot the counters");
    reg_write(REG_CONTROL, 16'h0002);
    read_counters(start_counters);
    for (int j = 0; j < COUNTERS; j++)
      if (start_counters[j] != 0)
        error($sformatf("%s is %0d after a clear before traffic", counter_name[j], start_counters[j]));
    ring_unlock();

    progress("phase: stream");
    side_figure = figure_run;
    side_start = 1'b1;
    if (test_name == "reset_host")
      fork
        stall_test_mode_check();
      join_none
    else
      stall_check_done = 1'b1;
    play_stream();
    wait (side_done);
    wait (stall_check_done);
    progress($sformatf("phase: stream done, %0d lines, %0d bytes, %0d blocks complete",
                       lines_done, bytes_sent, complete_blocks));

    // figure over the window
    if (figure_run) begin
      ring_lock();
      read_counters(end_counters);
      ring_unlock();
      progress({"window start:", counter_text(window_counters)});
      progress({"window end:  ", counter_text(end_counters)});
      busiest = end_counters[DI_BUSY] - window_counters[DI_BUSY];
      if (end_counters[DEC_BUSY] - window_counters[DEC_BUSY] > busiest)
        busiest = end_counters[DEC_BUSY] - window_counters[DEC_BUSY];

      // Divide by the packets that the engine takes in. PKT_OK counts every packet handed over, and
      // PARK those of them dropped at a block change. OVERRUN packets never reach PKT_OK.
      taken_in = (end_counters[PKT_OK] - window_counters[PKT_OK]) - (end_counters[PARK] - window_counters[PARK]);
      if (taken_in <= 0) begin
        error("no packet taken in during the figure window");
      end else begin
        figure = real'(busiest) / real'(taken_in);
        $display("FIGURE cycles_per_packet %0.2f", figure);
        framed = 0;
        for (int j = PKT_OK; j <= OVERRUN; j++)
          framed += end_counters[j] - window_counters[j];
        progress($sformatf("window: DI_BUSY %0.2f and DEC_BUSY %0.2f per packet taken in, DI_BUSY %0.2f per framed packet (%0d framed, %0d taken in)",
                           real'(end_counters[DI_BUSY] - window_counters[DI_BUSY]) / real'(taken_in),
                           real'(end_counters[DEC_BUSY] - window_counters[DEC_BUSY]) / real'(taken_in),
                           real'(end_counters[DI_BUSY] - window_counters[DI_BUSY]) / real'(framed),
                           framed, taken_in));
      end
    end

    // Drain: wait for every block that must appear, then a little longer for
    // blocks that may, and for an open block to finish.
    progress("phase: drain");
    wait (core_serving == core_ticket && ring_serving == ring_ticket);
    tready_hold = 1'b0;
    drain_limit = $realtime + 600.0e3;
    while ($realtime < drain_limit && (must_seen < must_count || block_open || $realtime < last_output_time + 30.0e3))
      #1us;
    for (int j = next_entry; j < block_count; j++)
      if (block_must[j] && !entry_seen[j])
        error($sformatf("block 0x%04h (entry %0d) must appear but never did", block_number[j], j));
    for (int j = 0; j < next_entry; j++)
      if (block_must[j] && !entry_seen[j])
        error($sformatf("block 0x%04h (entry %0d) must appear but was not seen whole", block_number[j], j));
    if (block_open)
      error($sformatf("block 0x%04h still open at the end, %0d data words", block_header, block_words));

    // counters against what the ports showed
    progress("phase: final counters");
    ring_lock();
    read_counters(end_counters);
    progress({"final:", counter_text(end_counters)});
    traffic = bytes_sent > SPAN_BYTES + 400;
    if (traffic && !any_core_reset && end_counters[PKT_OK] == 0)
      error("PKT_OK is zero after traffic");
    if (end_counters[PKT_OK] > 0 && end_counters[DEC_BUSY] == 0)
      error("DEC_BUSY is zero although packets were accepted");
    if (bytes_sent > 0 && !any_core_reset && end_counters[DI_BUSY] == 0)
      error("DI_BUSY is zero although bytes were sent");
    if (end_counters[DI_BUSY] > 2 * longint'(bytes_sent) + 64)
      error($sformatf("DI_BUSY %0d exceeds two cycles for each of the %0d bytes sent",
                      end_counters[DI_BUSY], bytes_sent));
    // With no core reset and no core stop, the only restarts are the marks
    // after each rx reset, so a FIFO overflow or an rx pause that restarts
    // shows here.
    if (bytes_sent > 0 && !any_core_reset && !any_core_stop && end_counters[RESTART] != longint'(1 + rx_resets))
      error($sformatf("RESTART is %0d, expected %0d: one at the start and one for each rx reset",
                      end_counters[RESTART], 1 + rx_resets));
    else if (bytes_sent > 0 && !any_core_reset && end_counters[RESTART] == 0)
      error("RESTART is zero although the stream started after an rx reset");
    if (end_counters[PKT_OK] + end_counters[PKT_BAD] + end_counters[OVERRUN] > longint'(bytes_sent / 40 + 1))
      error($sformatf("PKT_OK + PKT_BAD + OVERRUN = %0d exceeds the %0d packets that the bytes sent can hold",
                      end_counters[PKT_OK] + end_counters[PKT_BAD] + end_counters[OVERRUN], bytes_sent / 40 + 1));
    if (!any_core_reset && !any_host_reset) begin
      if (end_counters[DECODED] != longint'(complete_blocks))
        error($sformatf("DECODED is %0d, but %0d blocks came out whole", end_counters[DECODED], complete_blocks));
    end else if (end_counters[DECODED] > longint'(complete_blocks + cut_blocks + abandoned_blocks + lost_headers + 1)) begin
      error($sformatf("DECODED is %0d, more than the %0d blocks that came out or were lost at a held header",
                      end_counters[DECODED], complete_blocks + cut_blocks + abandoned_blocks + lost_headers));
    end
    // These runs send no third block during a final peel, so PARK counts only the drops for want of a
    // free slot. One more than the model's count is a packet dropped while a slot was free.
    if (figure_run) begin
      $display("drops for want of a free slot: %0d, model %0d", end_counters[PARK], predicted_slot_drops);
      if (predicted_slot_drops < 0)
        error("case error: info.hex gives no count of drops for want of a free slot");
      else if (end_counters[PARK] != predicted_slot_drops)
        error($sformatf("PARK is %0d, but the model drops %0d packets for want of a free slot",
                        end_counters[PARK], predicted_slot_drops));
    end
    reg_read(REG_STATUS, value);
    if (value[3] || value[2])
      error($sformatf("STATUS 0x%04h shows a stop acknowledge or a busy output unit at the end", value));

    // Every run ends with packets of the last block that came out, taken after the last restart.
    if (complete_blocks > 0) begin
      if (value != 16'h0001)
        error($sformatf("STATUS 0x%04h at the end, expected 0x0001 (a block current, no resynchronisation)", value));
      reg_expect(REG_BLOCK, 16'(last_complete_block), "BLOCK at the end holds the last block that came out");
    end
    reg_expect(REG_ID, ID_VALUE, "ID at the end");
    if (test_name == "ring")
      control_order_check(end_counters);
    ring_unlock();

    progress($sformatf("longest m_axis_tvalid gap inside a block: %0d host cycles, limit %0d", gap_longest, GAP_LIMIT));
    progress($sformatf("summary: %0d complete blocks (%0d of %0d must), %0d cut short, %0d abandoned, resets rx %0d core %0d host %0d ring %0d",
                       complete_blocks, must_seen, must_count, cut_blocks, abandoned_blocks,
                       rx_resets, core_resets, host_resets, ring_resets));
    finish_run();
  end

endmodule
