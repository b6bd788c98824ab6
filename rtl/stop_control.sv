// Core clock stop handshake

module stop_control (
  input  logic core_clk,
  input  logic core_rst_n,
  input  logic core_stop_req,
  input  logic deinterleaver_quiet,
  input  logic engine_quiet,
  input  logic output_quiet,
  input  logic ring_quiet,
  output logic hold,
  output logic core_stop_ack
);

  logic all_quiet;
  logic quiet_seen;

  assign all_quiet = deinterleaver_quiet & engine_quiet & output_quiet & ring_quiet;

  // Register the request and hold the units
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      hold <= 1'b0;
    end else begin
      hold <= core_stop_req;
    end
  end

  // A unit may still finish an access that it launched on the edge that raised hold,
  // so quiet must be seen in two consecutive cycles under hold.
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      quiet_seen <= 1'b0;
    end else begin
      quiet_seen <= hold & all_quiet;
    end
  end

  // Acknowledge and keep it until the request falls
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      core_stop_ack <= 1'b0;
    end else begin
      core_stop_ack <= hold & core_stop_req & (core_stop_ack | (quiet_seen & all_quiet));
    end
  end

endmodule
