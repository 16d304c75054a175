// Hardened pod of eight decode channels.
module decode_pod (
  input  logic        clk_bit,
  input  logic        clk_core,
  input  logic        rst_n,
  input  logic        rst_bit_n,
  input  logic        rst_core_n,
  input  logic [63:0] s_rec_tdata,
  input  logic        s_rec_tvalid,
  output logic        s_rec_tready,
  output logic [31:0] pkt_tdata,
  output logic        pkt_tlast,
  output logic        pkt_tvalid,
  input  logic        pkt_tready,
  input  logic        cfg_req,
  input  logic        cfg_write,
  input  logic [6:0]  cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic        cfg_ack,
  output logic [31:0] cfg_rdata,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [3:0]  scan_in,
  output logic [3:0]  scan_out
);

  // RESETS
  logic bit_rst_n;
  logic core_rst_n;
  logic cfg_rst_n;
  logic close;
  logic flush;
  logic drop_open_frames;

  pod_reset_control u_reset (
    .clk_bit          (clk_bit),
    .clk_core         (clk_core),
    .rst_n            (rst_n),
    .rst_bit_n        (rst_bit_n),
    .rst_core_n       (rst_core_n),
    .test_mode        (test_mode),
    .bit_rst_n        (bit_rst_n),
    .core_rst_n       (core_rst_n),
    .cfg_rst_n        (cfg_rst_n),
    .close            (close),
    .flush            (flush),
    .drop_open_frames (drop_open_frames)
  );

  // INGEST
  logic        rec_valid;
  logic [63:0] rec_data;
  logic        rec_ready;
  logic        front_end_held;

  record_ingest u_ingest (
    .clk            (clk_core),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .close          (close),
    .flush          (flush),
    .s_rec_tdata    (s_rec_tdata),
    .s_rec_tvalid   (s_rec_tvalid),
    .s_rec_tready   (s_rec_tready),
    .rec_valid      (rec_valid),
    .rec_data       (rec_data),
    .rec_ready      (rec_ready),
    .front_end_held (front_end_held)
  );

  // SETTINGS
  logic [7:0][17:0] ch_control;
  logic [7:0][19:0] ch_unit;
  logic [7:0][23:0] ch_idle;
  logic [15:0]      timebase_guard;
  logic [7:0]       ch_restart;
  logic [7:0]       frame_ended;
  logic [7:0]       frame_errored;
  logic             record_accepted;

  assign record_accepted = s_rec_tvalid & s_rec_tready;

  pod_registers u_registers (
    .clk             (clk_core),
    .rst_n           (core_rst_n),
    .cfg_rst_n       (cfg_rst_n),
    .scan_en         (scan_en),
    .cfg_req         (cfg_req),
    .cfg_write       (cfg_write),
    .cfg_addr        (cfg_addr),
    .cfg_wdata       (cfg_wdata),
    .cfg_ack         (cfg_ack),
    .cfg_rdata       (cfg_rdata),
    .frame_ended     (frame_ended),
    .frame_errored   (frame_errored),
    .record_accepted (record_accepted),
    .ch_control      (ch_control),
    .ch_unit         (ch_unit),
    .ch_idle         (ch_idle),
    .timebase_guard  (timebase_guard),
    .ch_restart      (ch_restart)
  );

  // BIT RECOVERY
  logic         chunk_valid;
  logic         chunk_ready;
  logic [2:0]   chunk_channel;
  logic [4:0]   chunk_count;
  logic [15:0]  chunk_bits;
  logic [5:0]   chunk_marker_kind;
  logic [14:0]  chunk_marker_pos;
  logic [119:0] chunk_marker_time;
  logic         chunk_restart;
  logic [7:0]   chunk_setting;

  bit_recovery u_bit_recovery (
    .clk_bit           (clk_bit),
    .clk_core          (clk_core),
    .bit_rst_n         (bit_rst_n),
    .core_rst_n        (core_rst_n),
    .scan_en           (scan_en),
    .rec_valid         (rec_valid),
    .rec_data          (rec_data),
    .rec_ready         (rec_ready),
    .front_end_held    (front_end_held),
    .ch_control        (ch_control),
    .ch_unit           (ch_unit),
    .ch_idle           (ch_idle),
    .timebase_guard    (timebase_guard),
    .ch_restart        (ch_restart),
    .chunk_valid       (chunk_valid),
    .chunk_ready       (chunk_ready),
    .chunk_channel     (chunk_channel),
    .chunk_count       (chunk_count),
    .chunk_bits        (chunk_bits),
    .chunk_marker_kind (chunk_marker_kind),
    .chunk_marker_pos  (chunk_marker_pos),
    .chunk_marker_time (chunk_marker_time),
    .chunk_restart     (chunk_restart),
    .chunk_setting     (chunk_setting)
  );

  // FRAMING
  logic         frame_valid;
  logic         frame_ready;
  logic [2:0]   frame_channel;
  logic [2:0]   frame_protocol;
  logic [4:0]   frame_count;
  logic [2:0]   frame_error;
  logic [39:0]  frame_time;
  logic [127:0] frame_bytes;

  frame_decoder u_frame_decoder (
    .clk_core          (clk_core),
    .core_rst_n        (core_rst_n),
    .scan_en           (scan_en),
    .drop_open_frames  (drop_open_frames),
    .chunk_valid       (chunk_valid),
    .chunk_ready       (chunk_ready),
    .chunk_channel     (chunk_channel),
    .chunk_count       (chunk_count),
    .chunk_bits        (chunk_bits),
    .chunk_marker_kind (chunk_marker_kind),
    .chunk_marker_pos  (chunk_marker_pos),
    .chunk_marker_time (chunk_marker_time),
    .chunk_restart     (chunk_restart),
    .chunk_setting     (chunk_setting),
    .frame_valid       (frame_valid),
    .frame_ready       (frame_ready),
    .frame_channel     (frame_channel),
    .frame_protocol    (frame_protocol),
    .frame_count       (frame_count),
    .frame_error       (frame_error),
    .frame_time        (frame_time),
    .frame_bytes       (frame_bytes),
    .frame_ended       (frame_ended),
    .frame_errored     (frame_errored)
  );

  // PACKETS
  packet_writer u_packet_writer (
    .clk_core       (clk_core),
    .core_rst_n     (core_rst_n),
    .scan_en        (scan_en),
    .frame_valid    (frame_valid),
    .frame_ready    (frame_ready),
    .frame_channel  (frame_channel),
    .frame_protocol (frame_protocol),
    .frame_count    (frame_count),
    .frame_error    (frame_error),
    .frame_time     (frame_time),
    .frame_bytes    (frame_bytes),
    .pkt_tdata      (pkt_tdata),
    .pkt_tlast      (pkt_tlast),
    .pkt_tvalid     (pkt_tvalid),
    .pkt_tready     (pkt_tready)
  );

  // SCAN
  // The chains are stitched in the flow, scan_in is left open here.
  assign scan_out = 4'd0;

endmodule
