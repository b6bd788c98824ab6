// Neighbour draw
module neighbor_generator #(
  parameter int SOURCE_SYMBOLS = 128
) (
  input  logic           clk,
  input  logic           rst_n,
  input  logic [623:0]   degree_table,
  input  logic           start,
  input  logic [15:0]    seed,
  output logic           done,
  output logic [127:0]   sources
);

  localparam logic [7:0] K = 8'(SOURCE_SYMBOLS);

  localparam logic [2:0] PHASE_IDLE = 3'd0;
  localparam logic [2:0] PHASE_FIRST = 3'd1;
  localparam logic [2:0] PHASE_COMPARE = 3'd2;
  localparam logic [2:0] PHASE_COUNT = 3'd3;
  localparam logic [2:0] PHASE_DRAW = 3'd4;

  logic [2:0]  phase;
  logic [31:0] state;
  logic [31:0] state_step;
  logic [38:0] below;
  logic [5:0]  degree;
  logic [5:0]  taken;
  logic [6:0]  candidate;
  logic [6:0]  scaled;
  logic [5:0]  below_count;
  logic        candidate_new;
  logic        accept;

  // Step the xorshift register
  always_comb begin
    logic [31:0] value;
    value = state ^ (state << 13);
    value = value ^ (value >> 17);
    state_step = value ^ (value << 5);
  end

  // Scale the draw into 0..K-1
  assign scaled = 7'(({7'd0, state[31:16]} * {15'd0, K}) >> 16);

  // Count thresholds at or below the degree draw
  always_comb begin
    below_count = 6'd0;
    for (int i = 0; i < 39; i++) begin
      below_count = below_count + {5'd0, below[i]};
    end
  end

  assign candidate_new = ~sources[candidate];
  assign accept = (phase == PHASE_DRAW) & (taken != degree) & candidate_new;
  assign done = (phase == PHASE_DRAW) & (taken == degree);

  // Sequence the draw
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= PHASE_IDLE;
      state <= 32'd0;
      below <= 39'd0;
      degree <= 6'd0;
      taken <= 6'd0;
      candidate <= 7'd0;
    end else if (start) begin
      phase <= PHASE_FIRST;
      state <= {seed, ~seed};
      taken <= 6'd0;
    end else begin
      if (phase != PHASE_IDLE && !done) begin
        state <= state_step;
        candidate <= scaled;
      end
      if (phase == PHASE_FIRST) begin
        phase <= PHASE_COMPARE;
      end
      if (phase == PHASE_COMPARE) begin
        for (int i = 0; i < 39; i++) begin
          below[i] <= degree_table[16*i +: 16] <= state[31:16];
        end
        phase <= PHASE_COUNT;
      end
      if (phase == PHASE_COUNT) begin
        degree <= below_count + 6'd1;
        phase <= PHASE_DRAW;
      end
      if (accept) begin
        taken <= taken + 6'd1;
      end
    end
  end

  // Mark taken sources
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sources <= 128'd0;
    end else if (start) begin
      sources <= 128'd0;
    end else if (accept) begin
      sources[candidate] <= 1'b1;
    end
  end

endmodule
