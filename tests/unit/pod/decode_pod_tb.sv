// Pod top: configuration bus, record counting and a core reset through the real units.
module decode_pod_tb;

  logic        clk_bit = 1'b0;
  logic        clk_core = 1'b0;
  logic        rst_n = 1'b0;
  logic        rst_bit_n = 1'b1;
  logic        rst_core_n = 1'b1;
  logic [63:0] s_rec_tdata = '0;
  logic        s_rec_tvalid = 1'b0;
  logic        s_rec_tready;
  logic [31:0] pkt_tdata;
  logic        pkt_tlast;
  logic        pkt_tvalid;
  logic        cfg_req = 1'b0;
  logic        cfg_write = 1'b0;
  logic [6:0]  cfg_addr = '0;
  logic [31:0] cfg_wdata = '0;
  logic        cfg_ack;
  logic [31:0] cfg_rdata;
  logic [3:0]  scan_out;

  decode_pod dut (
    .clk_bit      (clk_bit),
    .clk_core     (clk_core),
    .rst_n        (rst_n),
    .rst_bit_n    (rst_bit_n),
    .rst_core_n   (rst_core_n),
    .s_rec_tdata  (s_rec_tdata),
    .s_rec_tvalid (s_rec_tvalid),
    .s_rec_tready (s_rec_tready),
    .pkt_tdata    (pkt_tdata),
    .pkt_tlast    (pkt_tlast),
    .pkt_tvalid   (pkt_tvalid),
    .pkt_tready   (1'b1),
    .cfg_req      (cfg_req),
    .cfg_write    (cfg_write),
    .cfg_addr     (cfg_addr),
    .cfg_wdata    (cfg_wdata),
    .cfg_ack      (cfg_ack),
    .cfg_rdata    (cfg_rdata),
    .test_mode    (1'b0),
    .scan_en      (1'b0),
    .scan_in      (4'd0),
    .scan_out     (scan_out)
  );

  initial begin
    forever begin
      #5;
      clk_bit  = 1'b1;
      clk_core = ~clk_core;
      #5;
      clk_bit = 1'b0;
    end
  end

  int     errors = 0;
  int     checks = 0;
  longint accepted = 0;
  logic   sending = 1'b0;
  logic   s_rec_tready_seen = 1'b0;
  logic [39:0] now = 40'd1000;

  task automatic check(input logic condition, input string message);
    checks++;
    if (!condition) begin
      errors++;
      if (errors <= 20) begin
        $display("FAIL at %0t: %s", $time, message);
      end
    end
  endtask

  // Time marks only, so no channel sees an edge and no frame is made
  always @(posedge clk_core) begin
    if (s_rec_tvalid && s_rec_tready) begin
      accepted++;
    end
    #1;
    if (!s_rec_tvalid || s_rec_tready_seen) begin
      now          = now + 40'd8;
      s_rec_tdata  = {24'd0, now};
      s_rec_tvalid = sending && ($urandom_range(3) != 0);
    end
  end

  always @(posedge clk_core) begin
    s_rec_tready_seen <= s_rec_tready;
  end

  task automatic access(input logic write, input int word, input logic [31:0] data, output logic [31:0] read_data);
    int wait_cycles;
    @(posedge clk_core);
    #1;
    cfg_req   = 1'b1;
    cfg_write = write;
    cfg_addr  = word[6:0];
    cfg_wdata = data;
    wait_cycles = 0;
    do begin
      @(posedge clk_core);
      #1;
      wait_cycles++;
    end while (!cfg_ack && wait_cycles < 50);
    check(cfg_ack, "no acknowledge");
    read_data = cfg_rdata;
    @(posedge clk_core);
    #1;
    cfg_req = 1'b0;
    wait_cycles = 0;
    do begin
      @(posedge clk_core);
      #1;
      wait_cycles++;
    end while (cfg_ack && wait_cycles < 50);
    check(!cfg_ack, "acknowledge stuck high");
  endtask

  initial begin
    logic [31:0] data;
    int          fall_time;
    int          closed_time;
    longint      accepted_before;

    repeat (4) @(posedge clk_bit);
    #2;
    rst_n = 1'b1;
    repeat (30) @(posedge clk_bit);
    check(s_rec_tready, "port closed after the block reset");
    check(scan_out == 4'd0, "scan_out not tied low");

    // SETTINGS THROUGH THE POD
    access(1'b1, 4 * 3, 32'hFFFF_FFFF, data);
    access(1'b1, 4 * 5 + 1, 32'h0001_2345, data);
    access(1'b1, 32, 32'h0000_0040, data);
    access(1'b0, 4 * 3, 32'd0, data);
    check(data == 32'h0003_FFFF, $sformatf("CH_CONTROL[3] read %h", data));
    access(1'b0, 4 * 5 + 1, 32'd0, data);
    check(data == 32'h0001_2345, $sformatf("CH_UNIT[5] read %h", data));
    access(1'b0, 32, 32'd0, data);
    check(data == 32'h0000_0040, $sformatf("POD_CONTROL read %h", data));
    access(1'b1, 4 * 3, 32'h0000_0000, data);

    // RECORDS ACCEPTED
    sending = 1'b1;
    repeat (2000) @(posedge clk_core);
    sending = 1'b0;
    repeat (10) @(posedge clk_core);
    check(accepted > 1000, $sformatf("only %0d records accepted", accepted));
    access(1'b0, 33, 32'd0, data);
    check(data == accepted[31:0], $sformatf("POD_STATUS %0d, %0d records accepted", data, accepted));

    // CORE RESET
    sending = 1'b1;
    repeat (20) @(posedge clk_core);
    #3;
    rst_core_n = 1'b0;
    fall_time = $time;
    closed_time = -1;
    repeat (70) begin
      @(posedge clk_bit);
      #1;
      if (closed_time < 0 && !s_rec_tready) begin
        closed_time = $time;
      end
    end
    check(closed_time > 0 && closed_time - fall_time <= 160, "port not closed within 16 clk_bit cycles");
    accepted_before = accepted;
    rst_core_n = 1'b1;
    sending = 1'b0;
    repeat (40) @(posedge clk_bit);
    check(s_rec_tready, "port closed after the core reset");
    access(1'b0, 33, 32'd0, data);
    check(data == 32'(accepted - accepted_before), $sformatf("POD_STATUS %0d after a core reset, %0d records since", data, accepted - accepted_before));
    access(1'b0, 4 * 5 + 1, 32'd0, data);
    check(data == 32'h0001_2345, "CH_UNIT[5] lost in a core reset");

    // BIT RESET
    #3;
    rst_bit_n = 1'b0;
    repeat (70) @(posedge clk_bit);
    check(!s_rec_tready, "port open during a bit reset");
    rst_bit_n = 1'b1;
    repeat (40) @(posedge clk_bit);
    check(s_rec_tready, "port closed after the bit reset");
    access(1'b0, 32, 32'd0, data);
    check(data == 32'h0000_0040, "POD_CONTROL lost in a bit reset");

    if (errors == 0) begin
      $display("PASS decode_pod (%0d checks, %0d records)", checks, accepted);
    end else begin
      $display("FAIL decode_pod (%0d errors)", errors);
    end
    $finish;
  end

endmodule
