// Scan shift through every chain of the netlist

`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 12;
  localparam int PATTERN_BITS = 32;
  localparam int MAX_CYCLES = 4096;
  localparam int RESET_CYCLES = 4;
  localparam realtime SCAN_PERIOD = 40.0;

  // ports
  logic scan_clk = 1'b0;
  logic rx_rst_n = 1'b0;
  logic core_rst_n = 1'b0;
  logic host_rst_n = 1'b0;
  logic ring_rst_n = 1'b0;
  logic test_mode = 1'b1;
  logic scan_en = 1'b1;
  logic [11:0] scan_in = 12'h000;
  wire [11:0] scan_out;
  wire core_stop_ack;
  wire [31:0] m_axis_tdata;
  wire m_axis_tvalid;
  wire m_axis_tlast;
  wire m_axis_tuser;
  wire [7:0] ring_out_data;
  wire ring_out_strobe;

  // The test controller drives all four clock pins from scan_clk
  fec_decoder dut (
    .rx_clk          (scan_clk),
    .rx_rst_n        (rx_rst_n),
    .rx_data         (8'h00),
    .rx_valid        (1'b0),
    .rx_erasure      (1'b0),
    .core_clk        (scan_clk),
    .core_rst_n      (core_rst_n),
    .core_stop_req   (1'b0),
    .core_stop_ack   (core_stop_ack),
    .host_clk        (scan_clk),
    .host_rst_n      (host_rst_n),
    .m_axis_tdata    (m_axis_tdata),
    .m_axis_tvalid   (m_axis_tvalid),
    .m_axis_tlast    (m_axis_tlast),
    .m_axis_tuser    (m_axis_tuser),
    .m_axis_tready   (1'b0),
    .ring_clk        (scan_clk),
    .ring_rst_n      (ring_rst_n),
    .ring_in_data    (8'h00),
    .ring_in_strobe  (1'b0),
    .ring_out_data   (ring_out_data),
    .ring_out_strobe (ring_out_strobe),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  // Hold scan_clk low until the resets are released
  // Shifting during reset would fill flops that have no reset from their reset neighbours.
  bit clock_running = 1'b0;

  initial begin
    forever begin
      #(SCAN_PERIOD / 2);
      if (clock_running || scan_clk)
        scan_clk = ~scan_clk;
    end
  end

  int shift_cycles = 200;
  int progress_every = 100;

  // Each chain gets a one, then its own pseudo-random bits, then zeros
  logic [PATTERN_BITS:0] pattern [CHAINS];
  logic captured [CHAINS][MAX_CYCLES];

  function automatic logic input_bit(input int chain, input int cycle);
    return cycle <= PATTERN_BITS ? pattern[chain][cycle] : 1'b0;
  endfunction

  initial begin
    logic [15:0] state;
    void'($value$plusargs("cycles=%d", shift_cycles));
    void'($value$plusargs("progress=%d", progress_every));
    if (shift_cycles >= MAX_CYCLES) begin
      $display("SCAN FAIL: %0d shift cycles asked, the bench holds %0d", shift_cycles, MAX_CYCLES);
      $finish;
    end

    // Build the patterns
    for (int chain = 0; chain < CHAINS; chain++) begin
      state = 16'hACE1 ^ (16'(chain) * 16'h1F35);
      pattern[chain][0] = 1'b1;
      for (int j = 1; j <= PATTERN_BITS; j++) begin
        state = {state[14:0], state[15] ^ state[13] ^ state[12] ^ state[10]};
        pattern[chain][j] = state[0];
      end
    end
    $display("scan: test_mode 1, scan_en 1, scan_clk %0.1f ns on every clock pin, %0d shift cycles", SCAN_PERIOD, shift_cycles);

    // Reset every flop through the bypassed synchronisers, then start the clock
    #(RESET_CYCLES * SCAN_PERIOD);
    rx_rst_n = 1'b1;
    core_rst_n = 1'b1;
    host_rst_n = 1'b1;
    ring_rst_n = 1'b1;
    for (int chain = 0; chain < CHAINS; chain++)
      scan_in[chain] = input_bit(chain, 0);
    #(SCAN_PERIOD / 4);
    clock_running = 1'b1;
    $display("scan: resets released with scan_clk stopped, scan_out %b", scan_out);

    // Shift, sampling scan_out half a cycle after each rising edge
    for (int cycle = 1; cycle <= shift_cycles; cycle++) begin
      @(negedge scan_clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        captured[chain][cycle] = scan_out[chain];
        scan_in[chain] = input_bit(chain, cycle);
      end
      if (cycle % progress_every == 0)
        $display("scan: cycle %0d of %0d at %0t", cycle, shift_cycles, $time);
    end

    // Find each chain's length as the first cycle from which the rest of the run is the input
    // The reset values come out ahead of the pattern, so its ones and unknowns are counted
    // against the flops that set or have no reset.
    for (int chain = 0; chain < CHAINS; chain++) begin
      int length;
      int unknown;
      int ones;
      bit same;
      length = 0;
      unknown = 0;
      ones = 0;
      for (int start = 1; start + PATTERN_BITS <= shift_cycles && length == 0; start++) begin
        same = 1'b1;
        for (int cycle = start; cycle <= shift_cycles && same; cycle++)
          if (captured[chain][cycle] !== input_bit(chain, cycle - start))
            same = 1'b0;
        if (same)
          length = start;
      end
      for (int cycle = 1; cycle < (length > 0 ? length : shift_cycles + 1); cycle++) begin
        if (captured[chain][cycle] === 1'b1)
          ones++;
        else if (captured[chain][cycle] !== 1'b0)
          unknown++;
      end
      if (length == 0)
        $display("SCAN CHAIN %0d LENGTH none UNKNOWN %0d ONES %0d RESULT FAIL", chain, unknown, ones);
      else
        $display("SCAN CHAIN %0d LENGTH %0d UNKNOWN %0d ONES %0d RESULT PASS", chain, length, unknown, ones);
    end
    $display("SCAN DONE");
    $finish;
  end

endmodule
