// Top level of the decode engine with the four pods and the shared frame path.
module decode_engine #(
  parameter int PREDICATES = 10
) (
  input  logic        clk_bit,
  input  logic        scan_clk,
  input  logic        rst_n,
  input  logic        rst_bit_n,
  input  logic        rst_core_n,
  input  logic        rst_cfg_n,

  input  logic [63:0] s_rec0_tdata,
  input  logic        s_rec0_tvalid,
  output logic        s_rec0_tready,
  input  logic [63:0] s_rec1_tdata,
  input  logic        s_rec1_tvalid,
  output logic        s_rec1_tready,
  input  logic [63:0] s_rec2_tdata,
  input  logic        s_rec2_tvalid,
  output logic        s_rec2_tready,
  input  logic [63:0] s_rec3_tdata,
  input  logic        s_rec3_tvalid,
  output logic        s_rec3_tready,

  output logic [63:0] m_res_tdata,
  output logic [7:0]  m_res_tuser,
  output logic        m_res_tlast,
  output logic        m_res_tvalid,
  input  logic        m_res_tready,
  output logic [3:0]  trigger,

  input  logic [11:0] s_axil_awaddr,
  input  logic        s_axil_awvalid,
  output logic        s_axil_awready,
  input  logic [31:0] s_axil_wdata,
  input  logic [3:0]  s_axil_wstrb,
  input  logic        s_axil_wvalid,
  output logic        s_axil_wready,
  output logic [1:0]  s_axil_bresp,
  output logic        s_axil_bvalid,
  input  logic        s_axil_bready,
  input  logic [11:0] s_axil_araddr,
  input  logic        s_axil_arvalid,
  output logic        s_axil_arready,
  output logic [31:0] s_axil_rdata,
  output logic [1:0]  s_axil_rresp,
  output logic        s_axil_rvalid,
  input  logic        s_axil_rready,

  output logic        core_phase,
  output logic        cfg_phase,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [19:0] scan_in,
  output logic [19:0] scan_out
);

  // CLOCKS AND RESETS

  logic bit_clk;
  logic core_clk;
  logic cfg_clk;
  logic core_rst_n;
  logic core_open;
  logic cfg_rst_n;
  logic cfg_open;

  clock_reset_unit u_clock_reset (
    .clk_bit    (clk_bit),
    .scan_clk   (scan_clk),
    .test_mode  (test_mode),
    .rst_n      (rst_n),
    .rst_core_n (rst_core_n),
    .rst_cfg_n  (rst_cfg_n),
    .bit_clk    (bit_clk),
    .core_clk   (core_clk),
    .cfg_clk    (cfg_clk),
    .core_phase (core_phase),
    .cfg_phase  (cfg_phase),
    .core_rst_n (core_rst_n),
    .core_open  (core_open),
    .cfg_rst_n  (cfg_rst_n),
    .cfg_open   (cfg_open)
  );

  // PODS

  logic [63:0] rec_tdata  [4];
  logic [3:0]  rec_tvalid;
  logic [3:0]  rec_tready;
  logic [31:0] pkt_tdata  [4];
  logic [3:0]  pkt_tlast;
  logic [3:0]  pkt_tvalid;
  logic [3:0]  pkt_tready;
  logic [3:0]  cfg_req;
  logic        cfg_write;
  logic [6:0]  cfg_addr;
  logic [31:0] cfg_wdata;
  logic [3:0]  cfg_ack;
  logic [31:0] cfg_rdata  [4];

  assign rec_tdata[0]  = s_rec0_tdata;
  assign rec_tdata[1]  = s_rec1_tdata;
  assign rec_tdata[2]  = s_rec2_tdata;
  assign rec_tdata[3]  = s_rec3_tdata;
  assign rec_tvalid    = {s_rec3_tvalid, s_rec2_tvalid, s_rec1_tvalid, s_rec0_tvalid};
  assign s_rec0_tready = rec_tready[0];
  assign s_rec1_tready = rec_tready[1];
  assign s_rec2_tready = rec_tready[2];
  assign s_rec3_tready = rec_tready[3];

  decode_pod u_pod0 (
    .clk_bit      (bit_clk),
    .clk_core     (core_clk),
    .rst_n        (rst_n),
    .rst_bit_n    (rst_bit_n),
    .rst_core_n   (rst_core_n),
    .s_rec_tdata  (rec_tdata[0]),
    .s_rec_tvalid (rec_tvalid[0]),
    .s_rec_tready (rec_tready[0]),
    .pkt_tdata    (pkt_tdata[0]),
    .pkt_tlast    (pkt_tlast[0]),
    .pkt_tvalid   (pkt_tvalid[0]),
    .pkt_tready   (pkt_tready[0]),
    .cfg_req      (cfg_req[0]),
    .cfg_write    (cfg_write),
    .cfg_addr     (cfg_addr),
    .cfg_wdata    (cfg_wdata),
    .cfg_ack      (cfg_ack[0]),
    .cfg_rdata    (cfg_rdata[0]),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in[3:0]),
    .scan_out     (scan_out[3:0])
  );

  decode_pod u_pod1 (
    .clk_bit      (bit_clk),
    .clk_core     (core_clk),
    .rst_n        (rst_n),
    .rst_bit_n    (rst_bit_n),
    .rst_core_n   (rst_core_n),
    .s_rec_tdata  (rec_tdata[1]),
    .s_rec_tvalid (rec_tvalid[1]),
    .s_rec_tready (rec_tready[1]),
    .pkt_tdata    (pkt_tdata[1]),
    .pkt_tlast    (pkt_tlast[1]),
    .pkt_tvalid   (pkt_tvalid[1]),
    .pkt_tready   (pkt_tready[1]),
    .cfg_req      (cfg_req[1]),
    .cfg_write    (cfg_write),
    .cfg_addr     (cfg_addr),
    .cfg_wdata    (cfg_wdata),
    .cfg_ack      (cfg_ack[1]),
    .cfg_rdata    (cfg_rdata[1]),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in[7:4]),
    .scan_out     (scan_out[7:4])
  );

  decode_pod u_pod2 (
    .clk_bit      (bit_clk),
    .clk_core     (core_clk),
    .rst_n        (rst_n),
    .rst_bit_n    (rst_bit_n),
    .rst_core_n   (rst_core_n),
    .s_rec_tdata  (rec_tdata[2]),
    .s_rec_tvalid (rec_tvalid[2]),
    .s_rec_tready (rec_tready[2]),
    .pkt_tdata    (pkt_tdata[2]),
    .pkt_tlast    (pkt_tlast[2]),
    .pkt_tvalid   (pkt_tvalid[2]),
    .pkt_tready   (pkt_tready[2]),
    .cfg_req      (cfg_req[2]),
    .cfg_write    (cfg_write),
    .cfg_addr     (cfg_addr),
    .cfg_wdata    (cfg_wdata),
    .cfg_ack      (cfg_ack[2]),
    .cfg_rdata    (cfg_rdata[2]),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in[11:8]),
    .scan_out     (scan_out[11:8])
  );

  decode_pod u_pod3 (
    .clk_bit      (bit_clk),
    .clk_core     (core_clk),
    .rst_n        (rst_n),
    .rst_bit_n    (rst_bit_n),
    .rst_core_n   (rst_core_n),
    .s_rec_tdata  (rec_tdata[3]),
    .s_rec_tvalid (rec_tvalid[3]),
    .s_rec_tready (rec_tready[3]),
    .pkt_tdata    (pkt_tdata[3]),
    .pkt_tlast    (pkt_tlast[3]),
    .pkt_tvalid   (pkt_tvalid[3]),
    .pkt_tready   (pkt_tready[3]),
    .cfg_req      (cfg_req[3]),
    .cfg_write    (cfg_write),
    .cfg_addr     (cfg_addr),
    .cfg_wdata    (cfg_wdata),
    .cfg_ack      (cfg_ack[3]),
    .cfg_rdata    (cfg_rdata[3]),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in[15:12]),
    .scan_out     (scan_out[15:12])
  );

  // Top chains are stitched later
  assign scan_out[19:16] = 4'b0000;

  // FRAME PATH

  logic [31:0] word_data;
  logic        word_last;
  logic        word_valid;
  logic        word_ready;
  logic        word_take;
  logic        result_valid;
  logic [3:0]  result_hits;
  logic [31:0] frame_count;
  logic [31:0] hit_count;
  logic [9:0]  occupancy;
  logic        fifo_full;

  logic                        match_enable;
  logic [PREDICATES-1:0]       pred_enable;
  logic [PREDICATES-1:0][3:0]  pred_offset;
  logic [PREDICATES-1:0][1:0]  pred_line;
  logic [PREDICATES-1:0][3:0]  pred_protocols;
  logic [PREDICATES-1:0][31:0] pred_value;
  logic [PREDICATES-1:0][31:0] pred_mask;
  logic [PREDICATES-1:0][31:0] pred_channels;

  packet_arbiter u_arbiter (
    .clk        (core_clk),
    .rst_n      (core_rst_n),
    .port_open  (core_open),
    .scan_en    (scan_en),
    .pkt_tdata  (pkt_tdata),
    .pkt_tlast  (pkt_tlast),
    .pkt_tvalid (pkt_tvalid),
    .pkt_tready (pkt_tready),
    .out_data   (word_data),
    .out_last   (word_last),
    .out_valid  (word_valid),
    .out_ready  (word_ready)
  );

  assign word_take = word_valid & word_ready;

  predicate_matcher #(
    .PREDICATES (PREDICATES)
  ) u_matcher (
    .clk            (core_clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .word_data      (word_data),
    .word_last      (word_last),
    .word_take      (word_take),
    .match_enable   (match_enable),
    .pred_enable    (pred_enable),
    .pred_offset    (pred_offset),
    .pred_line      (pred_line),
    .pred_protocols (pred_protocols),
    .pred_value     (pred_value),
    .pred_mask      (pred_mask),
    .pred_channels  (pred_channels),
    .result_valid   (result_valid),
    .result_hits    (result_hits)
  );

  assign trigger = result_hits & {4{core_open}};

  result_fifo u_result_fifo (
    .clk          (core_clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .port_open    (core_open),
    .word_data    (word_data),
    .word_last    (word_last),
    .word_take    (word_take),
    .word_ready   (word_ready),
    .result_valid (result_valid),
    .result_hits  (result_hits),
    .m_res_tdata  (m_res_tdata),
    .m_res_tuser  (m_res_tuser),
    .m_res_tlast  (m_res_tlast),
    .m_res_tvalid (m_res_tvalid),
    .m_res_tready (m_res_tready),
    .frame_count  (frame_count),
    .hit_count    (hit_count),
    .occupancy    (occupancy),
    .full         (fifo_full)
  );

  // REGISTERS

  axil_registers #(
    .PREDICATES (PREDICATES)
  ) u_registers (
    .clk            (cfg_clk),
    .rst_n          (cfg_rst_n),
    .scan_en        (scan_en),
    .port_open      (cfg_open),
    .s_axil_awaddr  (s_axil_awaddr),
    .s_axil_awvalid (s_axil_awvalid),
    .s_axil_awready (s_axil_awready),
    .s_axil_wdata   (s_axil_wdata),
    .s_axil_wstrb   (s_axil_wstrb),
    .s_axil_wvalid  (s_axil_wvalid),
    .s_axil_wready  (s_axil_wready),
    .s_axil_bresp   (s_axil_bresp),
    .s_axil_bvalid  (s_axil_bvalid),
    .s_axil_bready  (s_axil_bready),
    .s_axil_araddr  (s_axil_araddr),
    .s_axil_arvalid (s_axil_arvalid),
    .s_axil_arready (s_axil_arready),
    .s_axil_rdata   (s_axil_rdata),
    .s_axil_rresp   (s_axil_rresp),
    .s_axil_rvalid  (s_axil_rvalid),
    .s_axil_rready  (s_axil_rready),
    .frame_count    (frame_count),
    .hit_count      (hit_count),
    .occupancy      (occupancy),
    .full           (fifo_full),
    .match_enable   (match_enable),
    .pred_enable    (pred_enable),
    .pred_offset    (pred_offset),
    .pred_line      (pred_line),
    .pred_protocols (pred_protocols),
    .pred_value     (pred_value),
    .pred_mask      (pred_mask),
    .pred_channels  (pred_channels),
    .cfg_req        (cfg_req),
    .cfg_write      (cfg_write),
    .cfg_addr       (cfg_addr),
    .cfg_wdata      (cfg_wdata),
    .cfg_ack        (cfg_ack),
    .cfg_rdata      (cfg_rdata)
  );

endmodule
