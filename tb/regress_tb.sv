// fec_decoder regression testbench

`timescale 1ns/1ps

module regress_tb;

  // case array sizes
  localparam int MAX_LINES = 1 << 21;
  localparam int MAX_EXPECTED_WORDS = 1 << 18;
  localparam int MAX_EVENTS = 8192;
  localparam int MAX_BLOCKS = 1024;
  localparam logic [11:0] LINE_UNUSED = 12'hFFF;

  // ring frames
  localparam logic [7:0] NODE_ID = 8'h5A;
  localparam int RING_GAP = 7;

  // registers
  localparam logic [6:0] REG_ID = 7'h00;
  localparam logic [6:0] REG_CONTROL = 7'h01;
  localparam logic [6:0] REG_BLOCK = 7'h03;
  localparam logic [6:0] REG_STATUS = 7'h04;
  localparam logic [6:0] REG_COUNTERS = 7'h10;
  localparam logic [6:0] REG_DEGREE = 7'h40;
  localparam logic [15:0] ID_VALUE = 16'hFEC3;

  // counters in register order
  localparam int DI_BUSY = 0;
  localparam int PKT_OK = 2;
  localparam int RESTART = 11;

  // reset sets of the sweep events
  localparam int SET_RX = 1;
  localparam int SET_CORE = 2;
  localparam int SET_HOST = 4;
  localparam int SET_RING = 8;

  // recovery limits
  localparam int ACCEPT_CYCLES = 64;
  int close_host_cycles = 120;
  int present_host_cycles = 2 * ACCEPT_CYCLES;

  // clock periods
  localparam real RX_PERIOD = 32.0;
  localparam real HOST_PERIOD = 20.0;
  localparam real RING_PERIOD = 100.0;
  real core_period = 12.66;

  // Edges of its own clock for which each reset is held; +reset_edges=N shortens it for a failure check
  int reset_edges = 4;

  // ports
  logic rx_clk = 1'b0;
  logic rx_rst_n = 1'b1;
  logic [7:0] rx_data = 8'h00;
  logic rx_valid = 1'b0;
  logic rx_erasure = 1'b0;
  logic core_clk = 1'b0;
  logic core_rst_n = 1'b1;
  logic core_stop_req = 1'b0;
  wire core_stop_ack;
  logic host_clk = 1'b0;
  logic host_rst_n = 1'b1;
  wire [31:0] m_axis_tdata;
  wire m_axis_tvalid;
  wire m_axis_tlast;
  wire m_axis_tuser;
  logic m_axis_tready = 1'b0;
  logic ring_clk = 1'b0;
  logic ring_rst_n = 1'b1;
  logic [7:0] ring_in_data = 8'h00;
  logic ring_in_strobe = 1'b0;
  wire [7:0] ring_out_data;
  wire ring_out_strobe;
  wire [11:0] scan_out;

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
    .test_mode       (1'b0),
    .scan_en         (1'b0),
    .scan_in         (12'h000),
    .scan_out        (scan_out)
  );

  // run state
  string test_name = "";
  string case_dir = "";
  int error_count = 0;
  string first_error = "";
  bit monitors_on = 1'b0;
  bit finishing = 1'b0;

  // case contents
  logic [11:0] rx_lines [MAX_LINES];
  logic [31:0] event_words [2 * MAX_EVENTS];
  logic [31:0] expected_words [MAX_EXPECTED_WORDS];
  logic [31:0] info_words [8];
  int case_k = 0;
  int line_count = 0;
  int info_blocks = 0;
  int event_count = 0;
  int event_index [MAX_EVENTS];
  logic [31:0] event_action [MAX_EVENTS];

  // expected blocks
  int block_count = 0;
  int block_number [MAX_BLOCKS];
  bit block_must [MAX_BLOCKS];
  int block_offset [MAX_BLOCKS];
  int must_count = 0;

  // degree table at reset
  logic [15:0] default_table [39];
  logic [15:0] table_shadow [39];

  initial begin
    default_table[0] = 2869;   default_table[1] = 29355;  default_table[2] = 38595;  default_table[3] = 43422;
    default_table[4] = 46442;  default_table[5] = 48537;  default_table[6] = 50093;  default_table[7] = 51304;
    default_table[8] = 52281;  default_table[9] = 53089;  default_table[10] = 53773; default_table[11] = 54362;
    default_table[12] = 54876; default_table[13] = 55330; default_table[14] = 55736; default_table[15] = 56101;
    default_table[16] = 56432; default_table[17] = 56735; default_table[18] = 57013; default_table[19] = 63406;
    default_table[20] = 63526; default_table[21] = 63635; default_table[22] = 63735; default_table[23] = 63827;
    default_table[24] = 63911; default_table[25] = 63988; default_table[26] = 64060; default_table[27] = 64127;
    default_table[28] = 64189; default_table[29] = 64247; default_table[30] = 64302; default_table[31] = 64353;
    default_table[32] = 64400; default_table[33] = 64445; default_table[34] = 64488; default_table[35] = 64528;
    default_table[36] = 64566; default_table[37] = 64602; default_table[38] = 64636;
    for (int j = 0; j < 39; j++)
      table_shadow[j] = default_table[j];
  end

  function automatic string counter_label(input int counter);
    case (counter)
      0: return "DI_BUSY";
      1: return "DEC_BUSY";
      2: return "PKT_OK";
      3: return "PKT_BAD";
      4: return "OVERRUN";
      5: return "NO_SLOT";
      6: return "LIST";
      7: return "PARK";
      8: return "OLD";
      9: return "DECODED";
      10: return "FAILED";
      11: return "RESTART";
      default: return "unknown";
    endcase
  endfunction

  function automatic string set_label(input int resets);
    string text;
    text = "";
    if (resets & SET_RX)
      text = {text, "rx "};
    if (resets & SET_CORE)
      text = {text, "core "};
    if (resets & SET_HOST)
      text = {text, "host "};
    if (resets & SET_RING)
      text = {text, "ring "};
    return text;
  endfunction

  // ---------------------------------------------------------------------------
  // Reporting

  // Sweep groups, one for each crossing and reset set, each with its own verdict
  string group_name = "";
  int group_points = 0;
  int group_first_error = 0;

  task automatic group_close();
    if (group_name != "" && !finishing)
      $display("SWEEP %s: %0d points, %0d errors, RESULT %s", group_name, group_points,
               error_count - group_first_error, error_count == group_first_error ? "PASS" : "FAIL");
    group_name = "";
  endtask

  task automatic group_point(input string name);
    if (name != group_name) begin
      group_close();
      group_name = name;
      group_points = 0;
      group_first_error = error_count;
    end
    group_points++;
  endtask

  task automatic finish_run();
    if (finishing)
      return;
    group_close();
    finishing = 1'b1;
    if (error_count == 0)
      $display("REGRESS PASS %s", test_name);
    else
      $display("REGRESS FAIL %s: %0d errors, first: %s", test_name, error_count, first_error);
    $finish(0);
  endtask

  task automatic error(input string message);
    if (finishing)
      return;
    $display("ERROR %0.1f ns [%s]: %s", $realtime, test_name, message);
    if (error_count == 0)
      first_error = $sformatf("%0.1f ns: %s", $realtime, message);
    error_count++;
    if (error_count >= 60) begin
      $display("stopping after %0d errors", error_count);
      finish_run();
    end
  endtask

  task automatic progress(input string message);
    if (!finishing) begin
      $display("[%0.1f us] %s", $realtime / 1000.0, message);
      $fflush();
    end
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

  // A case must keep rx_valid low while rx_rst_n is low and on the first 4 edges after it
  always @(posedge rx_clk)
    if (monitors_on && rx_valid && (!rx_rst_n || rx_edges < 4))
      error($sformatf("case error: a byte is presented %0d rx edges after an rx reset", rx_edges));

  // ---------------------------------------------------------------------------
  // Locks for the ring master and the clock controller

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

  // tready is driven at each falling edge by the port monitor below. Handlers
  // change the flags 0.5 ns after the rising edge, so the driver sees them in
  // the same cycle.
  bit tready_hold = 1'b0;
  bit tready_force = 1'b0;
  logic [15:0] tready_lfsr = 16'hACE1;

  task automatic drive_tready();
    tready_lfsr = {tready_lfsr[14:0], tready_lfsr[15] ^ tready_lfsr[13] ^ tready_lfsr[12] ^ tready_lfsr[10]};
    if (tready_force)
      m_axis_tready = 1'b1;
    else if (tready_hold)
      m_axis_tready = 1'b0;
    else
      m_axis_tready = tready_lfsr[2:0] != 3'b000;
    tready_force = 1'b0;
  endtask

  // AXI4-Stream rule and block framing, sampled at the falling edge where the
  // values are those of the next rising edge.
  bit host_reset_seen = 1'b0;
  bit axis_pending = 1'b0;
  logic [33:0] axis_held = 34'h0;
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
  bit trace_axis = 1'b0;

  initial trace_axis = $test$plusargs("trace_axis");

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
      if (entry < 0 && block_number[j] == block_header)
        entry = j;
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
    logic [31:0] expected;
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
      expected = expected_words[block_offset[block_entry] + block_words - 1];
      if (data !== expected) begin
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
        if (m_axis_tvalid !== 1'b0)
          error($sformatf("m_axis_tvalid %b while host reset is asserted or synchronised (edge %0d)",
                          m_axis_tvalid, host_edges));
      end else begin
        if (m_axis_tvalid === 1'bx)
          error("m_axis_tvalid is unknown");
        if (axis_pending) begin
          if (!m_axis_tvalid)
            error($sformatf("m_axis_tvalid withdrawn before tready took word 0x%08h", axis_held[31:0]));
          else if ({m_axis_tuser, m_axis_tlast, m_axis_tdata} !== axis_held)
            error($sformatf("m_axis word changed from 0x%08h/%0b/%0b to 0x%08h/%0b/%0b before tready took it",
                            axis_held[31:0], axis_held[32], axis_held[33],
                            m_axis_tdata, m_axis_tlast, m_axis_tuser));
        end
        if (trace_axis && (m_axis_tvalid || m_axis_tready))
          $display("[%0.1f us] m_axis valid %b ready %b data 0x%08h last %b user %b", $realtime / 1000.0,
                   m_axis_tvalid, m_axis_tready, m_axis_tdata, m_axis_tlast, m_axis_tuser);
        if (m_axis_tvalid && m_axis_tready) begin
          axis_pending = 1'b0;
          take_word(m_axis_tdata, m_axis_tlast, m_axis_tuser);
        end else if (m_axis_tvalid) begin
          axis_pending = 1'b1;
          axis_held = {m_axis_tuser, m_axis_tlast, m_axis_tdata};
        end else begin
          axis_pending = 1'b0;
        end
      end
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
        if (core_stop_ack !== 1'b0)
          error("core_stop_ack not low while core reset is asserted");
      end else if (core_stop_ack === 1'bx) begin
        error("core_stop_ack is unknown");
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
  bit in_replaced = 1'b0;

  always @(negedge ring_clk) begin
    if (monitors_on) begin
      if (!ring_rst_n || ring_edges < 3) begin
        if (ring_out_strobe !== 1'b0)
          error($sformatf("ring_out_strobe %b while ring reset is asserted or synchronised (edge %0d)",
                          ring_out_strobe, ring_edges));
      end else begin
        if (ring_out_strobe !== in_strobe_before)
          error($sformatf("ring_out_strobe %b, expected %0b forwarded from the cycle before",
                          ring_out_strobe, in_strobe_before));
        else if (ring_out_strobe && !in_replaced_before && ring_out_data !== in_data_before)
          error($sformatf("ring_out_data 0x%02h, expected 0x%02h forwarded (frame byte %0d)",
                          ring_out_data, in_data_before, in_position_before));
      end
    end

    // track frames as the block sees them
    if (!ring_rst_n || ring_edges < 2) begin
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
      in_replaced = ring_in_strobe && in_position >= 0 && in_position <= 4
                    && (in_position == 0 ? ring_in_data : in_first) == NODE_ID
                    && (in_position == 4 || ((in_position == 2 || in_position == 3) && !in_second[7]));
      in_strobe_before = ring_in_strobe;
      in_data_before = ring_in_data;
      in_position_before = in_position;
      in_replaced_before = in_replaced;
    end
  end

  // ---------------------------------------------------------------------------
  // Ring master

  // Drives one frame and collects it from ring_out. Returns whole = 0 when a
  // ring reset cut the frame, in which case the rest is not sent.
  task automatic ring_frame(input logic [7:0] byte0, input logic [7:0] byte1, input logic [7:0] byte2,
                            input logic [7:0] byte3, output logic [39:0] returned, output bit whole);
    logic [7:0] sent [5];
    bit stop;
    sent[0] = byte0;
    sent[1] = byte1;
    sent[2] = byte2;
    sent[3] = byte3;
    sent[4] = 8'h00;
    returned = 40'h0;
    whole = 1'b1;
    stop = 1'b0;
    for (int j = 0; j <= 5; j++) begin
      if (!stop) begin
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
          if (ring_out_strobe !== 1'b1 || !ring_rst_n)
            whole = 1'b0;
        end
        if (!whole)
          stop = 1'b1;
      end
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
      else if (!status[0] && !status[2] && ring_edges >= ACCEPT_CYCLES && core_edges >= ACCEPT_CYCLES)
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

  // A read takes two frames: the request, and a read of ID that returns the result.
  task automatic reg_read_next(input logic [6:0] address, input logic [6:0] next, output logic [15:0] value);
    logic [15:0] read_data;
    logic [7:0] status;
    bit whole;
    ring_access(1'b0, next, 16'h0, RING_GAP, read_data, status, whole);
    if (!whole)
      error("read frame was cut");
    else if (!status[0])
      error($sformatf("read of 0x%02h not accepted, status 0x%02h", next, status));
    else if (!status[1])
      error($sformatf("read of 0x%02h returned no valid data, status 0x%02h", address, status));
    value = read_data;
  endtask

  task automatic reg_read(input logic [6:0] address, output logic [15:0] value);
    logic [15:0] read_data;
    logic [7:0] status;
    bit whole;
    ring_access(1'b0, address, 16'h0, RING_GAP, read_data, status, whole);
    if (!whole)
      error("read frame was cut");
    else if (!status[0])
      error($sformatf("read of 0x%02h not accepted, status 0x%02h", address, status));
    reg_read_next(address, REG_ID, value);
  endtask

  task automatic reg_expect(input logic [6:0] address, input logic [15:0] expected, input string what);
    logic [15:0] value;
    reg_read(address, value);
    if (value !== expected)
      error($sformatf("%s: register 0x%02h reads 0x%04h, expected 0x%04h", what, address, value, expected));
  endtask

  // Snapshot, then both halves of one counter
  task automatic read_counter(input int counter, output longint value);
    logic [15:0] low;
    logic [15:0] high;
    logic [15:0] unused;
    reg_write(REG_CONTROL, 16'h0001);
    reg_read_next(REG_ID, REG_COUNTERS + 7'(2 * counter), unused);
    reg_read_next(REG_COUNTERS + 7'(2 * counter), REG_COUNTERS + 7'(2 * counter + 1), low);
    reg_read_next(REG_COUNTERS + 7'(2 * counter + 1), REG_ID, high);
    value = longint'({high, low});
  endtask

  // Two counters, each from its own snapshot, while nothing counts
  task automatic read_two_counters(input int first, input int second, output longint first_value,
                                   output longint second_value);
    read_counter(first, first_value);
    read_counter(second, second_value);
  endtask

  task automatic table_read_check(input string what);
    logic [15:0] value;
    for (int j = 0; j < 39; j++) begin
      reg_read(REG_DEGREE + 7'(j), value);
      if (value !== table_shadow[j])
        error($sformatf("%s: T[%0d] reads 0x%04h, expected 0x%04h", what, j + 1, value, table_shadow[j]));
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
      if (core_stop_ack === 1'b1)
        acknowledged = 1'b1;
    end
    if (!acknowledged)
      error("core_stop_ack never rose after core_stop_req");
    else if (cycles > ACCEPT_CYCLES)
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
  int core_stops = 0;

  task automatic core_stop_event(input int cycles);
    bit acknowledged;
    bit probing;
    realtime resume_time;
    logic [15:0] read_data;
    logic [7:0] status;
    bit whole;
    core_lock();
    core_stops++;
    progress($sformatf("core stop for %0d cycles", cycles));
    stop_request(acknowledged);
    resume_time = $realtime + cycles * core_period;
    if (acknowledged)
      core_clock_hold = 1'b1;
    probing = acknowledged && cycles * core_period > 2500.0 && ring_try_lock();
    if (probing) begin
      ring_access(1'b0, REG_ID, 16'h0, 1, read_data, status, whole);
      if (whole && !status[0])
        error($sformatf("first ring frame during a core stop not accepted, status 0x%02h", status));
      ring_access(1'b0, REG_ID, 16'h0, 1, read_data, status, whole);
      if (whole && !status[2])
        error($sformatf("second ring frame during a core stop not busy, status 0x%02h", status));
    end
    if ($realtime < resume_time)
      #(resume_time - $realtime);
    clock_restart();
    stop_release();
    if (probing) begin
      repeat (ACCEPT_CYCLES) @(posedge core_clk);
      repeat (4) @(posedge ring_clk);
      ring_access(1'b0, REG_ID, 16'h0, RING_GAP, read_data, status, whole);
      if (whole && (!status[0] || !status[1] || read_data != ID_VALUE))
        error($sformatf("after a core stop: read of ID waiting since the stop returned 0x%04h with status 0x%02h",
                        read_data, status));
      ring_unlock();
    end else if (ring_try_lock()) begin
      repeat (ACCEPT_CYCLES) @(posedge core_clk);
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
  realtime core_release_time = 0;
  bit open_on_core_release = 1'b0;
  realtime host_release_time = 0;

  // A stop request in the first cycle after a core reset must be acknowledged within 64 cycles.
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
      if (core_stop_ack === 1'b1)
        acknowledged = 1'b1;
    end
    if (!acknowledged)
      error("core_stop_ack never rose for a request in the first cycle after core reset");
    else if (cycles > ACCEPT_CYCLES)
      error($sformatf("core_stop_ack rose %0d core cycles after a request in the first cycle after core reset",
                      cycles));
    stop_release();
  endtask

  // A frame in the first cycle after a ring reset, repeated until accepted, which must
  // happen within 64 ring cycles. The read that follows must return ID.
  task automatic ring_first_cycle_probe(input string what);
    logic [15:0] read_data;
    logic [7:0] status;
    bit whole;
    bit accepted;
    bit given_up;
    wait (ring_edges >= 1);
    #0.5;
    ring_in_strobe = 1'b0;
    ring_access(1'b0, REG_ID, 16'h0, 1, read_data, status, whole);
    if (!whole)
      error($sformatf("%s: frame in the first cycle after ring reset did not come back whole", what));
    accepted = whole && status[0];
    given_up = 1'b0;
    while (!accepted && !given_up) begin
      if (ring_edges > ACCEPT_CYCLES - 6) begin
        error($sformatf("%s: no ring request accepted within 64 ring cycles of reset", what));
        given_up = 1'b1;
      end else begin
        ring_access(1'b0, REG_ID, 16'h0, 1, read_data, status, whole);
        accepted = whole && status[0];
      end
    end
    repeat (RING_GAP) @(posedge ring_clk);
    ring_access(1'b0, REG_ID, 16'h0, RING_GAP, read_data, status, whole);
    if (!whole || !status[0] || !status[1] || read_data != ID_VALUE)
      error($sformatf("%s: read of ID after ring reset returned 0x%04h with status 0x%02h",
                      what, read_data, status));
  endtask

  // Asserts a set of resets at once. Each is held for reset_edges rising edges of
  // its own clock and released a quarter period later, then probed in its first
  // cycle. The caller holds the ring and core locks.
  task automatic reset_set(input int resets, input string what);
    if (resets & SET_RX) begin
      rx_resets++;
      rx_rst_n = 1'b0;
    end
    if (resets & SET_CORE) begin
      core_resets++;
      core_rst_n = 1'b0;
      for (int j = 0; j < 39; j++)
        table_shadow[j] = default_table[j];
    end
    if (resets & SET_HOST) begin
      host_resets++;
      host_rst_n = 1'b0;
    end
    if (resets & SET_RING) begin
      ring_resets++;
      ring_rst_n = 1'b0;
    end
    fork
      if (resets & SET_RX) begin
        repeat (reset_edges) @(posedge rx_clk);
        #(RX_PERIOD / 4.0);
        rx_rst_n = 1'b1;
      end
      if (resets & SET_CORE) begin
        repeat (reset_edges) @(posedge core_clk);
        #(core_period / 4.0);
        core_rst_n = 1'b1;
        core_release_time = $realtime;
        if (open_on_core_release)
          fork
            begin
              @(posedge host_clk);
              #0.5;
              tready_hold = 1'b0;
            end
          join_none
        core_first_cycle_probe();
      end
      if (resets & SET_HOST) begin
        repeat (reset_edges) @(posedge host_clk);
        #(HOST_PERIOD / 4.0);
        host_rst_n = 1'b1;
        host_release_time = $realtime;
        wait (host_edges >= 2);
        #0.5;
        tready_force = 1'b1;
      end
      if (resets & SET_RING) begin
        repeat (reset_edges) @(posedge ring_clk);
        #(RING_PERIOD / 4.0);
        ring_rst_n = 1'b1;
        ring_first_cycle_probe(what);
      end
    join
    if (resets & SET_CORE) begin
      wait (core_edges >= ACCEPT_CYCLES);
      repeat (4) @(posedge ring_clk);
      ring_accept_probe({what, ", after core reset"});
    end
  endtask

  // Holds rx_rst_n low for a number of rx cycles with the stream held. The next
  // stream line is sampled on the 1st rising edge after the release.
  task automatic rx_reset_inline(input int cycles);
    rx_resets++;
    rx_idle();
    rx_rst_n = 1'b0;
    repeat (cycles) @(posedge rx_clk);
    #(RX_PERIOD / 4.0);
    rx_rst_n = 1'b1;
  endtask

  // Code 0A: relock while core_clk is stopped. core_clk restarts two rx
  // cycles after rx_rst_n rises, while the new stream arrives.
  task automatic relock_during_stop(input int cycles);
    bit acknowledged;
    rx_idle();
    core_lock();
    core_stops++;
    progress($sformatf("rx reset for %0d cycles while core_clk is stopped", cycles));
    stop_request(acknowledged);
    if (acknowledged)
      core_clock_hold = 1'b1;
    rx_reset_inline(cycles);
    fork
      begin
        repeat (2) @(posedge rx_clk);
        clock_restart();
        stop_release();
        if (ring_try_lock()) begin
          repeat (ACCEPT_CYCLES) @(posedge core_clk);
          repeat (4) @(posedge ring_clk);
          ring_accept_probe("after a relock during a core stop");
          ring_unlock();
        end
        core_unlock();
      end
    join_none
  endtask

  // ---------------------------------------------------------------------------
  // Sweep events

  // The argument holds the reset set in bits 23..20, a flag in bit 19 and the
  // offset from the anchor edge in tenths of a nanosecond in bits 18..0.

  // Code 20: resets at an offset from the rx edge that samples the next line,
  // while the stream goes on. Bytes that must and may be taken are checked by code 24.
  task automatic sweep_ingress(input logic [23:0] argument);
    int resets;
    real offset;
    string what;
    resets = int'(argument[23:20]);
    offset = real'(argument[18:0]) / 10.0;
    what = $sformatf("ingress sweep, %s+%0.1f ns", set_label(resets), offset);
    group_point({"ingress ", set_label(resets)});
    @(posedge rx_clk);
    #(offset);
    ring_lock();
    core_lock();
    reset_set(resets, what);
    core_unlock();
    ring_unlock();
  endtask

  // Code 21: resets at an offset from the host edge that takes one word of a
  // held block. A core reset must close the block, and after a host reset the
  // waiting block (flag) must be presented.
  int present_worst = 0;
  int close_worst = 0;

  task automatic sweep_output(input logic [23:0] argument);
    int resets;
    real offset;
    bit waiting;
    string what;
    int waited;
    realtime limit;
    resets = int'(argument[23:20]);
    waiting = argument[19];
    offset = real'(argument[18:0]) / 10.0;
    what = $sformatf("output sweep, %s+%0.1f ns", set_label(resets), offset);
    group_point({"output ", set_label(resets)});
    ring_lock();
    core_lock();

    // wait for a held block that fills the FIFO
    limit = $realtime + 500.0e3;
    while (!(m_axis_tvalid === 1'b1 && tready_hold) && $realtime < limit)
      @(negedge host_clk);
    if (!(m_axis_tvalid === 1'b1 && tready_hold)) begin
      error({what, ": no held word on m_axis"});
    end else begin
      #2us;

      // take one word and reset an offset after that edge
      @(posedge host_clk);
      #0.5;
      tready_force = 1'b1;
      @(posedge host_clk);
      #(offset);

      // The host takes words again from the first host cycle after a core reset, so the
      // closing word can be timed from the release.
      open_on_core_release = (resets & SET_CORE) && !(resets & SET_HOST);
      reset_set(resets, what);
      open_on_core_release = 1'b0;

      if ((resets & SET_CORE) && !(resets & SET_HOST)) begin
        waited = 0;
        while (block_open && ($realtime - core_release_time) < close_host_cycles * HOST_PERIOD * 4) begin
          @(negedge host_clk);
          waited++;
        end
        waited = int'((last_output_time - core_release_time) / HOST_PERIOD);
        if (block_open)
          error($sformatf("%s: the open block was not closed after the core reset", what));
        else if (waited > close_host_cycles)
          error($sformatf("%s: the open block closed %0d host cycles after the core reset, limit %0d",
                          what, waited, close_host_cycles));
        if (waited > close_worst)
          close_worst = waited;
        @(posedge host_clk);
        #0.5;
        tready_hold = 1'b1;
      end

      if ((resets & SET_HOST) && waiting) begin
        waited = 0;
        while (m_axis_tvalid !== 1'b1 && waited < 20 * present_host_cycles) begin
          @(negedge host_clk);
          waited++;
        end
        waited = int'(($realtime - host_release_time) / HOST_PERIOD);
        if (waited > present_worst)
          present_worst = waited;
        if (m_axis_tvalid !== 1'b1)
          error($sformatf("%s: the waiting block was never presented after the host reset", what));
        else if (waited > present_host_cycles)
          error($sformatf("%s: the waiting block was presented %0d host cycles after the host reset, limit %0d",
                          what, waited, present_host_cycles));
      end
    end
    repeat (ACCEPT_CYCLES) @(posedge rx_clk);
    core_unlock();
    ring_unlock();
  endtask

  // Code 22: resets at an offset from the ring edge that samples byte 4 of a
  // degree-table write. The entry must read old or new after a ring reset, new
  // after an rx or host reset, and its default after a core reset.
  int ring_sweep_count = 0;
  int ring_sweep_made = 0;
  int ring_sweep_lost = 0;

  task automatic sweep_ring(input logic [23:0] argument);
    int resets;
    real offset;
    string what;
    int entry;
    logic [15:0] old_value;
    logic [15:0] new_value;
    logic [15:0] value;
    logic [15:0] read_data;
    logic [7:0] status;
    bit whole;
    resets = int'(argument[23:20]);
    offset = real'(argument[18:0]) / 10.0;
    what = $sformatf("ring sweep, %s+%0.1f ns", set_label(resets), offset);
    group_point({"ring ", set_label(resets)});
    ring_lock();
    core_lock();
    entry = (ring_sweep_count * 7) % 39;
    ring_sweep_count++;
    old_value = table_shadow[entry];
    new_value = old_value ^ 16'h5A5A;

    // byte 4 is sampled on the 6th edge that the frame waits for
    fork
      begin
        @(posedge ring_clk);
        repeat (5) @(posedge ring_clk);
        #(offset);
        reset_set(resets, what);
      end
      begin
        ring_access(1'b1, REG_DEGREE + 7'(entry), new_value, 0, read_data, status, whole);
        if (whole && !status[0])
          error($sformatf("%s: the write of T[%0d] was not accepted, status 0x%02h", what, entry + 1, status));
      end
    join
    repeat (RING_GAP) @(posedge ring_clk);

    reg_read(REG_DEGREE + 7'(entry), value);
    if (resets & SET_CORE) begin
      if (value !== default_table[entry])
        error($sformatf("%s: T[%0d] reads 0x%04h after a core reset, default 0x%04h", what, entry + 1, value,
                        default_table[entry]));
    end else if (resets & SET_RING) begin
      if (value === new_value)
        ring_sweep_made++;
      else if (value === old_value)
        ring_sweep_lost++;
      else
        error($sformatf("%s: T[%0d] reads 0x%04h, old 0x%04h, new 0x%04h", what, entry + 1, value, old_value,
                        new_value));
    end else if (value !== new_value) begin
      error($sformatf("%s: T[%0d] reads 0x%04h, written 0x%04h", what, entry + 1, value, new_value));
    end
    table_shadow[entry] = value;
    if (value !== default_table[entry]) begin
      reg_write(REG_DEGREE + 7'(entry), default_table[entry]);
      table_shadow[entry] = default_table[entry];
      reg_expect(REG_DEGREE + 7'(entry), default_table[entry], {what, ", restored entry"});
    end
    repeat (ACCEPT_CYCLES) @(posedge rx_clk);
    core_unlock();
    ring_unlock();
  endtask

  // Codes 23 and 24: bytes taken by the deinterleaver (two DI_BUSY cycles each)
  // and restart marks across an ingress point, with the stream held and drained.
  longint recorded_busy = 0;
  longint recorded_restarts = 0;
  int recorded_core_resets = 0;
  int recorded_rx_resets = 0;

  task automatic ingress_snapshot(output longint busy, output longint restarts);
    rx_idle();
    ring_lock();
    #2us;
    read_two_counters(DI_BUSY, RESTART, busy, restarts);
    ring_unlock();
  endtask

  task automatic ingress_record();
    ingress_snapshot(recorded_busy, recorded_restarts);
    recorded_core_resets = core_resets;
    recorded_rx_resets = rx_resets;
  endtask

  task automatic ingress_check(input logic [23:0] argument);
    longint busy;
    longint restarts;
    longint taken;
    longint marks;
    longint expected_marks;
    int least;
    int most;
    least = int'(argument[23:12]);
    most = int'(argument[11:0]);
    ingress_snapshot(busy, restarts);
    if (core_resets != recorded_core_resets) begin
      taken = busy / 2;
      marks = restarts;
      expected_marks = 1;
    end else begin
      taken = (busy - recorded_busy) / 2;
      marks = restarts - recorded_restarts;
      expected_marks = rx_resets != recorded_rx_resets ? 1 : 0;
    end
    if (taken < least || taken > most)
      error($sformatf("%s: the deinterleaver took %0d bytes across the point, expected %0d to %0d",
                      group_name, taken, least, most));
    if (marks != expected_marks)
      error($sformatf("%s: %0d restart marks across the point, expected %0d", group_name, marks, expected_marks));
  endtask

  // Code 25: the degree table back at its defaults
  task automatic restore_table();
    rx_idle();
    ring_lock();
    progress("degree table check after the ring sweep");
    for (int j = 0; j < 39; j++) begin
      if (table_shadow[j] !== default_table[j]) begin
        reg_write(REG_DEGREE + 7'(j), default_table[j]);
        table_shadow[j] = default_table[j];
      end
    end
    table_read_check("degree table after the ring sweep");
    ring_unlock();
  endtask

  // ---------------------------------------------------------------------------
  // Stream and events

  int lines_done = 0;
  int bytes_sent = 0;
  bit stream_done = 1'b0;
  bit any_core_reset = 1'b0;

  task automatic rx_idle();
    rx_valid = 1'b0;
    rx_erasure = 1'b0;
    rx_data = 8'h00;
  endtask

  // Code 0B: counter check, made by the first frame after the ring is free
  longint recorded_counters [12];

  task automatic counter_check(input logic [23:0] argument, input int line);
    longint seen;
    int kind;
    int counter;
    longint value;
    kind = int'(argument[23:20]);
    counter = int'(argument[19:16]);
    value = longint'(argument[15:0]);
    if (counter >= 12 || kind < 1 || kind > 4) begin
      error($sformatf("case error: counter check 0x%06h at line %0d", argument, line));
      return;
    end
    ring_lock();
    read_counter(counter, seen);
    ring_unlock();
    case (kind)
      1: if (seen < value)
           error($sformatf("%s is %0d at line %0d, expected at least %0d", counter_label(counter), seen, line, value));
      2: if (seen > value)
           error($sformatf("%s is %0d at line %0d, expected at most %0d", counter_label(counter), seen, line, value));
      3: recorded_counters[counter] = seen;
      4: if (seen != recorded_counters[counter])
           error($sformatf("%s changed from %0d to %0d by line %0d, where it must hold", counter_label(counter),
                           recorded_counters[counter], seen, line));
    endcase
    progress($sformatf("counter check at line %0d: %s %0d", line, counter_label(counter), seen));
  endtask

  // Events that run beside the stream wait in a queue of their kind, each served in order
  // by a process of its own. Icarus does not keep the arguments of a task that a fork inside
  // another task calls once that task returns.
  localparam int QUEUE_DEPTH = 64;
  logic [31:0] stop_queue [QUEUE_DEPTH];
  logic [31:0] counter_queue [QUEUE_DEPTH];
  int counter_queue_line [QUEUE_DEPTH];
  logic [31:0] sweep_queue [QUEUE_DEPTH];
  int stop_written = 0;
  int stop_read = 0;
  int counter_written = 0;
  int counter_read = 0;
  int sweep_written = 0;
  int sweep_read = 0;
  int side_pending = 0;

  initial begin
    logic [31:0] action;
    forever begin
      wait (stop_written != stop_read);
      action = stop_queue[stop_read % QUEUE_DEPTH];
      core_stop_event(int'(action[23:0]));
      stop_read++;
      side_pending--;
    end
  end

  initial begin
    logic [31:0] action;
    int line;
    forever begin
      wait (counter_written != counter_read);
      action = counter_queue[counter_read % QUEUE_DEPTH];
      line = counter_queue_line[counter_read % QUEUE_DEPTH];
      counter_check(action[23:0], line);
      counter_read++;
      side_pending--;
    end
  end

  initial begin
    logic [31:0] action;
    forever begin
      wait (sweep_written != sweep_read);
      action = sweep_queue[sweep_read % QUEUE_DEPTH];
      sweep_ingress(action[23:0]);
      sweep_read++;
      side_pending--;
    end
  end

  // Carries out one event before its stream line. Sweeps of the ingress and
  // handlers of other domains run beside the stream; the others hold it.
  task automatic run_event(input logic [31:0] action, input int line);
    int argument;
    argument = int'(action[23:0]);
    case (action[31:24])
      8'h01: begin
        progress($sformatf("rx_clk stop for %0d ns at line %0d", argument, line));
        rx_pause_ns = real'(argument);
      end
      8'h02: begin
        stop_queue[stop_written % QUEUE_DEPTH] = action;
        stop_written++;
        side_pending++;
      end
      8'h03: begin
        progress($sformatf("rx reset for %0d cycles at line %0d", argument, line));
        rx_reset_inline(argument);
      end
      8'h07: begin
        progress($sformatf("tready %s at line %0d", argument != 0 ? "held low" : "released", line));
        #0.5;
        tready_hold = argument != 0;
      end
      8'h0A: begin
        relock_during_stop(argument);
      end
      8'h0B: begin
        counter_queue[counter_written % QUEUE_DEPTH] = action;
        counter_queue_line[counter_written % QUEUE_DEPTH] = line;
        counter_written++;
        side_pending++;
      end
      8'h20: begin
        if (action[21])
          any_core_reset = 1'b1;
        sweep_queue[sweep_written % QUEUE_DEPTH] = action;
        sweep_written++;
        side_pending++;
      end
      8'h21: begin
        if (action[21])
          any_core_reset = 1'b1;
        rx_idle();
        sweep_output(action[23:0]);
      end
      8'h22: begin
        if (action[21])
          any_core_reset = 1'b1;
        rx_idle();
        sweep_ring(action[23:0]);
      end
      8'h23: begin
        ingress_record();
      end
      8'h24: begin
        ingress_check(action[23:0]);
      end
      8'h25: begin
        group_close();
        restore_table();
      end
      default: begin
        error($sformatf("case error: unknown event 0x%08h at line %0d", action, line));
      end
    endcase
  endtask

  // Plays rx.hex, one line a rx_clk cycle, driven at the falling edge. The
  // idle tail is cut short once every required block has come out and the
  // port has been quiet for 30 us.
  task automatic play_stream();
    int next_event;
    int quiet_from;
    bit cut;
    realtime event_time;
    next_event = 0;
    quiet_from = 0;
    cut = 1'b0;
    for (int j = 0; j < line_count; j++)
      if (rx_lines[j][9])
        quiet_from = j + 1;
    for (int j = 0; j < event_count; j++)
      if (event_index[j] < line_count && event_index[j] >= quiet_from)
        quiet_from = event_index[j] + 1;
    @(posedge rx_clk);
    @(negedge rx_clk);
    for (int line = 0; line < line_count && !cut; line++) begin
      if (line >= quiet_from && must_seen == must_count && !block_open && $realtime > last_output_time + 30.0e3) begin
        progress($sformatf("idle tail cut at line %0d of %0d", line, line_count));
        cut = 1'b1;
      end else begin
        event_time = $realtime;
        while (next_event < event_count && event_index[next_event] == line) begin
          run_event(event_action[next_event], line);
          next_event++;
        end

        // Present the line at a falling edge again after an event that held the stream. An event
        // that ends on a ring edge can coincide with an rx edge, which would then take the line twice.
        if ($realtime != event_time)
          @(negedge rx_clk);
        rx_valid = rx_lines[line][9];
        rx_erasure = rx_lines[line][8];
        rx_data = rx_lines[line][7:0];
        if (rx_lines[line][9])
          bytes_sent++;
        @(posedge rx_clk);
        @(negedge rx_clk);
        lines_done = line + 1;
        if (lines_done % 50000 == 0)
          progress($sformatf("line %0d of %0d, %0d blocks complete", lines_done, line_count, complete_blocks));
      end
    end
    while (next_event < event_count) begin
      run_event(event_action[next_event], line_count);
      next_event++;
    end
    #1;
    rx_idle();
    stream_done = 1'b1;
  endtask

  // ---------------------------------------------------------------------------
  // Case files

  task automatic load_case();
    int position;
    int handle;
    string path;

    // every file must be there
    path = "";
    foreach (info_words[j])
      info_words[j] = 32'hFFFFFFFF;
    handle = $fopen({case_dir, "/info.hex"}, "r");
    if (handle == 0) path = "info.hex";
    else $fclose(handle);
    handle = $fopen({case_dir, "/rx.hex"}, "r");
    if (handle == 0) path = "rx.hex";
    else $fclose(handle);
    handle = $fopen({case_dir, "/events.hex"}, "r");
    if (handle == 0) path = "events.hex";
    else $fclose(handle);
    handle = $fopen({case_dir, "/expect.hex"}, "r");
    if (handle == 0) path = "expect.hex";
    else $fclose(handle);
    if (path != "") begin
      error({case_dir, "/", path, " is missing"});
      finish_run();
    end

    // run figures
    $readmemh({case_dir, "/info.hex"}, info_words);
    case_k = int'(info_words[0]);
    line_count = int'(info_words[1]);
    info_blocks = int'(info_words[2]);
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
    if (rx_lines[line_count - 1] === LINE_UNUSED || (line_count < MAX_LINES && rx_lines[line_count] !== LINE_UNUSED)) begin
      error($sformatf("rx.hex does not hold exactly the %0d lines that info.hex gives", line_count));
      finish_run();
    end

    // events
    for (int j = 0; j < 2 * MAX_EVENTS; j++)
      event_words[j] = 32'hFFFFFFFF;
    $readmemh({case_dir, "/events.hex"}, event_words);
    event_count = 0;
    while (event_count < MAX_EVENTS && event_words[2 * event_count] !== 32'hFFFFFFFF) begin
      event_index[event_count] = int'(event_words[2 * event_count]);
      event_action[event_count] = event_words[2 * event_count + 1];
      if (event_count > 0 && event_index[event_count] < event_index[event_count - 1])
        error($sformatf("case error: events.hex is not sorted at entry %0d", event_count));
      if (event_index[event_count] > line_count)
        error($sformatf("case error: event %0d at line %0d beyond the stream", event_count, event_index[event_count]));
      event_count++;
    end
    if (event_count == MAX_EVENTS)
      error("events.hex holds more events than the bench can keep");

    // expected blocks
    for (int j = 0; j < MAX_EXPECTED_WORDS; j++)
      expected_words[j] = 32'hFFFFFFFF;
    $readmemh({case_dir, "/expect.hex"}, expected_words);
    position = 0;
    block_count = 0;
    must_count = 0;
    while (position < MAX_EXPECTED_WORDS && expected_words[position] !== 32'hFFFFFFFF) begin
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
    progress($sformatf("case %s: K %0d, %0d lines, %0d events, %0d expected blocks (%0d must)",
                       test_name, case_k, line_count, event_count, block_count, must_count));
  endtask

  // Every counter, for the log
  task automatic final_counters();
    longint value;
    string text;
    text = "";
    for (int j = 0; j < 12; j++) begin
      read_counter(j, value);
      text = {text, $sformatf(" %s=%0d", counter_label(j), value)};
    end
    progress({"counters:", text});
  endtask

  // ---------------------------------------------------------------------------
  // Main sequence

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

  initial begin
    logic [15:0] value;
    longint counter;
    realtime drain_limit;
    realtime began;

    if (!$value$plusargs("test=%s", test_name)) begin
      $display("REGRESS FAIL: no +test=NAME");
      $finish(0);
    end
    if (!$value$plusargs("cases=%s", case_dir))
      case_dir = "tests/cases";
    case_dir = {case_dir, "/", test_name};
    if (!$value$plusargs("period_ns=%f", core_period))
      core_period = 12.66;
    if ($value$plusargs("close_limit=%d", close_host_cycles))
      progress($sformatf("an open block must close within %0d host cycles of a core reset", close_host_cycles));
    if ($value$plusargs("present_limit=%d", present_host_cycles))
      progress($sformatf("a waiting block must be presented within %0d host cycles of a host reset",
                         present_host_cycles));
    if ($value$plusargs("reset_edges=%d", reset_edges))
      progress($sformatf("resets are held for %0d edges of their own clocks", reset_edges));
    progress($sformatf("run %s from %s, core_clk period %0.3f ns", test_name, case_dir, core_period));
    load_case();

    // watchdog from the stream length and the events in the case
    watchdog_ns = 3.0e6 + 1.25 * RX_PERIOD * line_count;
    for (int j = 0; j < event_count; j++) begin
      case (event_action[j][31:24])
        8'h01: watchdog_ns += real'(event_action[j][23:0]);
        8'h02: watchdog_ns += real'(event_action[j][23:0]) * core_period + 10.0e3;
        8'h0A, 8'h25: watchdog_ns += 100.0e3;
        8'h0B, 8'h20, 8'h22, 8'h23, 8'h24: watchdog_ns += 40.0e3;
        8'h21: watchdog_ns += 120.0e3;
        default: watchdog_ns += 0.0;
      endcase
    end

    power_on_reset();
    repeat (64) @(posedge ring_clk);

    progress("phase: register checks after reset");
    ring_lock();
    reg_expect(REG_ID, ID_VALUE, "ID");
    reg_expect(REG_STATUS, 16'h0002, "STATUS after reset (no block, resynchronise pending)");
    reg_write(REG_CONTROL, 16'h0002);
    ring_unlock();

    progress("phase: stream");
    began = $realtime;
    play_stream();
    wait (side_pending == 0);
    group_close();
    progress($sformatf("phase: stream done, %0d lines, %0d bytes, %0d blocks complete",
                       lines_done, bytes_sent, complete_blocks));

    // Drain: wait for every block that must appear, then for an open block to finish.
    progress("phase: drain");
    wait (side_pending == 0);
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

    // status at the end, after the last block that came out
    progress("phase: final registers");
    ring_lock();
    final_counters();
    read_counter(PKT_OK, counter);
    if (counter == 0 && !any_core_reset)
      error("PKT_OK is zero after traffic");
    reg_read(REG_STATUS, value);
    if (complete_blocks > 0) begin
      if (value != 16'h0001)
        error($sformatf("STATUS 0x%04h at the end, expected 0x0001 (a block current, no resynchronisation)", value));
      reg_expect(REG_BLOCK, 16'(last_complete_block), "BLOCK at the end holds the last block that came out");
    end
    reg_expect(REG_ID, ID_VALUE, "ID at the end");
    ring_unlock();

    if (ring_sweep_made + ring_sweep_lost > 0)
      progress($sformatf("ring resets in a write: %0d writes made, %0d not made", ring_sweep_made, ring_sweep_lost));
    if (present_worst > 0)
      progress($sformatf("latest presentation of a waiting block after a host reset: %0d host cycles", present_worst));
    if (close_worst > 0)
      progress($sformatf("latest close of an open block after a core reset: %0d host cycles", close_worst));
    progress($sformatf("summary: %0d complete blocks (%0d of %0d must), %0d cut short, %0d abandoned, resets rx %0d core %0d host %0d ring %0d, core stops %0d",
                       complete_blocks, must_seen, must_count, cut_blocks, abandoned_blocks,
                       rx_resets, core_resets, host_resets, ring_resets, core_stops));
    if (must_count == 0)
      error("the case requires no block");
    finish_run();
  end

endmodule
