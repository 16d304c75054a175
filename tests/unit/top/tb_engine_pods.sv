// Configuration bus of decode_engine against the real pods, through the AXI4-Lite windows.
`timescale 1ns / 1ps
module tb_engine_pods #(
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

  logic [31:0] data;

  int core_cycle = 0;
  int accepted_cycle = 0;

  always @(negedge core_clk) core_cycle++;

  task automatic send_record(int pod, logic [39:0] timestamp, logic [7:0] level, logic [7:0] change);
    @(negedge core_clk);
    s_rec_tdata[pod] = {8'd0, change, level, timestamp};
    s_rec_tvalid[pod] = 1'b1;
    do @(posedge core_clk); while (!s_rec_tready[pod]);
    accepted_cycle = core_cycle;
    #1;
    s_rec_tvalid[pod] = 1'b0;
  endtask

  function automatic logic [11:0] window(int pod, int word);
    return 12'(12'h800 + 12'h200 * pod + 4 * word);
  endfunction

  // Watchdog
  initial begin
    #2_000_000;
    $fatal(1, "FAIL tb_engine_pods: timed out");
  end

  initial begin
    for (int pod = 0; pod < 4; pod++) s_rec_tdata[pod] = '0;
    #1;
    rst_n = 1'b0;
    #102;
    rst_n = 1'b1;
    repeat (20) @(posedge cfg_clk);

    expect_read(12'h000, 32'h4450_4531);

    // Every pod's settings reset to zero and take writes in their own bits
    for (int pod = 0; pod < 4; pod++) begin
      expect_read(window(pod, 4 * pod + 1), 32'd0);
      expect_read(window(pod, 33), 32'd0);
      axil_write(window(pod, 4 * pod + 1), 32'hFFF0_0000 | (32'h100 * (pod + 1)));
      axil_write(window(pod, 4 * pod + 2), 32'hFF00_0000 | (32'h1000 * (pod + 1)));
      axil_write(window(pod, 32), 32'hFFFF_0000 | (pod + 7));
    end
    for (int pod = 0; pod < 4; pod++) begin
      expect_read(window(pod, 4 * pod + 1), 32'h100 * (pod + 1));
      expect_read(window(pod, 4 * pod + 2), 32'h1000 * (pod + 1));
      expect_read(window(pod, 32), pod + 7);
      expect_read(window(pod, 4 * pod + 3), 32'd0);
    end

    // Back-to-back accesses to one pod wait for its acknowledge to fall
    for (int n = 0; n < 8; n++) begin
      axil_write(window(2, 5), 32'd1000 + n);
      expect_read(window(2, 5), 32'd1000 + n);
    end
    axil_write_and_read(window(3, 9), 32'd4321, data);
    check(data == 32'd4321, $sformatf("read beside a write returned %0d", data));

    // One UART character through pod 1 channel 0, matched on its byte
    axil_write(window(1, 0), 32'h0000_3001);
    axil_write(window(1, 1), 32'd64);
    axil_write(window(1, 2), 32'd100_000);
    axil_write(12'h100, 32'h0000_0041);
    axil_write(12'h104, 32'h0000_00FF);
    axil_write(12'h108, 32'h000F_0101);
    axil_write(12'h10C, 32'h0000_0100);
    axil_write(12'h004, 32'd1);
    fork
      begin
        send_record(1, 40'd1000, 8'h00, 8'h01);
        send_record(1, 40'd1064, 8'h01, 8'h01);
        send_record(1, 40'd1128, 8'h00, 8'h01);
        send_record(1, 40'd1448, 8'h01, 8'h01);
        send_record(1, 40'd1512, 8'h00, 8'h01);
        send_record(1, 40'd1576, 8'h01, 8'h01);
        send_record(1, 40'd1700, 8'h01, 8'h00);
      end
      begin
        int beats;
        beats = 0;
        for (int cycle = 0; cycle < 400 && beats < 2; cycle++) begin
          @(negedge core_clk);
          if (m_res_tvalid) begin
            if (beats == 0) begin
              $display("  header %h", m_res_tdata);
              check(m_res_tdata == {4'd0, 4'b0010, 3'd0, 5'd1, 3'd1, 5'd8, 40'd1000}, "UART header");
              check(m_res_tuser == 8'h12 && !m_res_tlast, "UART header tuser or tlast");
            end else begin
              $display("  payload %h, %0d clk_core cycles after the time mark was accepted", m_res_tdata, core_cycle - accepted_cycle);
              check(m_res_tdata == 64'h41 && m_res_tlast, "UART payload");
            end
            beats++;
          end
        end
        check(beats == 2, $sformatf("UART frame gave %0d beats", beats));
      end
    join
    expect_read(12'h00C, 32'd1);
    expect_read(12'h010, 32'd1);

    if (errors == 0) begin
      $display("PASS tb_engine_pods");
    end else begin
      $fatal(1, "FAIL tb_engine_pods: %0d errors", errors);
    end
    $finish;
  end

endmodule
