// Four-state check of the outputs after reset

`timescale 1ns/1ps

module xcheck_tb;

  // clock periods
  localparam realtime RX_PERIOD = 32.0;
  localparam realtime CORE_PERIOD = 12.66;
  localparam realtime HOST_PERIOD = 20.0;
  localparam realtime RING_PERIOD = 100.0;

  // domains
  localparam int RX = 0;
  localparam int CORE = 1;
  localparam int HOST = 2;
  localparam int RING = 3;
  string domain_name [4] = '{"rx", "core", "host", "ring"};

  // reset length and settling, in cycles of the domain's own clock
  localparam int RESET_CYCLES = 8;
  localparam int SETTLE_CYCLES = 4;

  // stream lines held by the bench
  localparam int MAX_LINES = 1 << 17;
  localparam logic [11:0] LINE_UNUSED = 12'hFFF;

  // ring frames
  localparam logic [7:0] NODE_ID = 8'h5A;
  localparam logic [7:0] OTHER_NODE_ID = 8'h33;

  // ports
  logic rx_clk = 1'b0;
  logic rx_rst_n = 1'b0;
  logic [7:0] rx_data = 8'h00;
  logic rx_valid = 1'b0;
  logic rx_erasure = 1'b0;
  logic core_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic core_stop_req = 1'b0;
  logic core_stop_ack;
  logic host_clk = 1'b0;
  logic host_rst_n = 1'b0;
  logic [31:0] m_axis_tdata;
  logic m_axis_tvalid;
  logic m_axis_tlast;
  logic m_axis_tuser;
  logic m_axis_tready = 1'b0;
  logic ring_clk = 1'b0;
  logic ring_rst_n = 1'b0;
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

  // run settings
  string case_dir = "tests/cases/workload";
  int block_wait = 90000;
  int need_blocks = 1;
  int force_x_at = 0;

  // run state
  bit core_running = 1'b1;
  bit armed [4] = '{1'b0, 1'b0, 1'b0, 1'b0};
  int samples [4] = '{0, 0, 0, 0};
  int edges [4] = '{0, 0, 0, 0};
  int unknown_count = 0;
  int idle_data_unknown = 0;
  bit stream_paused = 1'b0;
  int bytes_sent = 0;
  int lines_played = 0;
  int words_taken = 0;
  int words_before = 0;
  int blocks_taken = 0;
  int strobes_seen = 0;
  int frames_sent = 0;
  int stop_acks = 0;
  int resets_applied = 0;
  int failures = 0;

  // Clocks
  initial begin
    #3.0;
    forever begin
      #(RX_PERIOD / 2);
      rx_clk = ~rx_clk;
    end
  end

  // core_clk stops low while core_running is cleared
  initial begin
    #1.1;
    forever begin
      #(CORE_PERIOD / 2);
      if (core_clk)
        core_clk = 1'b0;
      else if (core_running)
        core_clk = 1'b1;
    end
  end

  initial begin
    #7.7;
    forever begin
      #(HOST_PERIOD / 2);
      host_clk = ~host_clk;
    end
  end

  initial begin
    #13.0;
    forever begin
      #(RING_PERIOD / 2);
      ring_clk = ~ring_clk;
    end
  end

  always @(posedge rx_clk) edges[RX]++;
  always @(posedge core_clk) edges[CORE]++;
  always @(posedge host_clk) edges[HOST]++;
  always @(posedge ring_clk) edges[RING]++;

  // Helpers by domain
  task automatic wait_edges(input int domain, input int count);
    repeat (count) begin
      case (domain)
        RX: @(posedge rx_clk);
        CORE: @(posedge core_clk);
        HOST: @(posedge host_clk);
        default: @(posedge ring_clk);
      endcase
    end
  endtask

  task automatic drive_reset(input int domain, input logic level);
    case (domain)
      RX: rx_rst_n = level;
      CORE: core_rst_n = level;
      HOST: host_rst_n = level;
      default: ring_rst_n = level;
    endcase
  endtask

  task automatic fail(input string message);
    failures++;
    $display("FAIL %0.2f ns: %s", $realtime, message);
  endtask

  // Hold a reset for RESET_CYCLES of its clock, released 1 ns after an edge
  task automatic pulse_reset(input int domain);
    wait_edges(domain, 1);
    #1;
    drive_reset(domain, 1'b0);
    wait_edges(domain, RESET_CYCLES);
    #1;
    drive_reset(domain, 1'b1);
    resets_applied++;
    $display("xcheck: %0.2f ns: %s reset pulsed for %0d cycles", $realtime, domain_name[domain], RESET_CYCLES);
  endtask

  // Report an unknown output, the first few in full
  task automatic unknown(input string name, input string value);
    unknown_count++;
    if (unknown_count <= 20)
      $display("FAIL %0.2f ns: %s is %s", $realtime, name, value);
  endtask

  // Watch the host outputs at every change and every host edge
  always @(m_axis_tvalid, m_axis_tlast, m_axis_tuser, m_axis_tdata, posedge host_clk) begin
    if (armed[HOST]) begin
      if ($isunknown(m_axis_tvalid))
        unknown("m_axis_tvalid", $sformatf("%b", m_axis_tvalid));
      if ($isunknown(m_axis_tlast))
        unknown("m_axis_tlast", $sformatf("%b", m_axis_tlast));
      if ($isunknown(m_axis_tuser))
        unknown("m_axis_tuser", $sformatf("%b", m_axis_tuser));
      if (m_axis_tvalid === 1'b1 && $isunknown(m_axis_tdata))
        unknown("m_axis_tdata with m_axis_tvalid", $sformatf("%h", m_axis_tdata));
    end
  end

  // Watch the ring outputs
  always @(ring_out_strobe, ring_out_data, posedge ring_clk) begin
    if (armed[RING]) begin
      if ($isunknown(ring_out_strobe))
        unknown("ring_out_strobe", $sformatf("%b", ring_out_strobe));
      if (ring_out_strobe === 1'b1 && $isunknown(ring_out_data))
        unknown("ring_out_data with ring_out_strobe", $sformatf("%h", ring_out_data));
    end
  end

  // Watch the core outputs
  always @(core_stop_ack, scan_out, posedge core_clk) begin
    if (armed[CORE]) begin
      if ($isunknown(core_stop_ack))
        unknown("core_stop_ack", $sformatf("%b", core_stop_ack));
      if ($isunknown(scan_out))
        unknown("scan_out", $sformatf("%h", scan_out));
    end
  end

  // Count samples and activity at each edge
  always @(posedge host_clk) begin
    if (armed[HOST]) begin
      samples[HOST]++;
      if (m_axis_tvalid !== 1'b1 && $isunknown(m_axis_tdata))
        idle_data_unknown++;
      if (m_axis_tvalid === 1'b1 && m_axis_tready === 1'b1) begin
        words_taken++;
        if (m_axis_tlast === 1'b1)
          blocks_taken++;
      end
    end
  end

  always @(posedge ring_clk) begin
    if (armed[RING]) begin
      samples[RING]++;
      if (ring_out_strobe === 1'b1)
        strobes_seen++;
      else if ($isunknown(ring_out_data))
        idle_data_unknown++;
    end
  end

  always @(posedge core_clk) begin
    if (armed[CORE])
      samples[CORE]++;
  end

  always @(posedge rx_clk) begin
    if (armed[RX])
      samples[RX]++;
  end

  // Release the resets in turn and arm each domain's checks after it settles
  task automatic first_release(input int domain);
    wait_edges(domain, RESET_CYCLES);
    #1;
    drive_reset(domain, 1'b1);
    $display("xcheck: %0.2f ns: %s reset released", $realtime, domain_name[domain]);
    wait_edges(domain, SETTLE_CYCLES);
    armed[domain] = 1'b1;
    $display("xcheck: %0.2f ns: %s outputs checked from here", $realtime, domain_name[domain]);
  endtask

  // Play the case's stream, one line a rx_clk cycle
  // The stream pauses during a receive reset and resumes on a multiple of 160
  // bytes, as a relocked demodulator would.
  logic [11:0] rx_lines [MAX_LINES];
  int line_count;

  task automatic load_stream();
    for (int j = 0; j < MAX_LINES; j++)
      rx_lines[j] = LINE_UNUSED;
    $readmemh({case_dir, "/rx.hex"}, rx_lines);
    line_count = 0;
    while (line_count < MAX_LINES && rx_lines[line_count] != LINE_UNUSED)
      line_count++;
    if (line_count == 0) begin
      fail({"no stream lines in ", case_dir, "/rx.hex"});
      $finish;
    end
    $display("xcheck: %0d stream lines from %s/rx.hex", line_count, case_dir);
  endtask

  task automatic play_stream();
    int line;
    bit skipping;
    line = 0;
    skipping = 1'b0;
    while (1) begin
      @(posedge rx_clk);
      #1;
      if (stream_paused || !rx_rst_n) begin
        rx_valid = 1'b0;
        skipping = 1'b1;
        continue;
      end
      while (skipping && line < line_count && (rx_lines[line][9] == 1'b0 || bytes_sent % 160 != 0)) begin
        if (rx_lines[line][9])
          bytes_sent++;
        line++;
      end
      skipping = 1'b0;
      if (line >= line_count) begin
        rx_valid = 1'b0;
        continue;
      end
      rx_valid = rx_lines[line][9];
      rx_erasure = rx_lines[line][8];
      rx_data = rx_lines[line][7:0];
      if (rx_lines[line][9])
        bytes_sent++;
      line++;
      lines_played++;
    end
  endtask

  // Take words with a fixed pseudo-random pattern, three cycles in four on average
  logic [15:0] ready_pattern = 16'hACE1;

  always @(posedge host_clk) begin
    ready_pattern <= {ready_pattern[14:0], ready_pattern[15] ^ ready_pattern[13] ^ ready_pattern[12] ^ ready_pattern[10]};
    m_axis_tready <= #1 (ready_pattern[1:0] != 2'b00);
  end

  // Send ring frames: reads, counter snapshots, a table write of its default value, and a frame for another node
  task automatic ring_frame(input logic [7:0] byte0, input logic [7:0] byte1, input logic [7:0] byte2,
                            input logic [7:0] byte3);
    logic [7:0] sent [5];
    sent[0] = byte0;
    sent[1] = byte1;
    sent[2] = byte2;
    sent[3] = byte3;
    sent[4] = 8'h00;
    for (int j = 0; j < 5; j++) begin
      @(posedge ring_clk);
      #1;
      ring_in_strobe = 1'b1;
      ring_in_data = sent[j];
    end
    @(posedge ring_clk);
    #1;
    ring_in_strobe = 1'b0;
    ring_in_data = 8'h00;
    frames_sent++;
  endtask

  task automatic ring_traffic();
    int turn;
    turn = 0;
    while (1) begin
      wait_edges(RING, 12);
      if (!ring_rst_n)
        continue;
      case (turn % 6)
        0: ring_frame(NODE_ID, 8'h00, 8'h00, 8'h00);
        1: ring_frame(NODE_ID, 8'h04, 8'h00, 8'h00);
        2: ring_frame(NODE_ID, 8'h81, 8'h00, 8'h01);
        3: ring_frame(NODE_ID, 8'h14, 8'h00, 8'h00);
        4: ring_frame(NODE_ID, 8'hC0, 8'h0B, 8'h35);
        default: ring_frame(OTHER_NODE_ID, 8'h03, 8'h12, 8'h34);
      endcase
      turn++;
    end
  endtask

  // Stop core_clk through the handshake and restart it
  task automatic core_stop();
    int waited;
    @(posedge core_clk);
    #1;
    core_stop_req = 1'b1;
    waited = 0;
    while (core_stop_ack !== 1'b1 && waited < 200) begin
      @(posedge core_clk);
      waited++;
    end
    if (core_stop_ack !== 1'b1) begin
      fail("core_stop_ack did not rise within 200 core cycles");
      core_stop_req = 1'b0;
      return;
    end
    stop_acks++;
    $display("xcheck: %0.2f ns: core_stop_ack after %0d core cycles, core_clk stopped", $realtime, waited);
    #2;
    core_running = 1'b0;
    #1000;
    core_running = 1'b1;
    wait_edges(CORE, 4);
    #1;
    core_stop_req = 1'b0;
    waited = 0;
    while (core_stop_ack !== 1'b0 && waited < 16) begin
      @(posedge core_clk);
      waited++;
    end
    if (core_stop_ack !== 1'b0)
      fail("core_stop_ack did not fall within 16 core cycles");
    $display("xcheck: %0.2f ns: core_clk restarted, core_stop_ack fell after %0d core cycles", $realtime, waited);
  endtask

  // Scripted run
  initial begin
    void'($value$plusargs("case=%s", case_dir));
    void'($value$plusargs("block_wait=%d", block_wait));
    void'($value$plusargs("need_blocks=%d", need_blocks));
    void'($value$plusargs("force_x_at=%d", force_x_at));
    $display("xcheck: case %s, first block awaited for %0d core cycles", case_dir, block_wait);
    load_stream();

    // Assert every reset from time zero, release each after its own cycles
    fork
      first_release(RX);
      first_release(CORE);
      first_release(HOST);
      first_release(RING);
    join

    // Run traffic in the background
    fork
      play_stream();
      ring_traffic();
    join_none

    // Stop the core once early, with the stream filling the deinterleaver
    wait (edges[CORE] >= 2000);
    core_stop();

    // Wait for the first decoded block
    wait (blocks_taken >= 1 || edges[CORE] >= block_wait);
    $display("xcheck: %0.2f ns: %0d blocks out after %0d core cycles", $realtime, blocks_taken, edges[CORE]);

    // Reset the host in mid-block when a block is flowing
    words_before = words_taken;
    wait (words_taken > words_before + 50 || edges[CORE] >= block_wait + 4000);
    pulse_reset(HOST);

    // Reset the other domains alone, with a second stop after the ring reset
    wait_edges(CORE, 2000);
    pulse_reset(RING);
    core_stop();
    wait_edges(CORE, 2000);
    pulse_reset(CORE);
    wait_edges(CORE, 2000);
    stream_paused = 1'b1;
    pulse_reset(RX);
    wait_edges(RX, 4);
    stream_paused = 1'b0;
    wait_edges(CORE, 2000);
    finish_run();
  end

  // Planted fault: drive an unknown onto the core stop request for eight cycles
  // The request is a core input, so its X must reach core_stop_ack and be caught.
  initial begin
    wait (force_x_at > 0 && edges[CORE] >= force_x_at);
    #1;
    $display("xcheck: %0.2f ns: core_stop_req driven unknown for eight cycles (planted fault)", $realtime);
    core_stop_req = 1'bx;
    wait_edges(CORE, 8);
    #1;
    core_stop_req = 1'b0;
  end

  // Watchdog on simulated time
  initial begin
    #(CORE_PERIOD * (block_wait + 30000) + 20000);
    fail("watchdog: the run did not finish");
    finish_run();
  end

  task automatic finish_run();
    $display("xcheck: cycles rx %0d, core %0d, host %0d, ring %0d", edges[RX], edges[CORE], edges[HOST], edges[RING]);
    $display("xcheck: checked edges rx %0d, core %0d, host %0d, ring %0d", samples[RX], samples[CORE], samples[HOST], samples[RING]);
    $display("xcheck: %0d stream lines, %0d bytes, %0d ring frames, %0d strobed ring bytes out, %0d m_axis words, %0d blocks",
             lines_played, bytes_sent, frames_sent, strobes_seen, words_taken, blocks_taken);
    $display("xcheck: %0d resets alone, %0d stop acknowledges, %0d unknown outputs", resets_applied, stop_acks, unknown_count);
    $display("xcheck: %0d edges with unknown m_axis_tdata or ring_out_data while not valid (not an error)", idle_data_unknown);
    if (samples[CORE] == 0 || samples[HOST] == 0 || samples[RING] == 0)
      fail("a domain was never checked");
    if (strobes_seen == 0)
      fail("ring_out_strobe never rose, so the ring was not exercised");
    if (blocks_taken < need_blocks)
      fail($sformatf("%0d blocks reached m_axis, %0d needed", blocks_taken, need_blocks));
    if (resets_applied != 4)
      fail("not every reset was pulsed alone");
    if (stop_acks < 2)
      fail("the core stops were not both acknowledged");
    if (unknown_count > 0)
      fail($sformatf("%0d unknown output values", unknown_count));
    if (failures == 0)
      $display("XCHECK PASS");
    else
      $display("XCHECK FAIL (%0d)", failures);
    $finish;
  endtask

endmodule
