// LT peeling engine
module peeling_engine #(
  parameter int SOURCE_SYMBOLS = 128
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,
  input  logic         scan_en,

  input  logic         pkt_valid,
  output logic         pkt_ready,
  input  logic [15:0]  pkt_block,
  input  logic [15:0]  pkt_seed,
  input  logic [255:0] pkt_payload,
  input  logic         pkt_resync,

  input  logic [623:0] degree_table,

  output logic         blk_valid,
  output logic [15:0]  blk_number,
  input  logic         blk_taken,
  input  logic         blk_done,
  input  logic         blk_abandon,
  input  logic [6:0]   table_source,
  output logic [7:0]   table_slot,
  input  logic         sym_rd_valid,
  input  logic [7:0]   sym_rd_slot,
  input  logic [2:0]   sym_rd_word,
  output logic         sym_rd_grant,
  output logic         sym_rd_data_valid,
  output logic [31:0]  sym_rd_data,
  input  logic         free_valid,
  input  logic [7:0]   free_slot,

  input  logic         hold,
  output logic         quiet,

  output logic         drop_no_slot,
  output logic         drop_list,
  output logic         drop_park,
  output logic         drop_old,
  output logic         blk_decoded,
  output logic         blk_failed,
  output logic         dec_busy,
  output logic         cur_valid,
  output logic [15:0]  cur_block,
  output logic         resync_pending
);

  localparam int SLOTS = 192;
  localparam int SOURCES = 128;
  localparam logic [7:0] K = 8'(SOURCE_SYMBOLS);

  localparam logic [2:0] SLOT_FREE = 3'd0;
  localparam logic [2:0] SLOT_PENDING = 3'd1;
  localparam logic [2:0] SLOT_HOLDING = 3'd2;
  localparam logic [2:0] SLOT_PARKED = 3'd3;
  localparam logic [2:0] SLOT_OUTPUT = 3'd4;

  localparam logic [2:0] INTAKE_IDLE = 3'd0;
  localparam logic [2:0] INTAKE_RULES = 3'd1;
  localparam logic [2:0] INTAKE_LOOP = 3'd2;
  localparam logic [2:0] INTAKE_WRITE = 3'd3;
  localparam logic [2:0] INTAKE_FINISH = 3'd4;
  localparam logic [2:0] INTAKE_PARK = 3'd5;

  localparam logic [1:0] POP_IDLE = 2'd0;
  localparam logic [1:0] POP_READ = 2'd1;
  localparam logic [1:0] POP_CHECK = 2'd2;
  localparam logic [1:0] POP_WALK = 2'd3;

  localparam logic [1:0] OWNER_NONE = 2'd0;
  localparam logic [1:0] OWNER_HEAD = 2'd1;
  localparam logic [1:0] OWNER_PARK = 2'd2;

  // Find the lowest set slot by a tree of two-way priority selects
  // Each tree node sits at the position of its lowest leaf, so a level is a few whole-vector operations.
  // Only position 0 of each plane is used, and the other positions are pruned in synthesis.
  function automatic logic [7:0] first_slot(input logic [SLOTS-1:0] vector);
    logic [SLOTS-1:0] valid;
    logic [SLOTS-1:0] index [8];
    logic [7:0]       result;
    valid = vector;
    for (int level = 0; level < 8; level++) begin
      for (int b = 0; b < level; b++) begin
        index[b] = (valid & index[b]) | (~valid & (index[b] >> (1 << level)));
      end
      index[level] = ~valid;
      valid = valid | (valid >> (1 << level));
    end
    for (int b = 0; b < 8; b++) begin
      result[b] = index[b][0];
    end
    return result;
  endfunction

  // Pick the lowest set source as a one-hot vector
  function automatic logic [SOURCES-1:0] lowest_source(input logic [SOURCES-1:0] vector);
    logic [SOURCES-1:0] prefix;
    prefix = vector;
    for (int step = 1; step < SOURCES; step = step * 2) begin
      prefix = prefix | (prefix << step);
    end
    return vector & ~(prefix << 1);
  endfunction

  // Tell whether two or more bits of a source vector are set, by a tree of pairs
  function automatic logic several_sources(input logic [SOURCES-1:0] vector);
    logic [SOURCES-1:0] any;
    logic [SOURCES-1:0] two;
    any = vector;
    two = '0;
    for (int width = SOURCES / 2; width >= 1; width = width / 2) begin
      for (int i = 0; i < width; i++) begin
        two[i] = two[2 * i] | two[2 * i + 1] | (any[2 * i] & any[2 * i + 1]);
        any[i] = any[2 * i] | any[2 * i + 1];
      end
    end
    return two[0];
  endfunction

  // Encode a one-hot vector
  function automatic logic [7:0][SLOTS-1:0] slot_masks();
    logic [7:0][SLOTS-1:0] masks;
    for (int b = 0; b < 8; b++) begin
      for (int i = 0; i < SLOTS; i++) begin
        masks[b][i] = 1'(i >> b);
      end
    end
    return masks;
  endfunction

  function automatic logic [6:0][SOURCES-1:0] source_masks();
    logic [6:0][SOURCES-1:0] masks;
    for (int b = 0; b < 7; b++) begin
      for (int i = 0; i < SOURCES; i++) begin
        masks[b][i] = 1'(i >> b);
      end
    end
    return masks;
  endfunction

  localparam logic [7:0][SLOTS-1:0] SLOT_MASKS = slot_masks();
  localparam logic [6:0][SOURCES-1:0] SOURCE_MASKS = source_masks();

  function automatic logic [7:0] encode_slot(input logic [SLOTS-1:0] onehot);
    logic [7:0] index;
    for (int b = 0; b < 8; b++) begin
      index[b] = |(onehot & SLOT_MASKS[b]);
    end
    return index;
  endfunction

  function automatic logic [6:0] encode_source(input logic [SOURCES-1:0] onehot);
    logic [6:0] index;
    for (int b = 0; b < 7; b++) begin
      index[b] = |(onehot & SOURCE_MASKS[b]);
    end
    return index;
  endfunction

  function automatic logic [SLOTS-1:0] decode_slot(input logic [7:0] slot);
    return SLOTS'(1) << slot;
  endfunction

  function automatic logic [SOURCES-1:0] decode_source(input logic [6:0] source);
    return SOURCES'(1) << source;
  endfunction

  // Declarations

  // Slot and source fields are kept as bit planes, one bit per slot or source
  logic [2:0][SLOTS-1:0] state_plane;
  logic [5:0][SLOTS-1:0] degree_plane;
  logic [6:0][SLOTS-1:0] index_plane;
  logic [2:0][SLOTS-1:0] seed_plane;
  logic [SLOTS-1:0] pending_vector;
  logic [SLOTS-1:0] holding_vector;
  logic [SLOTS-1:0] output_vector;
  logic [SLOTS-1:0] parked_vector;
  logic [SLOTS-1:0] ripple;

  logic [4:0][SOURCES-1:0] use_plane;
  logic [SOURCES-1:0] recovered;
  logic [SOURCES-1:0] list_full;
  logic [7:0]   recovered_count;

  logic         decode_pending;
  logic         cur_done;
  logic         resync;
  logic         output_table_busy;
  logic         replay_active;
  logic         peel_restart_pending;
  logic         peel_restart;

  logic [SLOTS-1:0] free_vector;
  logic         free_pick_valid;
  logic [7:0]   free_pick;
  logic         ripple_pick_valid;
  logic [7:0]   ripple_pick;
  logic         ripple_any;
  logic         ripple_present;
  logic         park_pick_valid;
  logic [7:0]   park_pick;
  logic [SLOTS-1:0] park_pick_onehot;
  logic         park_seed_valid;
  logic [7:0]   park_seed_slot;
  logic [2:0]   park_seed_high;
  logic [15:0]  park_seed;

  logic [1:0]   generator_owner;
  logic         generator_start;
  logic [15:0]  generator_seed;
  logic         generator_done;
  logic [127:0] generator_sources;
  logic         start_park_draw;
  logic         start_head_draw;
  logic         head_draw_wanted;
  logic         park_draw_wanted;
  logic [7:0]   draw_slot;

  logic [2:0]   intake_state;
  logic         intake_replay;
  logic [7:0]   intake_slot;
  logic [SOURCES-1:0] intake_remaining;
  logic         pick_valid;
  logic [6:0]   pick_source;
  logic [SOURCES-1:0] pick_onehot;
  logic [5:0]   intake_degree;
  logic [6:0]   intake_index;
  logic [2:0]   intake_seed_high;
  logic [31:0]  accumulator [8];
  logic [3:0]   intake_word;
  logic         fold_active [3];
  logic [2:0]   fold_count [3];
  logic [5:0]   fold_slot [3];
  logic [2:0]   fold_word [3];
  logic         fold_capture [3];
  logic [2:0]   fold_capture_word [3];
  logic         fold_data_valid [3];
  logic [2:0]   fold_data_word [3];
  logic [31:0]  fold_data [3];
  logic         folds_idle;

  logic         park_valid;
  logic [15:0]  park_block;

  logic [1:0]   pop_state;
  logic [7:0]   pop_slot;
  logic [5:0]   pop_degree;
  logic         pop_stale;
  logic         pop_one;
  logic [6:0]   pop_source;
  logic [4:0]   walk_length;
  logic [4:0]   walk_entry;
  logic         list_capture;
  logic         entry_valid;
  logic [7:0]   entry_slot;
  logic         buffer_active;
  logic [3:0]   buffer_word;
  logic         buffer_capture;
  logic [2:0]   buffer_capture_word;
  logic [7:0]   buffer_loaded;
  logic [31:0]  buffer [8];

  logic         update_valid;
  logic [SLOTS-1:0] update_onehot;

  logic         out_read_macro_valid;
  logic [1:0]   out_read_macro;

  // SRAM ports
  logic         symbol_csb0 [3];
  logic         symbol_web0 [3];
  logic [8:0]   symbol_addr0 [3];
  logic [31:0]  symbol_din0 [3];
  logic [31:0]  symbol_dout0 [3];
  logic         symbol_csb1 [3];
  logic [8:0]   symbol_addr1 [3];
  logic [31:0]  symbol_dout1 [3];
  logic         edge_csb0 [2];
  logic [9:0]   edge_addr0;
  logic [7:0]   edge_din0;
  logic         edge_csb1 [2];
  logic [9:0]   edge_addr1;
  logic [7:0]   edge_dout1 [2];

  // XOR units
  logic         unit_push [3];
  logic [2:0]   unit_space [3];
  logic         unit_allow;
  logic         unit_contender [3];
  logic         unit_yield [3];
  logic [2:0]   yield_turn;
  logic [3:0]   walk_age;
  logic         walk_early;
  logic         first_write;
  logic         unit_hazard [3];
  logic         unit_read [3];
  logic [8:0]   unit_read_address [3];
  logic         unit_write [3];
  logic [8:0]   unit_write_address [3];
  logic [2:0]   unit_write_word [3];
  logic         unit_done [3];
  logic [5:0]   unit_done_slot [3];
  logic         unit_done_taken [3];
  logic         unit_waiting [3];
  logic         unit_idle [3];
  logic         units_idle;
  logic         unit_flush;

  // Control decisions

  logic         run;
  logic         work;
  logic [15:0]  block_difference;
  logic         same_block;
  logic         newer_block;
  logic         compare_ready;
  logic         park_match;
  logic         head_ready;
  logic         park_ready;
  logic         take_head;
  logic         take_intake;
  logic         take_begin;
  logic         take_park;
  logic         park_accept;
  logic         take_old;
  logic         replay_start;
  logic         replay_take;
  logic         replay_done;
  logic         block_end;
  logic         decode_now;
  logic         block_started;
  logic         rules_go;
  logic         rules_list_full;
  logic         rules_redundant;
  logic         rules_no_slot;
  logic         rules_pass;
  logic         rules_drop_slot;
  logic         slot_wait;
  logic         decide;
  logic         pick_recovered;
  logic         pick_full;
  logic         pick_append;
  logic [SOURCES-1:0] rules_open;
  logic [3:0]   pick_count;
  logic         fold_room;
  logic         fold_lookup_valid;
  logic [6:0]   fold_lookup_source;
  logic         fold_found_valid;
  logic [7:0]   fold_found_slot;
  logic [7:0]   holding_slot;
  logic         intake_write_request;
  logic         intake_write_grant;
  logic         finish_go;
  logic         park_finish;
  logic         intake_busy;
  logic         pop_go;
  logic         commit;
  logic         discard;
  logic [4:0]   commit_length;
  logic         list_issue;
  logic         list_space;
  logic         walk_done;
  logic         buffer_request;
  logic         buffer_grant;
  logic         fold_request [3];
  logic         fold_grant [3];
  logic         out_grant;
  logic [1:0]   update_pick;
  logic         update_load;
  logic [5:0]   update_degree;
  logic [6:0]   update_index;
  logic [5:0]   update_next_degree;
  logic [SOURCES-1:0] commit_onehot;

  assign run = ~hold & ~decode_pending;
  assign ripple_present = |ripple;
  assign work = ripple_any | (pop_state != POP_IDLE);
  assign units_idle = unit_idle[0] & unit_idle[1] & unit_idle[2];

  // Compare block numbers by serial arithmetic, a cycle ahead of the decision
  // The packet at the framer holds still until it is taken, and the current and parked blocks change only
  // when a packet is taken or the replay starts, so the registered result is used only after such a cycle.
  assign block_difference = pkt_block - cur_block;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      compare_ready <= 1'b0;
      same_block <= 1'b0;
      newer_block <= 1'b0;
      park_match <= 1'b0;
    end else begin
      compare_ready <= pkt_valid & ~take_head & ~replay_start;
      same_block <= cur_valid & (block_difference == 16'd0);
      newer_block <= (block_difference != 16'd0) & ~block_difference[15];
      park_match <= ~park_valid | (pkt_block == park_block);
    end
  end

  assign head_ready = (generator_owner == OWNER_HEAD) & generator_done;
  assign park_ready = (generator_owner == OWNER_PARK) & generator_done & park_pick_valid & (draw_slot == park_pick);

  // A slot freed in the previous cycle is not yet in the registered pick, so the packet waits a cycle
  logic pick_behind;
  (* keep *) logic compare_go;
  (* keep *) logic rules_hold;

  assign pick_behind = ~free_pick_valid & (free_vector != '0);
  assign compare_go = compare_ready & ~peel_restart_pending
                    & ~(pick_behind & ~replay_active & (intake_state == INTAKE_IDLE));
  assign rules_hold = block_started | pick_behind | slot_wait;

  // Choose the next packet
  always_comb begin
    take_intake = 1'b0;
    take_begin = 1'b0;
    take_park = 1'b0;
    take_old = 1'b0;
    replay_start = 1'b0;
    replay_take = 1'b0;
    replay_done = 1'b0;
    if (run && intake_state == INTAKE_IDLE) begin
      if (replay_active) begin
        if (pkt_valid && compare_go && same_block) begin
          take_intake = ~cur_done & head_ready;
        end else if (!park_pick_valid) begin
          replay_done = 1'b1;
        end else begin
          replay_take = park_ready;
        end
      end else if (!work && park_valid && !peel_restart_pending) begin
        replay_start = 1'b1;
      end else if (pkt_valid && compare_go) begin
        if (!cur_valid) begin
          take_begin = head_ready;
        end else if (same_block) begin
          take_old = cur_done;
          take_intake = ~cur_done & head_ready;
        end else if (resync || pkt_resync || newer_block) begin
          take_park = work;
          take_begin = ~work & head_ready;
        end else begin
          take_old = 1'b1;
        end
      end
    end
  end

  assign take_head = take_intake | take_begin | take_park | take_old;
  assign pkt_ready = take_head;
  assign block_end = take_begin | replay_start;

  // Park only with a free slot and only packets of one block
  assign park_accept = take_park & free_pick_valid & park_match;

  // Draw neighbours ahead of the intake
  // The lowest parked slot is drawn while the block still peels, so that the replay goes at intake speed.
  // A lower slot parked later, or a packet of the current block at the framer, takes the draw over.
  assign head_draw_wanted = pkt_valid & compare_go
                          & (same_block & ~cur_done
                             | ~replay_active & (~cur_valid | (resync | pkt_resync | newer_block) & ~same_block & ~work));
  assign park_draw_wanted = park_pick_valid & (intake_state != INTAKE_PARK)
                          & ((generator_owner != OWNER_PARK) | (draw_slot != park_pick));
  assign start_park_draw = park_draw_wanted & park_seed_valid & ~head_draw_wanted;
  assign start_head_draw = head_draw_wanted & (generator_owner != OWNER_HEAD) & ~take_head;
  assign generator_start = start_park_draw | start_head_draw;
  assign generator_seed = start_park_draw ? park_seed : pkt_seed;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      generator_owner <= OWNER_NONE;
    end else if (start_park_draw) begin
      generator_owner <= OWNER_PARK;
    end else if (start_head_draw) begin
      generator_owner <= OWNER_HEAD;
    end else if (take_head && generator_owner == OWNER_HEAD) begin
      generator_owner <= OWNER_NONE;
    end else if (replay_take) begin
      generator_owner <= OWNER_NONE;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      draw_slot <= 8'd0;
    end else if (start_park_draw) begin
      draw_slot <= park_seed_slot;
    end
  end

  neighbor_generator #(
    .SOURCE_SYMBOLS (SOURCE_SYMBOLS)
  ) u_generator (
    .clk          (clk),
    .rst_n        (rst_n),
    .degree_table (degree_table),
    .start        (generator_start),
    .seed         (generator_seed),
    .done         (generator_done),
    .sources      (generator_sources)
  );

  // Block state

  assign decode_now = decode_pending & ~output_table_busy & ~unit_write[0] & ~unit_write[1] & ~unit_write[2]
                    & (intake_state != INTAKE_PARK);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cur_valid <= 1'b0;
      cur_block <= 16'd0;
      cur_done <= 1'b0;
      resync <= 1'b1;
      replay_active <= 1'b0;
      decode_pending <= 1'b0;
      output_table_busy <= 1'b0;
      blk_valid <= 1'b0;
      blk_number <= 16'd0;
      recovered_count <= 8'd0;
    end else begin
      if (take_begin) begin
        cur_valid <= 1'b1;
        cur_block <= pkt_block;
        cur_done <= 1'b0;
      end
      if (replay_start) begin
        cur_valid <= 1'b1;
        cur_block <= park_block;
        cur_done <= 1'b0;
      end
      if (take_begin || replay_start || take_intake) begin
        resync <= 1'b0;
      end else if ((take_park || take_old) && pkt_resync) begin
        resync <= 1'b1;
      end
      if (replay_start) begin
        replay_active <= 1'b1;
      end else if (replay_done) begin
        replay_active <= 1'b0;
      end
      if (block_end) begin
        recovered_count <= 8'd0;
      end else if (commit) begin
        recovered_count <= recovered_count + 8'd1;
      end
      if (commit && recovered_count == K - 8'd1) begin
        decode_pending <= 1'b1;
      end
      if (decode_now) begin
        decode_pending <= 1'b0;
        cur_done <= 1'b1;
        recovered_count <= 8'd0;
        output_table_busy <= 1'b1;
        blk_valid <= 1'b1;
        blk_number <= cur_block;
      end else begin
        if (blk_done) begin
          output_table_busy <= 1'b0;
        end
        if (blk_taken || blk_done) begin
          blk_valid <= 1'b0;
        end
      end
    end
  end

  // Parked block
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      park_valid <= 1'b0;
      park_block <= 16'd0;
    end else if (replay_start) begin
      park_valid <= 1'b0;
    end else if (park_accept) begin
      park_valid <= 1'b1;
      park_block <= pkt_block;
    end
  end

  // Intake

  assign intake_busy = (intake_state == INTAKE_LOOP) | (intake_state == INTAKE_WRITE) | (intake_state == INTAKE_FINISH);

  // Check the drop rules while no pop can commit
  // The first packet of a new block waits one cycle, because the free-slot pick is registered and would
  // still see the ended block's slots as taken.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      block_started <= 1'b0;
    end else begin
      block_started <= take_begin;
    end
  end

  assign rules_go = (intake_state == INTAKE_RULES) & ~pop_one & ~decode_pending & ~rules_hold;
  assign list_full = use_plane[4];

  // Apply the drop rules to the open sources
  assign rules_open = intake_remaining & ~recovered;
  assign rules_list_full = |(rules_open & list_full) & several_sources(rules_open);
  assign rules_redundant = ~intake_replay & ~|rules_open;
  assign rules_no_slot = ~intake_replay & ~free_pick_valid;
  assign rules_pass = rules_go & ~rules_list_full & ~rules_redundant & ~rules_no_slot;
  assign rules_drop_slot = rules_go & ~rules_list_full & ~rules_redundant & rules_no_slot;

  // Hold the rules while no slot is free and the block still peels
  // The peel may free a slot, and a drop for want of a slot restarts the peel, so the drop must see the
  // slots of a finished peel. A replay holds back its pops, so a packet taken during it is not held.
  assign slot_wait = ~free_pick_valid & ~intake_replay & ~replay_active & work;

  // Restart the peel once the block has no work after a drop for want of a slot
  // Every pending slot is freed and every use count cleared, which empties the edge lists. Recovered
  // sources keep their holding slots. No packet at the framer is decided until the peel restarts.
  assign peel_restart = peel_restart_pending & run & ~work & ~replay_active & (intake_state == INTAKE_IDLE);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      peel_restart_pending <= 1'b0;
    end else if (peel_restart || decode_now) begin
      peel_restart_pending <= 1'b0;
    end else if (rules_drop_slot) begin
      peel_restart_pending <= 1'b1;
    end
  end

  // Read the picked source's count and state
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      pick_count[b] = |(use_plane[b] & pick_onehot);
    end
  end
  assign pick_recovered = |(recovered & pick_onehot);
  assign pick_full = |(list_full & pick_onehot);

  // Append to open lists with room
  assign pick_append = decide & ~pick_recovered & ~pick_full;

  // Hold back a recovered source while a fold queue could overflow with the lookups in flight
  always_comb begin
    fold_room = 1'b1;
    for (int m = 0; m < 3; m++) begin
      if (fold_count[m] + {2'd0, fold_lookup_valid} + {2'd0, fold_found_valid} > 3'd3) begin
        fold_room = 1'b0;
      end
    end
  end

  // Decide one source a cycle, never in a pop's commit cycle
  assign decide = (intake_state == INTAKE_LOOP) & pick_valid & run & ~pop_one & (~pick_recovered | fold_room);
  assign folds_idle = ~fold_lookup_valid & ~fold_found_valid & ~fold_active[0] & ~fold_active[1] & ~fold_active[2]
                    & ~fold_capture[0] & ~fold_capture[1] & ~fold_capture[2]
                    & ~fold_data_valid[0] & ~fold_data_valid[1] & ~fold_data_valid[2];
  assign intake_write_request = ((intake_state == INTAKE_WRITE) & run & folds_idle | (intake_state == INTAKE_PARK) & ~hold)
                              & ~intake_word[3];
  assign finish_go = (intake_state == INTAKE_FINISH) & ~update_valid & ~decode_pending;
  assign park_finish = (intake_state == INTAKE_PARK) & intake_word[3] & ~update_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      intake_state <= INTAKE_IDLE;
      intake_replay <= 1'b0;
      intake_slot <= 8'd0;
      intake_degree <= 6'd0;
      intake_index <= 7'd0;
      intake_seed_high <= 3'd0;
      intake_word <= 4'd0;
    end else if (decode_now && intake_state != INTAKE_PARK) begin
      intake_state <= INTAKE_IDLE;
    end else begin
      case (intake_state)
        INTAKE_IDLE: begin
          if (take_intake || take_begin) begin
            intake_state <= INTAKE_RULES;
            intake_replay <= 1'b0;
          end
          if (replay_take) begin
            intake_state <= INTAKE_RULES;
            intake_replay <= 1'b1;
            intake_slot <= park_pick;
          end

          // Keep the seed until the payload is written, then store it in the slot's fields
          if (park_accept) begin
            intake_state <= INTAKE_PARK;
            intake_slot <= free_pick;
            intake_degree <= pkt_seed[5:0];
            intake_index <= pkt_seed[12:6];
            intake_seed_high <= pkt_seed[15:13];
            intake_word <= 4'd0;
          end
        end
        INTAKE_RULES: begin
          if (rules_go) begin
            if (rules_pass) begin
              intake_state <= INTAKE_LOOP;
              if (!intake_replay) begin
                intake_slot <= free_pick;
              end
            end else begin
              intake_state <= INTAKE_IDLE;
            end
          end
          intake_degree <= 6'd0;
          intake_index <= 7'd0;
          intake_word <= 4'd0;
        end
        INTAKE_LOOP: begin
          if (!pick_valid && run && !pop_one) begin
            intake_state <= intake_replay ? INTAKE_FINISH : INTAKE_WRITE;
          end
          if (decide && !pick_recovered) begin
            intake_degree <= intake_degree + 6'd1;
            intake_index <= intake_index ^ pick_source;
          end
        end
        INTAKE_WRITE: begin
          if (intake_write_grant) begin
            intake_word <= intake_word + 4'd1;
          end
          if (intake_word[3]) begin
            intake_state <= INTAKE_FINISH;
          end
        end
        INTAKE_FINISH: begin
          if (finish_go) begin
            intake_state <= INTAKE_IDLE;
          end
        end
        INTAKE_PARK: begin
          if (intake_write_grant) begin
            intake_word <= intake_word + 4'd1;
          end
          if (park_finish) begin
            intake_state <= INTAKE_IDLE;
          end
        end
        default: begin
          intake_state <= INTAKE_IDLE;
        end
      endcase
    end
  end

  // Step through the named sources in index order
  logic [SOURCES-1:0] remaining_lowest;
  logic               pick_load;

  assign remaining_lowest = lowest_source(intake_remaining);
  assign pick_load = rules_pass | decide | ((intake_state == INTAKE_LOOP) & ~pick_valid);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      intake_remaining <= '0;
      pick_valid <= 1'b0;
      pick_source <= 7'd0;
      pick_onehot <= '0;
    end else begin
      if (take_intake || take_begin || replay_take) begin
        intake_remaining <= generator_sources;
        pick_valid <= 1'b0;
      end else if (pick_load) begin
        intake_remaining <= intake_remaining & ~remaining_lowest;
        pick_valid <= |intake_remaining;
        pick_source <= encode_source(remaining_lowest);
        pick_onehot <= remaining_lowest;
      end
    end
  end

  // Hold the payload and fold recovered sources into it
  for (genvar w = 0; w < 8; w++) begin : g_accumulator
    logic accumulator_clock;
    logic accumulator_load;
    logic accumulator_fold;
    logic [31:0] fold_value;

    assign accumulator_load = take_intake | take_begin | take_park;
    always_comb begin
      accumulator_fold = 1'b0;
      fold_value = 32'd0;
      for (int m = 0; m < 3; m++) begin
        if (fold_data_valid[m] && fold_data_word[m] == 3'(w)) begin
          accumulator_fold = 1'b1;
          fold_value = fold_value ^ fold_data[m];
        end
      end
    end

    clock_gate u_gate (
      .clk         (clk),
      .enable      (accumulator_load | accumulator_fold),
      .test_enable (scan_en),
      .gated_clk   (accumulator_clock)
    );

    logic [31:0] value;

    always_ff @(posedge accumulator_clock or negedge rst_n) begin
      if (!rst_n) begin
        value <= 32'd0;
      end else if (accumulator_load) begin
        value <= pkt_payload[32*w +: 32];
      end else begin
        value <= value ^ fold_value;
      end
    end

    assign accumulator[w] = value;
  end

  // Look up the holding slot of a recovered source in two registered steps
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fold_lookup_valid <= 1'b0;
      fold_lookup_source <= 7'd0;
      fold_found_valid <= 1'b0;
      fold_found_slot <= 8'd0;
    end else if (decode_now) begin
      fold_lookup_valid <= 1'b0;
      fold_found_valid <= 1'b0;
    end else begin
      fold_lookup_valid <= decide & pick_recovered;
      if (decide && pick_recovered) begin
        fold_lookup_source <= pick_source;
      end
      fold_found_valid <= fold_lookup_valid;
      if (fold_lookup_valid) begin
        fold_found_slot <= holding_slot;
      end
    end
  end

  // Fold recovered sources, one engine and a queue of four for each symbol SRAM
  for (genvar m = 0; m < 3; m++) begin : g_fold
    logic [5:0] queue [4];
    logic [1:0] queue_head;
    logic [1:0] queue_tail;
    logic       push;
    logic       pop;

    assign push = fold_found_valid & (fold_found_slot[7:6] == 2'(m));
    assign pop = fold_grant[m] & (fold_word[m] == 3'd7);
    assign fold_active[m] = fold_count[m] != 3'd0;
    assign fold_slot[m] = queue[queue_head];
    assign fold_request[m] = fold_active[m] & run;

    for (genvar i = 0; i < 4; i++) begin : g_queue
      logic       queue_clock;
      logic [5:0] slot;

      clock_gate u_gate (
        .clk         (clk),
        .enable      (push && queue_tail == 2'(i)),
        .test_enable (scan_en),
        .gated_clk   (queue_clock)
      );

      always_ff @(posedge queue_clock or negedge rst_n) begin
        if (!rst_n) begin
          slot <= 6'd0;
        end else begin
          slot <= fold_found_slot[5:0];
        end
      end

      assign queue[i] = slot;
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        fold_count[m] <= 3'd0;
        fold_word[m] <= 3'd0;
        queue_head <= 2'd0;
        queue_tail <= 2'd0;
      end else if (decode_now) begin
        fold_count[m] <= 3'd0;
        fold_word[m] <= 3'd0;
        queue_head <= 2'd0;
        queue_tail <= 2'd0;
      end else begin
        if (push) begin
          queue_tail <= queue_tail + 2'd1;
        end
        if (pop) begin
          queue_head <= queue_head + 2'd1;
        end
        fold_count[m] <= fold_count[m] + {2'd0, push} - {2'd0, pop};
        if (fold_grant[m]) begin
          fold_word[m] <= fold_word[m] + 3'd1;
        end
      end
    end

    // Capture each read a cycle after issue, and XOR it in the next
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        fold_capture[m] <= 1'b0;
        fold_capture_word[m] <= 3'd0;
        fold_data_valid[m] <= 1'b0;
        fold_data_word[m] <= 3'd0;
        fold_data[m] <= 32'd0;
      end else begin
        fold_capture[m] <= fold_grant[m];
        if (fold_grant[m]) begin
          fold_capture_word[m] <= fold_word[m];
        end
        fold_data_valid[m] <= fold_capture[m];
        if (fold_capture[m]) begin
          fold_data_word[m] <= fold_capture_word[m];
          fold_data[m] <= symbol_dout1[m];
        end
      end
    end
  end

  // Count source uses and mark recovered sources
  assign commit_onehot = decode_source(pop_source);

  // Increment the picked source's count plane by plane, with the carry as a vector
  logic [4:0][SOURCES-1:0] use_next;

  always_comb begin
    logic [SOURCES-1:0] carry;
    carry = {SOURCES{pick_append}} & pick_onehot;
    for (int b = 0; b < 5; b++) begin
      use_next[b] = use_plane[b] ^ carry;
      carry = carry & use_plane[b];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      use_plane <= '0;
      recovered <= '0;
    end else if (block_end || decode_now) begin
      use_plane <= '0;
      recovered <= '0;
    end else begin
      for (int b = 0; b < 5; b++) begin
        use_plane[b] <= use_next[b] & ~{SOURCES{peel_restart}};
      end
      if (commit) begin
        recovered <= recovered | commit_onehot;
      end
    end
  end

  // Find a source's slot by its remaining index
  // A holding or output slot keeps the index of its source, and each source has at most one slot
  // in each of the two states, so a match on the index replaces a source-to-slot table.
  logic [SLOTS-1:0] holding_match;
  logic [SLOTS-1:0] output_match;

  always_comb begin
    holding_match = holding_vector;
    output_match = output_vector;
    for (int b = 0; b < 7; b++) begin
      holding_match = holding_match & ~(index_plane[b] ^ {SLOTS{fold_lookup_source[b]}});
      output_match = output_match & ~(index_plane[b] ^ {SLOTS{table_source[b]}});
    end
  end

  assign holding_slot = encode_slot(holding_match);
  assign table_slot = encode_slot(output_match);

  // Pop and walk

  assign pop_go = (pop_state == POP_IDLE) & ripple_pick_valid & run & ~replay_active
                & cur_valid & ~cur_done;
  // Discard a stale slot of degree one
  // A slot taken past a full list is in no list, so the walk that recovers its source elsewhere leaves
  // it at degree one. Its own pop must not recover the source again. Intake decisions wait in every
  // check cycle of degree one, so the recovered lookup stays off their paths.
  assign pop_one = (pop_state == POP_CHECK) & (pop_degree == 6'd1) & ~decode_pending;
  assign pop_stale = (pop_degree == 6'd1) & |(recovered & commit_onehot);
  assign commit = pop_one & ~pop_stale;
  assign discard = (pop_state == POP_CHECK) & ((pop_degree != 6'd1) | pop_stale) & ~decode_pending;
  always_comb begin
    for (int b = 0; b < 5; b++) begin
      commit_length[b] = use_plane[b][pop_source];
    end
  end

  logic [SLOTS-1:0] pick_slot_onehot;

  assign pick_slot_onehot = decode_slot(ripple_pick);

  // Issue list reads only while every queue can take what is in flight
  assign list_space = (unit_space[0] > {2'd0, list_capture} + {2'd0, entry_valid})
                    & (unit_space[1] > {2'd0, list_capture} + {2'd0, entry_valid})
                    & (unit_space[2] > {2'd0, list_capture} + {2'd0, entry_valid});
  assign list_issue = run & list_space
                    & (commit | (pop_state == POP_WALK) & (walk_entry != walk_length));
  assign walk_done = (pop_state == POP_WALK) & (walk_entry == walk_length) & ~list_capture & ~entry_valid
                   & units_idle & ~update_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pop_state <= POP_IDLE;
      pop_slot <= 8'd0;
      pop_degree <= 6'd0;
      pop_source <= 7'd0;
      walk_length <= 5'd0;
      walk_entry <= 5'd0;
    end else if (decode_now) begin
      pop_state <= POP_IDLE;
    end else begin
      case (pop_state)
        POP_IDLE: begin
          if (pop_go) begin
            pop_state <= POP_READ;
            pop_slot <= ripple_pick;
            walk_entry <= 5'd0;
          end
        end
        POP_READ: begin
          pop_state <= POP_CHECK;
          pop_degree <= update_degree;
          pop_source <= update_index;
        end
        POP_CHECK: begin
          if (commit) begin
            pop_state <= POP_WALK;
            walk_length <= commit_length;
          end
          if (discard) begin
            pop_state <= POP_IDLE;
          end
        end
        POP_WALK: begin
          if (walk_done) begin
            pop_state <= POP_IDLE;
          end
        end
      endcase
      if (list_issue) begin
        walk_entry <= walk_entry + 5'd1;
      end
    end
  end

  // Capture list entries and route them to the XOR units
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      list_capture <= 1'b0;
      entry_valid <= 1'b0;
      entry_slot <= 8'd0;
    end else if (decode_now) begin
      list_capture <= 1'b0;
      entry_valid <= 1'b0;
    end else begin
      list_capture <= list_issue;
      entry_valid <= list_capture;
      if (list_capture) begin
        entry_slot <= edge_dout1[pop_source[6]];
      end
    end
  end

  // Load the popped symbol into the buffer
  // No buffer read starts in a pop's first cycle, so the capture of the previous pop's last read is dropped.
  assign buffer_request = buffer_active & ~buffer_word[3] & run & ~pop_go;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      buffer_active <= 1'b0;
      buffer_word <= 4'd0;
      buffer_capture <= 1'b0;
      buffer_capture_word <= 3'd0;
      buffer_loaded <= 8'd0;
    end else begin
      buffer_capture <= buffer_grant;
      if (buffer_grant) begin
        buffer_capture_word <= buffer_word[2:0];
      end
      if (pop_go) begin
        buffer_active <= 1'b1;
        buffer_word <= 4'd0;
        buffer_loaded <= 8'd0;
      end else begin
        if (discard || decode_now) begin
          buffer_active <= 1'b0;
        end
        if (buffer_grant) begin
          buffer_word <= buffer_word + 4'd1;
        end
        if (buffer_capture) begin
          buffer_loaded[buffer_capture_word] <= 1'b1;
        end
      end
    end
  end

  for (genvar w = 0; w < 8; w++) begin : g_buffer
    logic buffer_clock;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (buffer_capture && buffer_capture_word == 3'(w)),
      .test_enable (scan_en),
      .gated_clk   (buffer_clock)
    );

    logic [31:0] value;

    always_ff @(posedge buffer_clock or negedge rst_n) begin
      if (!rst_n) begin
        value <= 32'd0;
      end else begin
        value <= symbol_dout1[pop_slot[7:6]];
      end
    end

    assign buffer[w] = value;
  end

  // Run one XOR unit for each symbol SRAM
  assign unit_allow = run & (pop_state == POP_WALK);

  // Share each SRAM with the intake and the output unit after a walk's first target
  assign walk_early = walk_age != 4'd15;
  assign first_write = unit_write[0] | unit_write[1] | unit_write[2];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      walk_age <= 4'd15;
      yield_turn <= 3'd0;
    end else begin
      if (pop_go) begin
        walk_age <= 4'd0;
      end else if (first_write) begin
        walk_age <= 4'd15;
      end else if (walk_early) begin
        walk_age <= walk_age + 4'd1;
      end
      for (int m = 0; m < 3; m++) begin
        if (unit_contender[m] && !walk_early) begin
          yield_turn[m] <= ~yield_turn[m];
        end
      end
    end
  end

  // A unit that yields a read leaves port 1 free now and port 0 free in the next cycle
  always_comb begin
    for (int m = 0; m < 3; m++) begin
      unit_contender[m] = fold_request[m]
                        | (intake_write_request & (intake_slot[7:6] == 2'(m)))
                        | (sym_rd_valid & ~hold & (sym_rd_slot[7:6] == 2'(m)));
      unit_yield[m] = (fold_request[m] | (intake_write_request & (intake_slot[7:6] == 2'(m)))
                       | unit_contender[m] & yield_turn[m]) & ~walk_early;
    end
  end
  assign unit_flush = decode_now;

  for (genvar m = 0; m < 3; m++) begin : g_unit
    assign unit_push[m] = entry_valid & (entry_slot != pop_slot) & (entry_slot[7:6] == 2'(m));
    assign unit_hazard[m] = intake_busy & (intake_slot[7:6] == 2'(m));

    xor_unit #(
      .DEPTH (4)
    ) u_unit (
      .clk           (clk),
      .rst_n         (rst_n),
      .scan_en       (scan_en),
      .flush         (unit_flush),
      .push          (unit_push[m]),
      .push_slot     (entry_slot[5:0]),
      .space         (unit_space[m]),
      .allow         (unit_allow & ~unit_yield[m]),
      .hazard_valid  (unit_hazard[m]),
      .hazard_slot   (intake_slot[5:0]),
      .buffer_loaded (buffer_loaded),
      .read_issue    (unit_read[m]),
      .read_address  (unit_read_address[m]),
      .write_valid   (unit_write[m]),
      .write_address (unit_write_address[m]),
      .write_word    (unit_write_word[m]),
      .done_valid    (unit_done[m]),
      .done_slot     (unit_done_slot[m]),
      .done_taken    (unit_done_taken[m]),
      .waiting       (unit_waiting[m]),
      .idle          (unit_idle[m])
    );
  end

  // Apply finished targets to the degree counters, one a cycle
  always_comb begin
    update_pick = 2'd0;
    update_load = 1'b0;
    for (int m = 2; m >= 0; m--) begin
      if (unit_done[m]) begin
        update_pick = 2'(m);
        update_load = 1'b1;
      end
    end
    for (int m = 0; m < 3; m++) begin
      unit_done_taken[m] = update_load & (update_pick == 2'(m));
    end
  end

  // Select the lowest parked slot whenever no target or pop needs the select, to read its seed
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      update_valid <= 1'b0;
      update_onehot <= '0;
      park_seed_valid <= 1'b0;
      park_seed_slot <= 8'd0;
    end else if (decode_now) begin
      update_valid <= 1'b0;
      update_onehot <= '0;
      park_seed_valid <= 1'b0;
    end else begin
      update_valid <= update_load;
      if (update_load) begin
        update_onehot <= decode_slot({update_pick, unit_done_slot[update_pick]});
      end else if (pop_go) begin
        update_onehot <= pick_slot_onehot;
      end else begin
        update_onehot <= park_pick_onehot;
      end
      park_seed_valid <= ~update_load & ~pop_go & park_pick_valid;
      park_seed_slot <= park_pick;
    end
  end

  // Read a slot's degree and index as an AND-OR of the one-hot select
  // A pop selects its slot here too, in the cycle after it takes the ripple entry, since it starts only
  // after the previous walk has finished.
  always_comb begin
    for (int b = 0; b < 6; b++) begin
      update_degree[b] = |(degree_plane[b] & update_onehot);
    end
    for (int b = 0; b < 7; b++) begin
      update_index[b] = |(index_plane[b] & update_onehot);
    end
    for (int b = 0; b < 3; b++) begin
      park_seed_high[b] = |(seed_plane[b] & update_onehot);
    end
  end

  assign park_seed = {park_seed_high, update_index, update_degree};

  assign update_next_degree = update_degree - 6'd1;

  // Slot fields

  logic [SLOTS-1:0] intake_onehot;
  logic [SLOTS-1:0] alloc_onehot;
  logic [SLOTS-1:0] pop_onehot;
  logic [SLOTS-1:0] output_free_onehot;
  logic [SLOTS-1:0] set_free;
  logic [SLOTS-1:0] set_pending;
  logic [SLOTS-1:0] set_parked;
  logic [SLOTS-1:0] set_holding;
  logic [SLOTS-1:0] set_ripple;
  logic [SLOTS-1:0] write_fields;
  logic [5:0]       field_degree;
  logic [6:0]       field_index;
  logic             update_to_one;
  logic             update_to_zero;

  assign intake_onehot = decode_slot(intake_slot);
  assign alloc_onehot = decode_slot(free_pick);
  assign pop_onehot = decode_slot(pop_slot);
  assign park_pick_onehot = decode_slot(park_pick);
  assign output_free_onehot = free_valid ? decode_slot(free_slot) : '0;
  assign update_to_one = update_valid & (update_next_degree == 6'd1);
  assign update_to_zero = update_valid & (update_next_degree == 6'd0);

  assign set_free = ({SLOTS{rules_go & rules_list_full & intake_replay}} & intake_onehot)
                  | ({SLOTS{discard && (pop_degree == 6'd0 || pop_stale)}} & pop_onehot)
                  | ({SLOTS{update_to_zero}} & update_onehot & ~ripple)
                  | ({SLOTS{finish_go && intake_degree == 6'd0}} & intake_onehot)
                  | output_free_onehot;
  assign set_pending = ({SLOTS{rules_pass & ~intake_replay}} & alloc_onehot)
                     | ({SLOTS{replay_take}} & park_pick_onehot);
  assign set_parked = {SLOTS{park_accept}} & alloc_onehot;
  assign set_holding = {SLOTS{commit}} & pop_onehot;
  assign set_ripple = ({SLOTS{update_to_one}} & update_onehot)
                    | ({SLOTS{finish_go && intake_degree == 6'd1}} & intake_onehot);
  assign write_fields = ({SLOTS{update_valid}} & update_onehot) | ({SLOTS{finish_go | park_finish}} & intake_onehot);
  assign field_degree = update_valid ? update_next_degree : intake_degree;
  assign field_index = update_valid ? (update_index ^ pop_source) : intake_index;

  // Write degree, index and seed fields through one clock gate for each group of 16 slots
  // A parked slot keeps its seed in all three, so the seed plane is meaningful only in parked slots and
  // takes whatever the other writes bring.
  for (genvar g = 0; g < SLOTS / 16; g++) begin : g_fields
    logic        field_clock;
    logic [15:0] select;

    assign select = write_fields[16*g +: 16];

    clock_gate u_gate (
      .clk         (clk),
      .enable      (|select),
      .test_enable (scan_en),
      .gated_clk   (field_clock)
    );

    logic [5:0][15:0] degree;
    logic [6:0][15:0] index;
    logic [2:0][15:0] seed;

    always_ff @(posedge field_clock or negedge rst_n) begin
      if (!rst_n) begin
        degree <= '0;
        index <= '0;
        seed <= '0;
      end else begin
        for (int b = 0; b < 6; b++) begin
          degree[b] <= (degree[b] & ~select) | ({16{field_degree[b]}} & select);
        end
        for (int b = 0; b < 7; b++) begin
          index[b] <= (index[b] & ~select) | ({16{field_index[b]}} & select);
        end
        for (int b = 0; b < 3; b++) begin
          seed[b] <= (seed[b] & ~select) | ({16{intake_seed_high[b]}} & select);
        end
      end
    end

    for (genvar b = 0; b < 6; b++) begin : g_degree
      assign degree_plane[b][16*g +: 16] = degree[b];
    end
    for (genvar b = 0; b < 7; b++) begin : g_index
      assign index_plane[b][16*g +: 16] = index[b];
    end
    for (genvar b = 0; b < 3; b++) begin : g_seed
      assign seed_plane[b][16*g +: 16] = seed[b];
    end
  end

  // Decode slot states
  assign free_vector = ~state_plane[2] & ~state_plane[1] & ~state_plane[0];
  assign pending_vector = ~state_plane[2] & ~state_plane[1] & state_plane[0];
  assign holding_vector = ~state_plane[2] & state_plane[1] & ~state_plane[0];
  assign output_vector = state_plane[2] & ~state_plane[1] & ~state_plane[0];
  assign parked_vector = ~state_plane[2] & state_plane[1] & state_plane[0];

  // Apply the state changes in order, so that the last one that applies to a slot wins
  logic [2:0][SLOTS-1:0] state_next;

  always_comb begin
    logic [SLOTS-1:0] to_free_first;
    logic [SLOTS-1:0] to_output;
    logic [SLOTS-1:0] to_free_last;
    to_free_first = ({SLOTS{block_end}} & (pending_vector | holding_vector))
                  | ({SLOTS{decode_now | peel_restart}} & pending_vector);
    to_output = {SLOTS{decode_now}} & holding_vector;
    to_free_last = ({SLOTS{blk_done & blk_abandon}} & output_vector) | set_free;
    state_next = state_plane;
    for (int b = 0; b < 3; b++) begin
      state_next[b] = state_next[b] & ~to_free_first;
      state_next[b] = (state_next[b] & ~to_output) | ({SLOTS{SLOT_OUTPUT[b]}} & to_output);
      state_next[b] = state_next[b] & ~to_free_last;
      state_next[b] = (state_next[b] & ~set_pending) | ({SLOTS{SLOT_PENDING[b]}} & set_pending);
      state_next[b] = (state_next[b] & ~set_parked) | ({SLOTS{SLOT_PARKED[b]}} & set_parked);
      state_next[b] = (state_next[b] & ~set_holding) | ({SLOTS{SLOT_HOLDING[b]}} & set_holding);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state_plane <= '0;
    end else begin
      state_plane <= state_next;
    end
  end

  // Keep the ripple and its pick

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ripple <= '0;
      ripple_any <= 1'b0;
      ripple_pick_valid <= 1'b0;
      ripple_pick <= 8'd0;
      free_pick_valid <= 1'b0;
      free_pick <= 8'd0;
      park_pick_valid <= 1'b0;
      park_pick <= 8'd0;
    end else begin
      if (block_end || decode_now) begin
        ripple <= '0;
      end else begin
        ripple <= (ripple | set_ripple) & ~({SLOTS{pop_go}} & pick_slot_onehot);
      end

      // Flag ripple entries from the register and the entries set now, so the flag is never late.
      // It stays up for a cycle after the last pop, while the pop itself still counts as work.
      ripple_any <= ~block_end & ~decode_now
                  & (ripple_present | update_to_one | (finish_go & (intake_degree == 6'd1)));
      ripple_pick_valid <= ripple_present & ~pop_go & ~block_end & ~decode_now;
      ripple_pick <= first_slot(ripple);
      free_pick_valid <= |free_vector & ~rules_pass & ~park_accept;
      free_pick <= first_slot(free_vector);
      park_pick_valid <= |parked_vector & ~replay_take;
      park_pick <= first_slot(parked_vector);
    end
  end

  // SRAM ports

  always_comb begin
    buffer_grant = 1'b0;
    intake_write_grant = 1'b0;
    out_grant = 1'b0;
    edge_addr0 = {pick_source[5:0], pick_count};
    edge_din0 = intake_slot;
    edge_addr1 = {pop_source[5:0], walk_entry[3:0]};
    for (int e = 0; e < 2; e++) begin
      edge_csb0[e] = ~(pick_append & (pick_source[6] == 1'(e)));
      edge_csb1[e] = ~(list_issue & (pop_source[6] == 1'(e)));
    end
    for (int m = 0; m < 3; m++) begin
      fold_grant[m] = 1'b0;
      symbol_csb1[m] = 1'b1;
      symbol_addr1[m] = unit_read_address[m];
      if (unit_read[m]) begin
        symbol_csb1[m] = 1'b0;
      end else if (buffer_request && pop_slot[7:6] == 2'(m)) begin
        symbol_csb1[m] = 1'b0;
        symbol_addr1[m] = {pop_slot[5:0], buffer_word[2:0]};
        buffer_grant = 1'b1;
      end else if (fold_request[m]) begin
        symbol_csb1[m] = 1'b0;
        symbol_addr1[m] = {fold_slot[m], fold_word[m]};
        fold_grant[m] = 1'b1;
      end
      symbol_csb0[m] = 1'b1;
      symbol_web0[m] = 1'b1;
      symbol_addr0[m] = unit_write_address[m];
      symbol_din0[m] = symbol_dout1[m] ^ buffer[unit_write_word[m]];
      if (unit_write[m]) begin
        symbol_csb0[m] = 1'b0;
        symbol_web0[m] = 1'b0;
      end else if (intake_write_request && intake_slot[7:6] == 2'(m)) begin
        symbol_csb0[m] = 1'b0;
        symbol_web0[m] = 1'b0;
        symbol_addr0[m] = {intake_slot[5:0], intake_word[2:0]};
        symbol_din0[m] = accumulator[intake_word[2:0]];
        intake_write_grant = 1'b1;
      end else if (sym_rd_valid && !hold && sym_rd_slot[7:6] == 2'(m)) begin
        symbol_csb0[m] = 1'b0;
        symbol_addr0[m] = {sym_rd_slot[5:0], sym_rd_word};
        out_grant = 1'b1;
      end
    end
  end

  assign sym_rd_grant = out_grant;

  for (genvar m = 0; m < 3; m++) begin : g_symbol
    sram_512x32 u_symbol (
      .clk       (clk),
      .test_mode (test_mode),
      .csb0      (symbol_csb0[m]),
      .web0      (symbol_web0[m]),
      .wmask0    (4'hF),
      .addr0     (symbol_addr0[m]),
      .din0      (symbol_din0[m]),
      .dout0     (symbol_dout0[m]),
      .csb1      (symbol_csb1[m]),
      .addr1     (symbol_addr1[m]),
      .dout1     (symbol_dout1[m])
    );
  end

  // Port 0 of the edge lists only writes
  for (genvar e = 0; e < 2; e++) begin : g_edge
    /* verilator lint_off UNUSEDSIGNAL */
    logic [7:0] edge_dout0;
    /* verilator lint_on UNUSEDSIGNAL */

    sram_1024x8 u_edge (
      .clk       (clk),
      .test_mode (test_mode),
      .csb0      (edge_csb0[e]),
      .web0      (1'b0),
      .wmask0    (1'b1),
      .addr0     (edge_addr0),
      .din0      (edge_din0),
      .dout0     (edge_dout0),
      .csb1      (edge_csb1[e]),
      .addr1     (edge_addr1),
      .dout1     (edge_dout1[e])
    );
  end

  // Return output reads a cycle after the grant
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_read_macro_valid <= 1'b0;
      out_read_macro <= 2'd0;
    end else begin
      out_read_macro_valid <= out_grant;
      if (out_grant) begin
        out_read_macro <= sym_rd_slot[7:6];
      end
    end
  end

  assign sym_rd_data_valid = out_read_macro_valid;
  assign sym_rd_data = symbol_dout0[out_read_macro];

  // Events and status

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drop_no_slot <= 1'b0;
      drop_list <= 1'b0;
      drop_park <= 1'b0;
      drop_old <= 1'b0;
      blk_decoded <= 1'b0;
      blk_failed <= 1'b0;
    end else begin
      drop_no_slot <= rules_drop_slot;
      drop_list <= rules_go & rules_list_full;
      drop_park <= take_park & ~park_accept;
      drop_old <= take_old | (rules_go & ~rules_list_full & rules_redundant);
      blk_decoded <= decode_now;
      blk_failed <= block_end & cur_valid & ~cur_done;
    end
  end

  assign dec_busy = pkt_valid | (intake_state != INTAKE_IDLE) | work | replay_active | park_valid
                  | decode_pending | peel_restart_pending;
  assign quiet = ~unit_write[0] & ~unit_write[1] & ~unit_write[2] & ~buffer_capture
               & ~fold_capture[0] & ~fold_capture[1] & ~fold_capture[2]
               & ~list_capture & ~out_read_macro_valid;
  assign resync_pending = resync;

  // Track the first XORed word of each pop for its bound
  logic [2:0] pop_age;
  logic [4:0] list_capture_entry;
  logic [4:0] entry_index;
  logic       early_target;
  logic       walk_written;
  logic       bound_exempt;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pop_age <= 3'd0;
      list_capture_entry <= 5'd0;
      entry_index <= 5'd0;
      early_target <= 1'b0;
      walk_written <= 1'b0;
      bound_exempt <= 1'b0;
    end else begin
      list_capture_entry <= walk_entry;
      entry_index <= list_capture_entry;
      if (pop_go) begin
        pop_age <= 3'd1;
        early_target <= 1'b0;
        walk_written <= 1'b0;
        bound_exempt <= 1'b0;
      end else begin
        if (pop_age != 3'd7) begin
          pop_age <= pop_age + 3'd1;
        end
        if (entry_valid && entry_slot != pop_slot && entry_index < 5'd2) begin
          early_target <= 1'b1;
        end
        if (first_write) begin
          walk_written <= 1'b1;
        end
        if (hold || discard || decode_pending || unit_waiting[0] || unit_waiting[1] || unit_waiting[2]) begin
          bound_exempt <= 1'b1;
        end
      end
    end
  end

  // Remember whether a slot was free, as the registered free-slot pick saw it
  logic free_seen;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      free_seen <= 1'b0;
    end else begin
      free_seen <= free_vector != '0;
    end
  end

  // Remember a wait for the free-slot pick
  logic pick_waited;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pick_waited <= 1'b0;
    end else begin
      pick_waited <= pick_behind;
    end
  end

  // Allow a cancelled fold at a block end
  // A decode cancels the intake, but a fold read captured in the decode cycle still reaches the accumulator in
  // the next cycle, when blk_decoded is high. It is harmless because the next packet taken loads the
  // accumulator whole and a replay does not use it.
  logic folds_settled;

  assign folds_settled = folds_idle
                       | blk_decoded & ~fold_lookup_valid & ~fold_found_valid
                         & ~fold_active[0] & ~fold_active[1] & ~fold_active[2]
                         & ~fold_capture[0] & ~fold_capture[1] & ~fold_capture[2];

  // Count the cycles that an output read waits for its port
  logic [5:0] out_wait;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_wait <= 6'd0;
    end else if (!sym_rd_valid || hold || out_grant) begin
      out_wait <= 6'd0;
    end else if (out_wait != 6'd63) begin
      out_wait <= out_wait + 6'd1;
    end
  end

  // Write the first XORed word within 7 cycles of the pop
  /* verilator lint_off SYNCASYNCNET */
  first_word_bound : assert property (@(posedge clk) disable iff (!rst_n)
    !(pop_age == 3'd7 && early_target && !walk_written && !bound_exempt && !hold) || first_write);

  // Grant an output read within 12 cycles
  // An intake write holds the port for 8 cycles, and a contending XOR unit yields every other
  // read once its walk has written a first word, so 12 cycles leave a margin.
  out_read_bound : assert property (@(posedge clk) disable iff (!rst_n)
    out_wait <= 6'd12);

  // Pop a pending ripple slot, allocate free slots, free output slots
  pop_from_ripple : assert property (@(posedge clk) disable iff (!rst_n)
    !pop_go || (ripple[ripple_pick] && pending_vector[ripple_pick]));
  allocate_free : assert property (@(posedge clk) disable iff (!rst_n)
    !((rules_pass && !intake_replay) || park_accept) || free_vector[free_pick]);
  free_output_only : assert property (@(posedge clk) disable iff (!rst_n)
    !free_valid || output_vector[free_slot]);

  // Park packets of one block, and drop one only with no slot free or for another block
  park_one_block : assert property (@(posedge clk) disable iff (!rst_n)
    !park_accept || !park_valid || pkt_block == park_block);
  park_drop_cause : assert property (@(posedge clk) disable iff (!rst_n)
    !(take_park && !park_accept) || !free_seen || (park_valid && pkt_block != park_block));
  parked_owned : assert property (@(posedge clk) disable iff (!rst_n)
    parked_vector == '0 || park_valid || replay_active);

  // Drop for want of a slot only while no slot is free, and wait for the pick one cycle at most
  park_drop_full : assert property (@(posedge clk) disable iff (!rst_n)
    !(take_park && !park_accept) || free_vector == '0 || (park_valid && pkt_block != park_block));
  no_slot_drop_full : assert property (@(posedge clk) disable iff (!rst_n)
    !rules_drop_slot || free_vector == '0);

  // Drop for want of a slot outside a replay only once the peel is done
  no_slot_drop_idle : assert property (@(posedge clk) disable iff (!rst_n)
    !rules_drop_slot || replay_active || !work);

  // Restart the peel only with no work, decide no framer packet while a restart waits, and never
  // leave one waiting at a block end
  peel_restart_idle : assert property (@(posedge clk) disable iff (!rst_n)
    !peel_restart || (pop_state == POP_IDLE && intake_state == INTAKE_IDLE && ripple == '0 && !replay_active
                    && folds_idle && units_idle && !update_valid && !list_capture && !entry_valid));
  peel_restart_holds_framer : assert property (@(posedge clk) disable iff (!rst_n)
    !peel_restart_pending || (!take_head && !replay_start));
  peel_restart_before_end : assert property (@(posedge clk) disable iff (!rst_n)
    !block_end || !peel_restart_pending);
  pick_wait_once : assert property (@(posedge clk) disable iff (!rst_n)
    !(pick_waited && pick_behind));

  // Replay the lowest parked slot first, and pop only once no slot of the new block is parked
  replay_lowest : assert property (@(posedge clk) disable iff (!rst_n)
    !replay_take || (parked_vector[park_pick] && (parked_vector & ~({SLOTS{1'b1}} << park_pick)) == '0));
  replay_complete : assert property (@(posedge clk) disable iff (!rst_n)
    !replay_done || parked_vector == '0);
  pop_after_replay : assert property (@(posedge clk) disable iff (!rst_n)
    !pop_go || (!replay_active && (parked_vector == '0 || park_valid)));

  // Take a named source past its full list only as the packet's one open source
  full_list_alone : assert property (@(posedge clk) disable iff (!rst_n)
    !(decide && !pick_recovered && pick_full) || (intake_degree == 6'd0 && (intake_remaining & ~recovered) == '0));

  // Find a stale slot only past a full list
  stale_unlisted : assert property (@(posedge clk) disable iff (!rst_n)
    !(discard && pop_stale) || list_full[pop_source]);

  // Recover each source once per block
  recover_once : assert property (@(posedge clk) disable iff (!rst_n)
    !commit || !recovered[pop_source]);

  // End a block only with no pop, walk, intake or ripple entry of it left
  block_end_idle : assert property (@(posedge clk) disable iff (!rst_n)
    !block_end || (pop_state == POP_IDLE && intake_state == INTAKE_IDLE && ripple == '0 && folds_settled
                   && units_idle && !update_valid && !list_capture && !entry_valid));

  // Hand a block over only after the output unit has freed the previous one
  handover_empty : assert property (@(posedge clk) disable iff (!rst_n)
    !decode_now || output_vector == '0);

  // Keep intake decisions out of a pop's commit cycle
  decision_apart : assert property (@(posedge clk) disable iff (!rst_n)
    !commit || (!decide && !rules_go));
  list_not_empty : assert property (@(posedge clk) disable iff (!rst_n)
    !commit || commit_length != 5'd0);

  // Route only pending targets, and count degrees down from one or more
  entry_in_range : assert property (@(posedge clk) disable iff (!rst_n)
    !entry_valid || entry_slot[7:6] != 2'd3);
  degree_positive : assert property (@(posedge clk) disable iff (!rst_n)
    !update_valid || update_degree != 6'd0);
  ripple_flag : assert property (@(posedge clk) disable iff (!rst_n)
    !ripple_present || ripple_any);
  recovered_bound : assert property (@(posedge clk) disable iff (!rst_n)
    recovered_count <= K);
  source_slot_unique : assert property (@(posedge clk) disable iff (!rst_n)
    (holding_match & (holding_match - 1'b1)) == '0 && (output_match & (output_match - 1'b1)) == '0);

  for (genvar m = 0; m < 3; m++) begin : g_check
    target_pending : assert property (@(posedge clk) disable iff (!rst_n)
      !unit_push[m] || (unit_space[m] != 3'd0 && pending_vector[entry_slot]));
    target_taken : assert property (@(posedge clk) disable iff (!rst_n)
      !unit_read[m] || !(intake_busy && intake_slot == {2'(m), unit_read_address[m][8:3]}));
    port_apart : assert property (@(posedge clk) disable iff (!rst_n)
      symbol_csb0[m] || symbol_web0[m] || symbol_csb1[m] || symbol_addr0[m] != symbol_addr1[m]);
    hold_reads : assert property (@(posedge clk) disable iff (!rst_n)
      !hold || (symbol_csb1[m] && (symbol_csb0[m] || unit_write[m])));
  end

  for (genvar e = 0; e < 2; e++) begin : g_edge_check
    hold_edges : assert property (@(posedge clk) disable iff (!rst_n)
      !hold || (edge_csb0[e] && edge_csb1[e]));
  end
  /* verilator lint_on SYNCASYNCNET */

endmodule
