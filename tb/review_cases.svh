// Directed cases on stalls, resets and ripple hazards

  // ---------------------------------------------------------------------------
  // m_axis rules for blocks closed by a reset

  // Only a closing word carries tuser, and it is zero with tlast. A zero word
  // with tlast and no tuser would close a block that a reset had cut short.
  property user_word_closes;
    @(posedge host_clk) disable iff (!monitors_on || !host_rst_n || host_edges <= 2)
      m_axis_tvalid && m_axis_tuser |-> m_axis_tlast && m_axis_tdata == 32'h0;
  endproperty

  property zero_last_has_user;
    @(posedge host_clk) disable iff (!monitors_on || !host_rst_n || host_edges <= 2)
      m_axis_tvalid && m_axis_tlast && m_axis_tdata == 32'h0 |-> m_axis_tuser;
  endproperty

  user_word_check: assert property (user_word_closes)
    else error($sformatf("m_axis presents tuser with tlast %0b and tdata 0x%08h", m_axis_tlast, m_axis_tdata));

  zero_last_check: assert property (zero_last_has_user)
    else error("m_axis presents a zero word with tlast and without tuser");

  // ---------------------------------------------------------------------------
  // Hold armed by the host's progress through a block

  bit hold_armed = 1'b0;
  bit hold_taken = 1'b0;
  int hold_block = 0;
  int hold_sources = 0;

  task automatic hold_at_source(input int number, input int sources, input int line);
    progress($sformatf("tready to be held low once block 0x%04h has given %0d sources (line %0d)",
                       number, sources, line));
    hold_armed = 1'b1;
    hold_taken = 1'b0;
    hold_block = number;
    hold_sources = sources;
    fork
      begin
        while (hold_armed && !(block_open && block_header == hold_block && block_words >= 8 * hold_sources))
          @(negedge host_clk);
        if (hold_armed) begin
          @(posedge host_clk);
          #0.5;
          tready_hold = 1'b1;
          hold_taken = 1'b1;
          progress($sformatf("tready held low after %0d words of block 0x%04h", block_words, block_header));
        end
      end
    join_none
  endtask

  task automatic release_armed_hold(input int line);
    if (!hold_taken)
      error($sformatf("block 0x%04h had not given %0d sources on m_axis by line %0d", hold_block, hold_sources, line));
    hold_armed = 1'b0;
    progress($sformatf("tready released at line %0d", line));
    #0.5;
    tready_hold = 1'b0;
  endtask

  // ---------------------------------------------------------------------------
  // Core reset inside an rx_clk pause, with tready toggling over pending words

  task automatic toggle_ready(input int cycles);
    repeat (cycles) begin
      @(posedge host_clk);
      #0.5;
      tready_hold = !tready_hold;
    end
    tready_hold = 1'b0;
  endtask

  task automatic pause_core_reset(input int nanoseconds, input int line);
    if (!hold_taken || !block_open)
      error($sformatf("no block waits on m_axis with words pending at the core reset (line %0d)", line));
    hold_armed = 1'b0;
    progress($sformatf("rx_clk pause of %0d ns with a core reset inside it, line %0d, block 0x%04h open after %0d words",
                       nanoseconds, line, block_header, block_words));
    any_core_reset = 1'b1;
    rx_pause_ns = real'(nanoseconds);
    fork
      begin
        int cuts;
        int edges;
        cuts = cut_blocks;

        // wait until rx_clk has stopped, then let words move
        #40;
        edges = rx_edges;
        fork
          toggle_ready(120);
        join_none
        repeat (6) @(posedge host_clk);
        #3;
        fork
          core_reset_event(4);
        join_none
        #1;
        wait (core_rst_n);
        if (rx_edges != edges)
          error("case error: rx_clk ran again before the core reset ended");
        repeat (120) @(posedge host_clk);
        if (cut_blocks == cuts)
          error("the block on m_axis was not closed with a tuser word within 120 host cycles of the core reset");
      end
    join_none
  endtask

  // ---------------------------------------------------------------------------
  // Relock during a core stop, with core_clk restarting after new bytes

  task automatic relock_late(input int restart_cycles, input int line);
    bit acknowledged;
    rx_idle();
    any_core_stop = 1'b1;
    core_lock();
    progress($sformatf("rx reset while core_clk is stopped, restart %0d rx cycles after the release", restart_cycles));
    stop_request(acknowledged);
    if (acknowledged)
      clock_stop();
    rx_reset_inline(4, line);
    fork
      begin
        repeat (restart_cycles) @(posedge rx_clk);
        clock_restart();
        stop_release();
        if (ring_try_lock()) begin
          repeat (64) @(posedge core_clk);
          repeat (4) @(posedge ring_clk);
          ring_accept_probe("after a late restart from a relock");
          ring_unlock();
        end
        core_unlock();
      end
    join_none
  endtask

  // ---------------------------------------------------------------------------
  // Ring reset swept in 10 ns steps across degree-table writes

  bit sweep_go = 1'b0;
  bit sweep_done = 1'b0;
  int sweep_delay = 0;
  int sweep_offset = 0;

  initial begin
    forever begin
      // Sleep on changes, not in a wait, which this simulator polls
      while (!sweep_go)
        @(sweep_go);
      sweep_go = 1'b0;
      @(posedge ring_clk);
      repeat (sweep_delay) @(posedge ring_clk);
      #(sweep_offset);
      ring_reset_pulse(4);
      sweep_done = 1'b1;
    end
  end

  // Even steps rewrite an entry with its own value, so the table that decodes
  // the following block shows any partial or cleared write. Odd steps write a
  // new value, check old-or-new, and restore the entry.
  task automatic ring_reset_fine_sweep(input int line);
    logic [15:0] old_value;
    logic [15:0] value;
    logic [15:0] read_data;
    logic [7:0] status;
    bit whole;
    int entry;
    int step;
    int performed;
    int dropped;
    rx_idle();
    ring_lock();
    progress($sformatf("ring reset sweep in 10 ns steps across degree-table writes, line %0d", line));
    step = 0;
    performed = 0;
    dropped = 0;
    for (int delay = 4; delay <= 8; delay++) begin
      for (int offset = 5; offset < 100; offset += 10) begin
        entry = step * 7 % 39;
        old_value = table_shadow[entry];
        value = step % 2 == 1 ? old_value ^ 16'h5AA5 : old_value;
        sweep_delay = delay;
        sweep_offset = offset;
        sweep_done = 1'b0;
        sweep_go = 1'b1;
        ring_access(1'b1, REG_DEGREE + 7'(entry), value, 0, read_data, status, whole);
        wait (sweep_done);
        ring_first_cycle_probe($sformatf("ring reset %0d cycles and %0d ns into a write", delay, offset));
        reg_read(REG_DEGREE + 7'(entry), read_data);
        if (step % 2 == 1 && read_data == value)
          performed++;
        else if (step % 2 == 1 && read_data == old_value)
          dropped++;
        if (read_data == value)
          table_shadow[entry] = value;
        else if (read_data != old_value)
          error($sformatf("T[%0d] reads 0x%04h after a ring reset %0d cycles and %0d ns into its write, old 0x%04h, new 0x%04h",
                          entry + 1, read_data, delay, offset, old_value, value));
        if (table_shadow[entry] != old_value) begin
          reg_write(REG_DEGREE + 7'(entry), old_value);
          table_shadow[entry] = old_value;
        end
        step++;
      end
    end
    progress($sformatf("ring reset sweep: %0d new-value writes performed, %0d not performed", performed, dropped));
    if (performed == 0 || dropped == 0)
      error("the ring reset sweep did not straddle the point where a write is performed");
    table_read_check("degree table after the fine ring reset sweep");
    ring_unlock();

    // Return 1 ns after an rx_clk edge, as the stream expects. Ring and rx
    // edges coincide every 800 ns, and a return on an rx edge would present
    // the next stream line for two edges.
    @(posedge rx_clk);
    #1;
  endtask

  // ---------------------------------------------------------------------------
  // Host words on demand while tready is held low

  // The output unit reads one word for each word that the host takes from a full
  // output path, so eight words free exactly one slot.
  task automatic host_take_words(input int words, input int nanoseconds, input int line);
    if (!tready_hold)
      error($sformatf("case error: host words at line %0d while tready is not held low", line));
    progress($sformatf("host to take %0d words %0d ns after line %0d", words, nanoseconds, line));
    fork
      begin
        #(nanoseconds);
        tready_credit += words;
      end
    join_none
  endtask

  // ---------------------------------------------------------------------------
  // Hold with a number of words of a block left

  bit end_hold_armed = 1'b0;
  int end_hold_block = 0;
  int end_hold_words = 0;

  task automatic hold_before_end(input int number, input int words, input int line);
    progress($sformatf("tready to be held low with %0d words of block 0x%04h left (line %0d)", words, number, line));
    end_hold_armed = 1'b1;
    end_hold_block = number;
    end_hold_words = words;
  endtask

  // The port monitor calls this after each word that it takes, after tready is driven for the
  // next rising edge, so the hold starts exactly after the word.
  task automatic end_hold_check();
    if (end_hold_armed && block_header == end_hold_block && block_words == 8 * case_k - end_hold_words) begin
      end_hold_armed = 1'b0;
      tready_hold = 1'b1;
      progress($sformatf("tready held low after %0d data words of block 0x%04h", block_words, block_header));
    end
  endtask

  // ---------------------------------------------------------------------------
  // Host reset with a word held on m_axis

  // The held block is lost without a closing word, and the given block must be the first one
  // presented after the release. When the held word is the last of a block, the given block has
  // decoded behind it, and its header must come within 128 host cycles of the release, 64 for the
  // reconnection and 64 after it.
  localparam int PRESENT_LIMIT = 128;
  int lost_headers = 0;

  task automatic host_reset_next(input int number, input bit last_held, input int line);
    int waited;
    logic [31:0] last_word;
    if (!m_axis_tvalid || !tready_hold) begin
      error($sformatf("case error: no word held on m_axis at the host reset of line %0d", line));
    end else if (last_held) begin
      if (!block_open || block_words != 8 * case_k - 1 || !m_axis_tlast) begin
        error($sformatf("case error: the word held at line %0d is not the last word of a block", line));
      end else if (block_entry >= 0) begin
        last_word = expected_words[block_offset[block_entry] + 8 * case_k - 1];
        if (m_axis_tdata != last_word)
          error($sformatf("block 0x%04h: held last word 0x%08h, expected 0x%08h", block_header, m_axis_tdata, last_word));
      end
    end else if (block_open || m_axis_tlast || m_axis_tuser || m_axis_tdata[31:16] != 16'h0000) begin
      error($sformatf("case error: the word 0x%08h held at line %0d is not a block header", m_axis_tdata, line));
    end else begin
      lost_headers++;
    end
    progress($sformatf("host reset at line %0d with word 0x%08h held (tvalid %0b, tlast %0b), block 0x%04h to come first",
                       line, m_axis_tdata, m_axis_tvalid, m_axis_tlast, number));
    host_reset_pulse(4);

    // wait for the first word after the release
    waited = 0;
    while (!m_axis_tvalid && waited < 20000) begin
      @(negedge host_clk);
      waited++;
    end
    if (!m_axis_tvalid) begin
      error($sformatf("block 0x%04h never presented after the host reset of line %0d", number, line));
      return;
    end
    progress($sformatf("m_axis_tvalid rose %0d host cycles after host reset release, word 0x%08h",
                       host_edges, m_axis_tdata));
    if (m_axis_tlast || m_axis_tuser || m_axis_tdata != {16'h0000, 16'(number)})
      error($sformatf("first word after the host reset of line %0d is 0x%08h with tlast %0b and tuser %0b, expected the header of block 0x%04h",
                      line, m_axis_tdata, m_axis_tlast, m_axis_tuser, number));
    else if (last_held && host_edges > PRESENT_LIMIT)
      error($sformatf("block 0x%04h presented %0d host cycles after the host reset of line %0d, limit %0d",
                      number, host_edges, line, PRESENT_LIMIT));
  endtask

  // ---------------------------------------------------------------------------
  // Event codes 10 to 17

  task automatic review_event(input logic [31:0] action, input int line);
    case (action[31:24])
      8'h10: pause_core_reset(int'(action[23:0]), line);
      8'h11: relock_late(int'(action[23:0]), line);
      8'h12: hold_at_source(int'(action[15:0]), int'(action[23:16]), line);
      8'h13: release_armed_hold(line);
      8'h14: ring_reset_fine_sweep(line);
      8'h15: host_take_words(int'(action[23:16]), int'(action[15:0]), line);
      8'h16: hold_before_end(int'(action[15:0]), int'(action[23:16]), line);
      8'h17: begin
        any_host_reset = 1'b1;
        fork
          host_reset_next(int'(action[15:0]), action[16], line);
        join_none
      end
      default: error($sformatf("case error: unknown event 0x%08h at line %0d", action, line));
    endcase
  endtask
