// Packet framer

module packet_framer (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         out_valid,
  input  logic [7:0]   out_data,
  input  logic         out_erased,
  input  logic         out_first,
  input  logic         out_restart,
  output logic         pkt_valid,
  input  logic         pkt_ready,
  output logic [15:0]  pkt_block,
  output logic [15:0]  pkt_seed,
  output logic [255:0] pkt_payload,
  output logic         pkt_resync,
  output logic         drop_bad,
  output logic         drop_overrun,
  output logic         restart_seen
);

  localparam logic [31:0] CRC_POLYNOMIAL = 32'hEDB88320;
  localparam logic [31:0] CRC_RESIDUE = 32'hDEBB20E3;

  // Collection state
  logic         collecting;
  logic [5:0]   count;
  logic [5:0]   index;
  logic         in_packet;
  logic         last_byte;
  logic [31:0]  crc;
  logic [31:0]  crc_start;
  logic [31:0]  crc_next;
  logic         erased_any;
  logic         erased_next;
  logic         complete;
  logic         good;
  logic         resync_pending;
  logic         deliver;

  // Assembly and packet buffers
  logic         assembly_enable;
  logic         assembly_clk;
  logic [287:0] assembly;
  logic [287:0] buffer [2];
  logic [1:0]   buffer_full;
  logic [1:0]   buffer_resync;
  logic         head;
  logic         tail;
  logic [287:0] presented;

  function automatic logic [31:0] crc_step(input logic [31:0] value, input logic [7:0] data);
    logic [31:0] result;
    result = value ^ {24'd0, data};
    for (int i = 0; i < 8; i++) begin
      result = result[0] ? ((result >> 1) ^ CRC_POLYNOMIAL) : (result >> 1);
    end
    return result;
  endfunction

  // Place the incoming byte in its packet
  assign in_packet = out_valid & ~out_restart & (out_first | collecting);
  assign index = out_first ? 6'd0 : count;
  assign last_byte = in_packet & (index == 6'd39);
  assign crc_start = out_first ? 32'hFFFF_FFFF : crc;
  assign crc_next = crc_step(crc_start, out_data);
  assign erased_next = (erased_any & ~out_first) | out_erased;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      collecting <= 1'b0;
      count <= 6'd0;
      crc <= 32'd0;
      erased_any <= 1'b0;
    end else if (out_restart) begin
      collecting <= 1'b0;
      count <= 6'd0;
    end else if (in_packet) begin
      collecting <= ~last_byte;
      count <= index + 6'd1;
      crc <= crc_next;
      erased_any <= erased_next;
    end
  end

  // Judge the packet after its last byte
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      complete <= 1'b0;
      good <= 1'b0;
    end else begin
      complete <= last_byte;
      if (last_byte) begin
        good <= ~erased_next & (crc_next == CRC_RESIDUE);
      end
    end
  end

  // Shift header and payload bytes into the assembly register
  assign assembly_enable = in_packet & (index < 6'd36);

  clock_gate assembly_gate (
    .clk         (clk),
    .enable      (assembly_enable),
    .test_enable (scan_en),
    .gated_clk   (assembly_clk)
  );

  always_ff @(posedge assembly_clk or negedge rst_n) begin
    if (!rst_n) begin
      assembly <= '0;
    end else begin
      assembly <= {assembly[279:0], out_data};
    end
  end

  // Copy a good packet into the free buffer
  assign deliver = complete & good & ~buffer_full[tail];

  for (genvar i = 0; i < 2; i++) begin : g_buffer
    logic buffer_enable;
    logic buffer_clk;

    assign buffer_enable = deliver & (tail == 1'(i));

    clock_gate buffer_gate (
      .clk         (clk),
      .enable      (buffer_enable),
      .test_enable (scan_en),
      .gated_clk   (buffer_clk)
    );

    logic [287:0] contents;
    logic         resync;

    always_ff @(posedge buffer_clk or negedge rst_n) begin
      if (!rst_n) begin
        contents <= '0;
        resync <= 1'b0;
      end else begin
        contents <= assembly;
        resync <= resync_pending;
      end
    end

    assign buffer[i] = contents;
    assign buffer_resync[i] = resync;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        buffer_full[i] <= 1'b0;
      end else if (buffer_enable) begin
        buffer_full[i] <= 1'b1;
      end else if (pkt_ready & pkt_valid & (head == 1'(i))) begin
        buffer_full[i] <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head <= 1'b0;
      tail <= 1'b0;
    end else begin
      if (deliver) begin
        tail <= ~tail;
      end
      if (pkt_ready & pkt_valid) begin
        head <= ~head;
      end
    end
  end

  // Flag the first good packet after a restart
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      resync_pending <= 1'b0;
    end else begin
      resync_pending <= out_restart | (resync_pending & ~deliver);
    end
  end

  // Report events
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drop_bad <= 1'b0;
      drop_overrun <= 1'b0;
      restart_seen <= 1'b0;
    end else begin
      drop_bad <= complete & ~good;
      drop_overrun <= complete & good & buffer_full[tail];
      restart_seen <= out_restart;
    end
  end

  // Present the oldest buffer
  assign presented = buffer[head];
  assign pkt_valid = buffer_full[head];
  assign pkt_block = presented[287:272];
  assign pkt_seed = presented[271:256];
  assign pkt_resync = buffer_resync[head];

  for (genvar w = 0; w < 8; w++) begin : g_payload
    assign pkt_payload[32*w +: 32] = presented[255-32*w -: 32];
  end

endmodule
