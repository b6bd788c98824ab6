// Convolutional deinterleaver

module deinterleaver (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       test_mode,
  input  logic       scan_en,
  input  logic       byte_valid,
  output logic       byte_ready,
  input  logic [7:0] byte_data,
  input  logic       byte_erasure,
  input  logic       byte_restart,
  input  logic [7:0] byte_position,
  input  logic       hold,
  output logic       quiet,
  output logic       busy,
  output logic       out_valid,
  output logic [7:0] out_data,
  output logic       out_erased,
  output logic       out_first,
  output logic       out_restart
);

  localparam int BRANCHES = 32;
  localparam logic [13:0] SPAN = 14'd15872;

  // Commutator and restart state
  logic        synced;
  logic        mark_applied;
  logic        settle;
  logic        write_phase;
  logic [4:0]  branch;
  logic [5:0]  phase;
  logic [13:0] age;
  logic        slot_free;
  logic        mark_load;
  logic        accept;
  logic        access;
  logic        age_erased;
  logic [5:0]  marked_phase;

  // Address generation
  logic [12:0] base_table [BRANCHES];
  logic [8:0]  pointer_table [BRANCHES];
  logic [12:0] address;
  logic [8:0]  pointer_selected;
  logic [8:0]  pointer_next;
  logic [8:0]  last_slot;
  logic        pointer_clk;
  logic [1:0]  macro_select;
  logic [3:0]  lane_mask;
  logic [7:0]  flag_mask;

  // Byte in flight
  logic [7:0]  data_held;
  logic        erasure_held;
  logic [4:0]  branch_held;
  logic        bypass_held;
  logic        age_erased_held;
  logic        first_held;
  logic        store;

  // Read data
  logic [31:0] data_dout [4];
  logic [7:0]  flag_dout;
  logic [7:0]  flag_din;
  logic [7:0]  stored_byte;
  logic        stored_flag;
  logic        out_bypass;

  // Accept a byte every second cycle at most
  assign slot_free = ~hold & ~write_phase & ~settle;
  assign byte_ready = slot_free & (~byte_restart | mark_applied);
  assign mark_load = byte_valid & byte_restart & ~mark_applied & slot_free;
  assign accept = byte_valid & byte_ready & synced;
  assign access = accept & (branch != 5'd0);

  // Take the packet phase of a marked position
  always_comb begin
    if (byte_position >= 8'd120) begin
      marked_phase = 6'(byte_position - 8'd120);
    end else if (byte_position >= 8'd80) begin
      marked_phase = 6'(byte_position - 8'd80);
    end else if (byte_position >= 8'd40) begin
      marked_phase = 6'(byte_position - 8'd40);
    end else begin
      marked_phase = 6'(byte_position);
    end
  end

  // Track sequence state
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      synced <= 1'b0;
      mark_applied <= 1'b0;
      settle <= 1'b0;
      write_phase <= 1'b0;
      out_restart <= 1'b0;
    end else begin
      synced <= synced | mark_load;
      mark_applied <= mark_load | (mark_applied & ~accept);
      settle <= mark_load;
      write_phase <= accept;
      out_restart <= mark_load;
    end
  end

  // Step the commutator, packet phase and age
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      branch <= 5'd0;
      phase <= 6'd0;
      age <= 14'd0;
    end else if (mark_load) begin
      branch <= byte_position[4:0];
      phase <= marked_phase;
      age <= 14'd0;
    end else if (accept) begin
      branch <= branch + 5'd1;
      if (phase == 6'd39) begin
        phase <= 6'd0;
      end else begin
        phase <= phase + 6'd1;
      end
      if (age != SPAN) begin
        age <= age + 14'd1;
      end
    end
  end

  // Bytes stored before the mark are still in the branch
  assign age_erased = (age[13:9] < branch);

  // Hold the accepted byte
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      data_held <= 8'd0;
      erasure_held <= 1'b0;
      branch_held <= 5'd0;
      bypass_held <= 1'b0;
      age_erased_held <= 1'b0;
      first_held <= 1'b0;
    end else if (accept) begin
      data_held <= byte_data;
      erasure_held <= byte_erasure;
      branch_held <= branch;
      bypass_held <= (branch == 5'd0);
      age_erased_held <= age_erased;
      first_held <= (phase == 6'd32);
    end
  end

  assign store = write_phase & ~bypass_held;

  // Look up the branch base and pointer
  for (genvar b = 0; b < BRANCHES; b++) begin : g_base
    assign base_table[b] = 13'(8 * b * (b - 1));
  end

  assign pointer_table[0] = 9'd0;

  // Compute the next byte's address one cycle ahead
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      address <= 13'd0;
      pointer_selected <= 9'd0;
    end else begin
      address <= base_table[branch] + 13'(pointer_table[branch]);
      pointer_selected <= pointer_table[branch];
    end
  end

  // Advance the pointer of the stored branch, wrapping after 16 b - 1
  assign last_slot = {branch_held - 5'd1, 4'hF};

  always_comb begin
    if (pointer_selected == last_slot) begin
      pointer_next = 9'd0;
    end else begin
      pointer_next = pointer_selected + 9'd1;
    end
  end

  clock_gate pointer_gate (
    .clk         (clk),
    .enable      (store),
    .test_enable (scan_en),
    .gated_clk   (pointer_clk)
  );

  for (genvar b = 1; b < BRANCHES; b++) begin : g_pointer
    logic [8:0] pointer;

    always_ff @(posedge pointer_clk or negedge rst_n) begin
      if (!rst_n) begin
        pointer <= 9'd0;
      end else if (branch_held == 5'(b)) begin
        pointer <= pointer_next;
      end
    end

    assign pointer_table[b] = pointer;
  end

  // Decode the byte lane and flag bit
  assign macro_select = address[12:11];
  assign lane_mask = 4'b0001 << address[1:0];
  assign flag_mask = 8'b0000_0001 << address[2:0];

  // Read at the accept, write masked one cycle later
  for (genvar m = 0; m < 4; m++) begin : g_data
    logic       select_n;
    logic [31:0] unused_dout1;

    assign select_n = ~((access | store) & (macro_select == 2'(m)));

    sram_512x32 data_ram (
      .clk       (clk),
      .test_mode (test_mode),
      .csb0      (select_n),
      .web0      (~write_phase),
      .wmask0    (lane_mask),
      .addr0     (address[10:2]),
      .din0      ({4{data_held}}),
      .dout0     (data_dout[m]),
      .csb1      (1'b1),
      .addr1     (9'd0),
      .dout1     (unused_dout1)
    );
  end

  // Merge the flag into the word just read
  for (genvar i = 0; i < 8; i++) begin : g_flag_merge
    assign flag_din[i] = flag_mask[i] ? erasure_held : flag_dout[i];
  end

  logic [7:0] unused_flag_dout1;

  sram_1024x8 flag_ram (
    .clk       (clk),
    .test_mode (test_mode),
    .csb0      (~(access | store)),
    .web0      (~write_phase),
    .wmask0    (1'b1),
    .addr0     (address[12:3]),
    .din0      (flag_din),
    .dout0     (flag_dout),
    .csb1      (1'b1),
    .addr1     (10'd0),
    .dout1     (unused_flag_dout1)
  );

  // Register the released byte and flag
  // These take the read port every cycle, with no enable, to keep the path
  // from the half-cycle read to two levels of selection. Their value counts
  // only in the cycle after a store.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stored_byte <= 8'd0;
      stored_flag <= 1'b0;
    end else begin
      stored_byte <= data_dout[macro_select][8*address[1:0] +: 8];
      stored_flag <= flag_dout[address[2:0]];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_bypass <= 1'b0;
    end else begin
      out_valid <= write_phase;
      out_bypass <= bypass_held;
    end
  end

  // Branch 0 passes its own byte through
  assign out_data = out_bypass ? data_held : stored_byte;
  assign out_erased = out_bypass ? erasure_held : (stored_flag | age_erased_held);
  assign out_first = first_held;

  assign busy = accept | write_phase;
  assign quiet = ~write_phase;

endmodule
