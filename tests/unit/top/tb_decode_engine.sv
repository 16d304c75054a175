// Register map, pod windows, frame path and domain resets of decode_engine with stand-in pods.
`timescale 1ns / 1ps
module tb_decode_engine #(
  parameter int PREDICATES = 12
);

  logic        clk_bit = 1'b0;
  logic        scan_clk = 1'b0;
  logic        rst_n = 1'b1;
  logic        rst_bit_n = 1'b1;
  logic        rst_core_n = 1'b1;
  logic        rst_cfg_n = 1'b1;
  logic [63:0] s_rec_tdata [4];
  logic [3:0]  s_rec_tvalid = '0;
  logic [3:0]  s_rec_tready;
  logic [63:0] m_res_tdata;
  logic [7:0]  m_res_tuser;
  logic        m_res_tlast;
  logic        m_res_tvalid;
  logic        m_res_tready = 1'b1;
  logic [3:0]  trigger;
  logic [11:0] s_axil_awaddr = '0;
  logic        s_axil_awvalid = 1'b0;
  logic        s_axil_awready;
  logic [31:0] s_axil_wdata = '0;
  logic [3:0]  s_axil_wstrb = '1;
  logic        s_axil_wvalid = 1'b0;
  logic        s_axil_wready;
  logic [1:0]  s_axil_bresp;
  logic        s_axil_bvalid;
  logic        s_axil_bready = 1'b0;
  logic [11:0] s_axil_araddr = '0;
  logic        s_axil_arvalid = 1'b0;
  logic        s_axil_arready;
  logic [31:0] s_axil_rdata;
  logic [1:0]  s_axil_rresp;
  logic        s_axil_rvalid;
  logic        s_axil_rready = 1'b0;
  logic        core_phase;
  logic        cfg_phase;
  logic [19:0] scan_out;
  int          errors = 0;

  decode_engine #(
    .PREDICATES (PREDICATES)
  ) dut (
    .clk_bit (clk_bit), .scan_clk (scan_clk), .rst_n (rst_n), .rst_bit_n (rst_bit_n),
    .rst_core_n (rst_core_n), .rst_cfg_n (rst_cfg_n),
    .s_rec0_tdata (s_rec_tdata[0]), .s_rec0_tvalid (s_rec_tvalid[0]), .s_rec0_tready (s_rec_tready[0]),
    .s_rec1_tdata (s_rec_tdata[1]), .s_rec1_tvalid (s_rec_tvalid[1]), .s_rec1_tready (s_rec_tready[1]),
    .s_rec2_tdata (s_rec_tdata[2]), .s_rec2_tvalid (s_rec_tvalid[2]), .s_rec2_tready (s_rec_tready[2]),
    .s_rec3_tdata (s_rec_tdata[3]), .s_rec3_tvalid (s_rec_tvalid[3]), .s_rec3_tready (s_rec_tready[3]),
    .m_res_tdata (m_res_tdata), .m_res_tuser (m_res_tuser), .m_res_tlast (m_res_tlast),
    .m_res_tvalid (m_res_tvalid), .m_res_tready (m_res_tready), .trigger (trigger),
    .s_axil_awaddr (s_axil_awaddr), .s_axil_awvalid (s_axil_awvalid), .s_axil_awready (s_axil_awready),
    .s_axil_wdata (s_axil_wdata), .s_axil_wstrb (s_axil_wstrb), .s_axil_wvalid (s_axil_wvalid),
    .s_axil_wready (s_axil_wready), .s_axil_bresp (s_axil_bresp), .s_axil_bvalid (s_axil_bvalid),
    .s_axil_bready (s_axil_bready), .s_axil_araddr (s_axil_araddr), .s_axil_arvalid (s_axil_arvalid),
    .s_axil_arready (s_axil_arready), .s_axil_rdata (s_axil_rdata), .s_axil_rresp (s_axil_rresp),
    .s_axil_rvalid (s_axil_rvalid), .s_axil_rready (s_axil_rready),
    .core_phase (core_phase), .cfg_phase (cfg_phase), .test_mode (1'b0), .scan_en (1'b0),
    .scan_in (20'd0), .scan_out (scan_out)
  );

  always #2.5 clk_bit = ~clk_bit;

  logic core_clk;
  logic cfg_clk;
  assign core_clk = dut.core_clk;
  assign cfg_clk  = dut.cfg_clk;

  task automatic check(input logic condition, input string message);
    if (!condition) begin
      if (errors < 20) $display("ERROR %s", message);
      errors++;
    end
  endtask

  // AXI4-LITE

  task automatic axil_write(input logic [11:0] addr, input logic [31:0] data);
    @(posedge cfg_clk);
    #1;
    s_axil_awaddr = addr;
    s_axil_awvalid = 1'b1;
    s_axil_wdata = data;
    s_axil_wvalid = 1'b1;
    s_axil_bready = 1'b1;
    do @(posedge cfg_clk); while (!(s_axil_awready & s_axil_wready));
    #1;
    s_axil_awvalid = 1'b0;
    s_axil_wvalid = 1'b0;
    while (!s_axil_bvalid) begin
      @(posedge cfg_clk);
      #1;
    end
    check(s_axil_bresp == 2'b00, "write response not OKAY");
    @(posedge cfg_clk);
    #1;
    s_axil_bready = 1'b0;
  endtask

  task automatic axil_read(input logic [11:0] addr, output logic [31:0] data);
    @(posedge cfg_clk);
    #1;
    s_axil_araddr = addr;
    s_axil_arvalid = 1'b1;
    s_axil_rready = 1'b1;
    do @(posedge cfg_clk); while (!s_axil_arready);
    #1;
    s_axil_arvalid = 1'b0;
    while (!s_axil_rvalid) begin
      @(posedge cfg_clk);
      #1;
    end
    data = s_axil_rdata;
    check(s_axil_rresp == 2'b00, "read response not OKAY");
    @(posedge cfg_clk);
    #1;
    s_axil_rready = 1'b0;
  endtask

  task automatic expect_read(input logic [11:0] addr, input logic [31:0] expected);
    logic [31:0] data;
    axil_read(addr, data);
    check(data == expected, $sformatf("read %h gave %h, expected %h", addr, data, expected));
  endtask

  // A write and a read offered in the same cycle: the write goes first
  task automatic axil_write_and_read(input logic [11:0] addr, input logic [31:0] value, output logic [31:0] data);
    logic got_b;
    logic got_r;
    @(posedge cfg_clk);
    #1;
    s_axil_awaddr = addr;
    s_axil_wdata = value;
    s_axil_araddr = addr;
    s_axil_awvalid = 1'b1;
    s_axil_wvalid = 1'b1;
    s_axil_arvalid = 1'b1;
    s_axil_bready = 1'b1;
    s_axil_rready = 1'b1;
    got_b = 1'b0;
    got_r = 1'b0;
    for (int cycle = 0; cycle < 200 && !(got_b && got_r); cycle++) begin
      @(posedge cfg_clk);
      if (s_axil_awvalid & s_axil_awready) begin
        check(!got_r && !(s_axil_arvalid & s_axil_arready), "read accepted with the write");
      end
      if (s_axil_bvalid) got_b = 1'b1;
      if (s_axil_rvalid) begin
        check(got_b, "read answered before the write");
        data = s_axil_rdata;
        got_r = 1'b1;
      end
      #1;
      if (s_axil_awready) begin
        s_axil_awvalid = 1'b0;
        s_axil_wvalid = 1'b0;
      end
      if (s_axil_arready) s_axil_arvalid = 1'b0;
      if (got_b) s_axil_bready = 1'b0;
    end
    #1;
    s_axil_awvalid = 1'b0;
    s_axil_wvalid = 1'b0;
    s_axil_arvalid = 1'b0;
    s_axil_bready = 1'b0;
    s_axil_rready = 1'b0;
    check(got_b && got_r, "write and read not both answered");
  endtask

  // RECORDS AND RESULTS

  // The stand-in pod forwards bits 31:0 of a record as a packet word, bit 32 as tlast
  typedef struct {
    int          pod;
    int          channel;
    int          count;
    logic [39:0] timestamp;
    logic [7:0]  bytes [16];
  } frame_t;

  int          frames_sent = 0;

  task automatic send_frame(frame_t f);
    int words;
    logic [31:0] word;
    words = (f.count <= 1) ? 2 : 2 + (f.count + 2) / 4;
    expected[f.pod].push_back({8'd0, 3'd0, 5'(f.count), 3'd2, 5'(8 * f.pod + f.channel), f.timestamp});
    for (int b = 0; b < (f.count + 7) / 8; b++) begin
      logic [63:0] data;
      for (int n = 0; n < 8; n++) data[8 * n +: 8] = (8 * b + n < f.count) ? f.bytes[8 * b + n] : 8'h00;
      expected[f.pod].push_back(data);
    end
    frames_sent++;
    @(negedge core_clk);
    for (int w = 0; w < words; w++) begin
      if (w == 0) word = {5'(f.channel), 3'd2, 5'(f.count), 3'd0, (f.count > 0) ? f.bytes[0] : 8'h00, f.timestamp[39:32]};
      else if (w == 1) word = f.timestamp[31:0];
      else for (int n = 0; n < 4; n++) word[8 * n +: 8] = (1 + 4 * (w - 2) + n < f.count) ? f.bytes[1 + 4 * (w - 2) + n] : 8'h00;
      s_rec_tdata[f.pod] = {31'd0, w == words - 1, word};
      s_rec_tvalid[f.pod] = 1'b1;
      do @(posedge core_clk); while (!s_rec_tready[f.pod]);
      #1;
      s_rec_tvalid[f.pod] = 1'b0;
    end
  endtask

  function automatic frame_t make_frame(int pod, int count);
    frame_t f;
    f.pod = pod;
    f.channel = $urandom_range(7);
    f.count = count;
    f.timestamp = {$urandom, $urandom};
    for (int i = 0; i < 16; i++) f.bytes[i] = 8'($urandom);
    return f;
  endfunction

  // Result checker: frames of one pod keep their order, so each header is matched
  // against the oldest frame expected from the pod that its channel names
  logic [63:0] expected [4][$];
  logic [63:0] current_header;
  logic [3:0]  last_hits;
  int   beats_left = 0;
  int   beat_pod = 0;
  int   beats_seen = 0;
  int   trigger_cycle = -1;
  int   header_cycle = -1;
  int   core_cycle = 0;
  int   ready_percent = 100;

  function automatic int pending();
    return expected[0].size() + expected[1].size() + expected[2].size() + expected[3].size();
  endfunction

  always @(negedge core_clk) core_cycle++;

  always @(negedge core_clk) begin
    if (trigger != 4'd0) begin
      trigger_cycle = core_cycle;
      last_hits = trigger;
    end
    if (m_res_tvalid & m_res_tready) begin
      logic [63:0] data;
      if (beats_left == 0) begin
        header_cycle = core_cycle;
        current_header = m_res_tdata;
        beat_pod = m_res_tdata[44:43];
        beats_left = (m_res_tdata[52:48] + 7) / 8;
        check(m_res_tuser == {m_res_tdata[55:53] != 0, m_res_tdata[47:45], m_res_tdata[59:56]}, "header tuser");
        check(m_res_tlast == (beats_left == 0), "header tlast");
        if (expected[beat_pod].size() == 0) begin
          check(1'b0, $sformatf("unexpected header %h", m_res_tdata));
        end else begin
          data = expected[beat_pod].pop_front();
          check(m_res_tdata[55:0] == data[55:0], $sformatf("header %h, expected %h", m_res_tdata, data));
        end
      end else begin
        beats_left--;
        check(m_res_tlast == (beats_left == 0), "payload tlast");
        check(m_res_tuser == {current_header[55:53] != 0, current_header[47:45], current_header[59:56]}, "payload tuser");
        if (expected[beat_pod].size() == 0) begin
          check(1'b0, "unexpected payload");
        end else begin
          data = expected[beat_pod].pop_front();
          check(m_res_tdata == data, $sformatf("payload %h, expected %h", m_res_tdata, data));
        end
      end
      beats_seen++;
    end
  end

  always @(posedge core_clk) begin
    #1;
    m_res_tready = $urandom_range(99) < ready_percent;
  end

  // Latency from the first cycle the pod offers word 0 to the first cycle the last beat is valid
  task automatic measure(int pod, int count, output int cycles);
    frame_t f;
    int start;
    f = make_frame(pod, count);
    fork
      send_frame(f);
      begin
        @(negedge core_clk);
        while (!dut.pkt_tvalid[pod]) @(negedge core_clk);
        start = core_cycle;
        while (!(m_res_tvalid && m_res_tlast)) @(negedge core_clk);
        cycles = core_cycle - start;
      end
    join
    repeat (10) @(posedge core_clk);
  endtask

  logic [31:0] data;
  int          cycles;
  int          start_edge;
  logic [11:0] unmapped [8] = '{12'h018, 12'h0FC, 12'h110, 12'h11C, (PREDICATES < 16) ? 12'(12'h100 + 32 * PREDICATES) : 12'h3F0, 12'h2F0, 12'h300, 12'h7FC};
  int          sizes [5] = '{0, 1, 8, 9, 16};
  frame_t      probe;

  initial begin
    for (int pod = 0; pod < 4; pod++) s_rec_tdata[pod] = '0;
    #1;
    rst_n = 1'b0;
    #102;
    rst_n = 1'b1;
    repeat (20) @(posedge cfg_clk);

    // LOCAL REGISTERS
    expect_read(12'h000, 32'h4450_4531);
    expect_read(12'h014, PREDICATES);
    expect_read(12'h004, 32'd0);
    axil_write(12'h004, 32'hFFFF_FFFF);
    expect_read(12'h004, 32'd1);
    expect_read(12'h008, 32'd0);
    expect_read(12'h00C, 32'd0);
    expect_read(12'h010, 32'd0);
    for (int p = 0; p < PREDICATES; p += PREDICATES - 1) begin
      axil_write(12'h100 + 32 * p, 32'hFFFF_FFFF);
      axil_write(12'h104 + 32 * p, 32'hFFFF_FFFF);
      axil_write(12'h108 + 32 * p, 32'hFFFF_FFFF);
      axil_write(12'h10C + 32 * p, 32'hFFFF_FFFF);
      expect_read(12'h100 + 32 * p, 32'hFFFF_FFFF);
      expect_read(12'h104 + 32 * p, 32'hFFFF_FFFF);
      expect_read(12'h108 + 32 * p, 32'h000F_033D);
      expect_read(12'h10C + 32 * p, 32'hFFFF_FFFF);
    end
    expect_read(12'h120, 32'd0);
    axil_write(12'h124, 32'h1234_5678);
    expect_read(12'h124, 32'h1234_5678);
    expect_read(12'h104, 32'hFFFF_FFFF);

    // Unmapped words read zero and take no write
    foreach (unmapped[i]) begin
      axil_write(unmapped[i], 32'hA5A5_A5A5);
      expect_read(unmapped[i], 32'd0);
    end
    expect_read(12'h180, 32'd0);
    expect_read(12'h100, 32'hFFFF_FFFF);
    expect_read(12'h004, 32'd1);

    // POD WINDOWS
    expect_read(12'hC14, 32'h0000_1005);
    expect_read(12'h9FC, 32'h0000_107F);
    axil_write(12'hC14, 32'hDEAD_BEEF);
    axil_write(12'hE00, 32'h0BAD_F00D);
    expect_read(12'hC14, 32'hDEAD_BEEF);
    expect_read(12'hE00, 32'h0BAD_F00D);
    expect_read(12'h814, 32'h0000_1005);
    check(dut.u_pod2.registers[5] == 32'hDEAD_BEEF, "pod 2 register 5 not written");
    axil_write_and_read(12'hA0C, 32'h5555_0003, data);
    check(data == 32'h5555_0003, $sformatf("read beside a write returned %h", data));
    axil_write_and_read(12'h004, 32'd0, data);
    check(data == 32'd0, "CONTROL read beside a write");

    // FRAME PATH
    // Predicate 0 hits byte 0 = 0x42 on channel 11 (pod 1), line 2; all others off
    axil_write(12'h100, 32'h0000_0042);
    axil_write(12'h104, 32'h0000_00FF);
    axil_write(12'h108, 32'h000F_0201);
    axil_write(12'h10C, 32'h0000_0800);
    axil_write(12'h168, 32'd0);
    axil_write(12'h004, 32'd1);
    probe = make_frame(1, 1);
    probe.channel = 3;
    probe.bytes[0] = 8'h42;
    send_frame(probe);
    repeat (20) @(posedge core_clk);
    check(last_hits == 4'b0100 && trigger_cycle >= 0, "trigger 2 did not pulse");
    check(trigger_cycle < header_cycle, "trigger not ahead of the header");
    check(current_header[59:56] == 4'b0100, "header hits");
    probe.bytes[0] = 8'h43;
    trigger_cycle = -1;
    send_frame(probe);
    repeat (20) @(posedge core_clk);
    check(trigger_cycle < 0 && current_header[59:56] == 4'b0000, "hit on a mismatching byte");

    foreach (sizes[i]) begin
      int count;
      count = sizes[i];
      measure(i % 4, count, cycles);
      $display("  latency %0d bytes: %0d clk_core cycles from the pod's word 0 to the last beat", count, cycles);
      if (count <= 1) check(cycles <= 12, "two-word latency above 12");
      else check(cycles <= 14, "latency above 14");
    end

    // All pods at once with the sink toggling
    ready_percent = 60;
    fork
      for (int n = 0; n < 60; n++) send_frame(make_frame(0, $urandom_range(16)));
      for (int n = 0; n < 60; n++) send_frame(make_frame(1, $urandom_range(16)));
      for (int n = 0; n < 60; n++) send_frame(make_frame(2, $urandom_range(16)));
      for (int n = 0; n < 60; n++) send_frame(make_frame(3, $urandom_range(16)));
    join
    repeat (400) @(posedge core_clk);
    check(pending() == 0, $sformatf("%0d beats missing", pending()));
    expect_read(12'h00C, frames_sent);
    expect_read(12'h010, 32'd1);

    // CORE RESET: ports close within 16 clk_bit cycles and the registers survive
    ready_percent = 0;
    fork
      send_frame(make_frame(2, 16));
    join_none
    repeat (30) @(posedge core_clk);
    check(m_res_tvalid, "no result waiting before the core reset");
    @(posedge clk_bit);
    #0.5;
    rst_core_n = 1'b0;
    start_edge = 0;
    while (m_res_tvalid || dut.pkt_tready != 4'd0) begin
      @(posedge clk_bit);
      #0.5;
      start_edge++;
    end
    $display("  core reset: ports closed after %0d clk_bit cycles", start_edge);
    check(start_edge <= 16, "core ports not closed within 16 clk_bit cycles");
    repeat (64) @(posedge clk_bit);
    check(!m_res_tvalid && s_rec_tready == 4'd0, "core ports open during reset");
    rst_core_n = 1'b1;
    disable fork;
    s_rec_tvalid = '0;
    for (int pod = 0; pod < 4; pod++) expected[pod].delete();
    beats_left = 0;
    repeat (20) @(posedge core_clk);
    ready_percent = 100;
    expect_read(12'h00C, 32'd0);
    expect_read(12'h100, 32'h0000_0042);
    send_frame(make_frame(3, 5));
    repeat (30) @(posedge core_clk);
    check(pending() == 0, "no result after the core reset");

    // CFG RESET: AXI4-Lite ports close and the predicates clear
    @(posedge clk_bit);
    #0.5;
    rst_cfg_n = 1'b0;
    s_axil_arvalid = 1'b1;
    s_axil_araddr = 12'h000;
    start_edge = 0;
    for (int i = 0; i < 80; i++) begin
      @(posedge clk_bit);
      #0.5;
      if (i >= 16) check(!s_axil_arready && !s_axil_rvalid && !s_axil_awready && !s_axil_bvalid, "AXI4-Lite port open during the cfg reset");
    end
    s_axil_arvalid = 1'b0;
    rst_cfg_n = 1'b1;
    repeat (20) @(posedge cfg_clk);
    expect_read(12'h100, 32'd0);
    expect_read(12'h004, 32'd0);
    expect_read(12'h00C, 32'd1);

    if (errors == 0) begin
      $display("PASS tb_decode_engine");
    end else begin
      $fatal(1, "FAIL tb_decode_engine: %0d errors", errors);
    end
    $finish;
  end

endmodule
