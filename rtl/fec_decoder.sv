// fec_decoder top level

module fec_decoder
  import fec_pkg::*;
#(
  parameter int SOURCE_SYMBOLS = 96,
  parameter logic [7:0] RING_NODE_ID = 8'h5A
) (
  // receive
  input  logic        rx_clk,
  input  logic        rx_rst_n,
  input  logic [7:0]  rx_data,
  input  logic        rx_valid,
  input  logic        rx_erasure,

  // core
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        core_stop_req,
  output logic        core_stop_ack,

  // host stream
  input  logic        host_clk,
  input  logic        host_rst_n,
  output logic [31:0] m_axis_tdata,
  output logic        m_axis_tvalid,
  output logic        m_axis_tlast,
  output logic        m_axis_tuser,
  input  logic        m_axis_tready,

  // register ring
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic [7:0]  ring_in_data,
  input  logic        ring_in_strobe,
  output logic [7:0]  ring_out_data,
  output logic        ring_out_strobe,

  // test
  input  logic        test_mode,
  input  logic        scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  // The chains are stitched after synthesis, so scan_in has no load here.
  input  logic [11:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [11:0] scan_out
);

  logic rx_rst_n_sync;
  logic core_rst_n_sync;
  logic host_rst_n_sync;
  logic ring_rst_n_sync;

  // ingress to deinterleaver
  logic        byte_valid;
  logic        byte_ready;
  logic [7:0]  byte_data;
  logic        byte_erasure;
  logic        byte_restart;
  logic [7:0]  byte_position;

  // deinterleaver to packet_framer
  logic        out_valid;
  logic [7:0]  out_data;
  logic        out_erased;
  logic        out_first;
  logic        out_restart;
  logic        di_busy;

  // packet_framer to peeling_engine
  logic         pkt_valid;
  logic         pkt_ready;
  logic [15:0]  pkt_block;
  logic [15:0]  pkt_seed;
  logic [255:0] pkt_payload;
  logic         pkt_resync;
  logic         drop_bad;
  logic         drop_overrun;
  logic         restart_seen;

  // peeling_engine to output_unit
  logic        blk_valid;
  logic [15:0] blk_number;
  logic        blk_taken;
  logic        blk_done;
  logic [6:0]  table_source;
  logic [7:0]  table_slot;
  logic        sym_rd_valid;
  logic [7:0]  sym_rd_slot;
  logic [2:0]  sym_rd_word;
  logic        sym_rd_grant;
  logic        sym_rd_data_valid;
  logic [31:0] sym_rd_data;
  logic        free_valid;
  logic [7:0]  free_slot;
  logic        out_busy;

  // engine events and levels
  logic        pkt_handed;
  logic        blk_abandon;
  logic        drop_no_slot;
  logic        drop_list;
  logic        drop_park;
  logic        drop_old;
  logic        blk_decoded;
  logic        blk_failed;
  logic        dec_busy;
  logic        cur_valid;
  logic [15:0] cur_block;
  logic        resync_pending;

  // control
  logic                         hold;
  logic                         deinterleaver_quiet;
  logic                         engine_quiet;
  logic                         output_quiet;
  logic                         ring_quiet;
  logic [DEGREE_ENTRIES*16-1:0] degree_table;

  // Tie the scan outputs low until the chains are stitched
  assign scan_out = 12'h000;

  // Count good packets at the framer handover
  assign pkt_handed = pkt_valid & pkt_ready;

  // Release each domain's reset in its own clock
  reset_sync u_rx_reset (
    .clk        (rx_clk),
    .rst_n      (rx_rst_n),
    .test_mode  (test_mode),
    .rst_n_sync (rx_rst_n_sync)
  );

  reset_sync u_core_reset (
    .clk        (core_clk),
    .rst_n      (core_rst_n),
    .test_mode  (test_mode),
    .rst_n_sync (core_rst_n_sync)
  );

  reset_sync u_host_reset (
    .clk        (host_clk),
    .rst_n      (host_rst_n),
    .test_mode  (test_mode),
    .rst_n_sync (host_rst_n_sync)
  );

  reset_sync u_ring_reset (
    .clk        (ring_clk),
    .rst_n      (ring_rst_n),
    .test_mode  (test_mode),
    .rst_n_sync (ring_rst_n_sync)
  );

  // Receive path
  ingress u_ingress (
    .rx_clk        (rx_clk),
    .rx_rst_n      (rx_rst_n_sync),
    .rx_data       (rx_data),
    .rx_valid      (rx_valid),
    .rx_erasure    (rx_erasure),
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n_sync),
    .byte_valid    (byte_valid),
    .byte_ready    (byte_ready),
    .byte_data     (byte_data),
    .byte_erasure  (byte_erasure),
    .byte_restart  (byte_restart),
    .byte_position (byte_position),
    .scan_en       (scan_en)
  );

  deinterleaver u_deinterleaver (
    .clk           (core_clk),
    .rst_n         (core_rst_n_sync),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .byte_valid    (byte_valid),
    .byte_ready    (byte_ready),
    .byte_data     (byte_data),
    .byte_erasure  (byte_erasure),
    .byte_restart  (byte_restart),
    .byte_position (byte_position),
    .hold          (hold),
    .quiet         (deinterleaver_quiet),
    .busy          (di_busy),
    .out_valid     (out_valid),
    .out_data      (out_data),
    .out_erased    (out_erased),
    .out_first     (out_first),
    .out_restart   (out_restart)
  );

  packet_framer u_packet_framer (
    .clk          (core_clk),
    .rst_n        (core_rst_n_sync),
    .scan_en      (scan_en),
    .out_valid    (out_valid),
    .out_data     (out_data),
    .out_erased   (out_erased),
    .out_first    (out_first),
    .out_restart  (out_restart),
    .pkt_valid    (pkt_valid),
    .pkt_ready    (pkt_ready),
    .pkt_block    (pkt_block),
    .pkt_seed     (pkt_seed),
    .pkt_payload  (pkt_payload),
    .pkt_resync   (pkt_resync),
    .drop_bad     (drop_bad),
    .drop_overrun (drop_overrun),
    .restart_seen (restart_seen)
  );

  // Decoder
  peeling_engine #(
    .SOURCE_SYMBOLS (SOURCE_SYMBOLS)
  ) u_peeling_engine (
    .clk               (core_clk),
    .rst_n             (core_rst_n_sync),
    .test_mode         (test_mode),
    .scan_en           (scan_en),
    .pkt_valid         (pkt_valid),
    .pkt_ready         (pkt_ready),
    .pkt_block         (pkt_block),
    .pkt_seed          (pkt_seed),
    .pkt_payload       (pkt_payload),
    .pkt_resync        (pkt_resync),
    .degree_table      (degree_table),
    .hold              (hold),
    .quiet             (engine_quiet),
    .blk_valid         (blk_valid),
    .blk_number        (blk_number),
    .blk_taken         (blk_taken),
    .blk_done          (blk_done),
    .blk_abandon       (blk_abandon),
    .table_source      (table_source),
    .table_slot        (table_slot),
    .sym_rd_valid      (sym_rd_valid),
    .sym_rd_slot       (sym_rd_slot),
    .sym_rd_word       (sym_rd_word),
    .sym_rd_grant      (sym_rd_grant),
    .sym_rd_data_valid (sym_rd_data_valid),
    .sym_rd_data       (sym_rd_data),
    .free_valid        (free_valid),
    .free_slot         (free_slot),
    .drop_no_slot      (drop_no_slot),
    .drop_list         (drop_list),
    .drop_park         (drop_park),
    .drop_old          (drop_old),
    .blk_decoded       (blk_decoded),
    .blk_failed        (blk_failed),
    .dec_busy          (dec_busy),
    .cur_valid         (cur_valid),
    .cur_block         (cur_block),
    .resync_pending    (resync_pending)
  );

  // Output stream
  output_unit #(
    .SOURCE_SYMBOLS (SOURCE_SYMBOLS)
  ) u_output_unit (
    .core_clk          (core_clk),
    .core_rst_n        (core_rst_n_sync),
    .scan_en           (scan_en),
    .hold              (hold),
    .quiet             (output_quiet),
    .out_busy          (out_busy),
    .blk_valid         (blk_valid),
    .blk_number        (blk_number),
    .blk_taken         (blk_taken),
    .blk_done          (blk_done),
    .blk_abandon       (blk_abandon),
    .table_source      (table_source),
    .table_slot        (table_slot),
    .sym_rd_valid      (sym_rd_valid),
    .sym_rd_slot       (sym_rd_slot),
    .sym_rd_word       (sym_rd_word),
    .sym_rd_grant      (sym_rd_grant),
    .sym_rd_data_valid (sym_rd_data_valid),
    .sym_rd_data       (sym_rd_data),
    .free_valid        (free_valid),
    .free_slot         (free_slot),
    .host_clk          (host_clk),
    .host_rst_n        (host_rst_n_sync),
    .m_axis_tdata      (m_axis_tdata),
    .m_axis_tvalid     (m_axis_tvalid),
    .m_axis_tlast      (m_axis_tlast),
    .m_axis_tuser      (m_axis_tuser),
    .m_axis_tready     (m_axis_tready)
  );

  // Registers
  register_ring #(
    .SOURCE_SYMBOLS (SOURCE_SYMBOLS),
    .RING_NODE_ID   (RING_NODE_ID)
  ) u_register_ring (
    .ring_clk        (ring_clk),
    .ring_rst_n      (ring_rst_n_sync),
    .ring_in_data    (ring_in_data),
    .ring_in_strobe  (ring_in_strobe),
    .ring_out_data   (ring_out_data),
    .ring_out_strobe (ring_out_strobe),
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n_sync),
    .scan_en         (scan_en),
    .hold            (hold),
    .quiet           (ring_quiet),
    .di_busy         (di_busy),
    .dec_busy        (dec_busy),
    .out_busy        (out_busy),
    .pkt_handed      (pkt_handed),
    .drop_bad        (drop_bad),
    .drop_overrun    (drop_overrun),
    .drop_no_slot    (drop_no_slot),
    .drop_list       (drop_list),
    .drop_park       (drop_park),
    .drop_old        (drop_old),
    .blk_decoded     (blk_decoded),
    .blk_failed      (blk_failed),
    .restart_seen    (restart_seen),
    .cur_valid       (cur_valid),
    .cur_block       (cur_block),
    .resync_pending  (resync_pending),
    .core_stop_ack   (core_stop_ack),
    .degree_table    (degree_table)
  );

  // Clock stop
  stop_control u_stop_control (
    .core_clk            (core_clk),
    .core_rst_n          (core_rst_n_sync),
    .core_stop_req       (core_stop_req),
    .deinterleaver_quiet (deinterleaver_quiet),
    .engine_quiet        (engine_quiet),
    .output_quiet        (output_quiet),
    .ring_quiet          (ring_quiet),
    .hold                (hold),
    .core_stop_ack       (core_stop_ack)
  );

endmodule
