// Walk XOR unit for one symbol SRAM
module xor_unit #(
  parameter int DEPTH = 4
) (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       scan_en,
  input  logic       flush,
  input  logic       push,
  input  logic [5:0] push_slot,
  output logic [2:0] space,
  input  logic       allow,
  input  logic       hazard_valid,
  input  logic [5:0] hazard_slot,
  input  logic [7:0] buffer_loaded,
  output logic       read_issue,
  output logic [8:0] read_address,
  output logic       write_valid,
  output logic [8:0] write_address,
  output logic [2:0] write_word,
  output logic       done_valid,
  output logic [5:0] done_slot,
  input  logic       done_taken,
  output logic       waiting,
  output logic       idle
);

  localparam int POINTER = $clog2(DEPTH);

  logic [5:0]         entry [DEPTH];
  logic [DEPTH-1:0]   entry_clock;
  logic [POINTER-1:0] head;
  logic [POINTER-1:0] tail;
  logic [2:0]         count;
  logic [2:0]         word;
  logic [5:0]         job;
  logic               job_valid;
  logic               last_word;
  logic               pop;

  // Start a target in the cycle it arrives when the queue is empty
  assign job = (count == 3'd0) ? push_slot : entry[head];
  assign job_valid = (count != 3'd0) | push;
  assign last_word = word == 3'd7;
  assign space = 3'(DEPTH) - count;

  // Hold a job back while its slot is still being taken or its buffer word is missing
  assign waiting = job_valid & hazard_valid & (hazard_slot == job);
  assign read_issue = job_valid & allow & ~waiting & buffer_loaded[word] & ~(last_word & done_valid & ~done_taken);
  assign read_address = {job, word};
  assign pop = read_issue & last_word;
  assign idle = ~job_valid & ~write_valid & ~done_valid;

  // Store queued targets
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    clock_gate u_gate (
      .clk         (clk),
      .enable      (push && tail == POINTER'(i)),
      .test_enable (scan_en),
      .gated_clk   (entry_clock[i])
    );

    logic [5:0] slot;

    always_ff @(posedge entry_clock[i] or negedge rst_n) begin
      if (!rst_n) begin
        slot <= 6'd0;
      end else begin
        slot <= push_slot;
      end
    end

    assign entry[i] = slot;
  end

  // Track queue pointers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head <= '0;
      tail <= '0;
      count <= 3'd0;
    end else if (flush) begin
      head <= '0;
      tail <= '0;
      count <= 3'd0;
    end else begin
      if (push) begin
        tail <= tail + POINTER'(1);
      end
      if (pop) begin
        head <= head + POINTER'(1);
      end
      count <= count + {2'd0, push} - {2'd0, pop};
    end
  end

  // Step through the eight words
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word <= 3'd0;
      write_valid <= 1'b0;
      write_address <= 9'd0;
      write_word <= 3'd0;
    end else begin
      write_valid <= read_issue;
      if (read_issue) begin
        write_address <= read_address;
        write_word <= word;
      end
      if (flush) begin
        word <= 3'd0;
      end else if (read_issue) begin
        word <= word + 3'd1;
      end
    end
  end

  // Report the finished target for its degree update
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      done_valid <= 1'b0;
      done_slot <= 6'd0;
    end else if (flush) begin
      done_valid <= 1'b0;
    end else if (pop) begin
      done_valid <= 1'b1;
      done_slot <= job;
    end else if (done_taken) begin
      done_valid <= 1'b0;
    end
  end

endmodule
