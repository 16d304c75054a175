// Pod top: configuration bus, record counting, resets and a settings write in traffic through the real units.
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

  // Queued records go first, one per cycle. Otherwise time marks only, so no channel
  // sees an edge and no frame is made.
  logic [63:0] records [$];

  always @(posedge clk_core) begin
    if (s_rec_tvalid && s_rec_tready) begin
      accepted++;
    end
    #1;
    if (!s_rec_tvalid || s_rec_tready_seen) begin
      if (records.size() != 0) begin
        s_rec_tdata  = records.pop_front();
        s_rec_tvalid = 1'b1;
      end else begin
        now          = now + 40'd8;
        s_rec_tdata  = {24'd0, now};
        s_rec_tvalid = sending && ($urandom_range(3) != 0);
      end
    end
  end

  // PACKETS
  typedef struct {
    int          channel;
    int          protocol;
    int          count;
    int          error;
    logic [7:0]  first_byte;
    logic [39:0] stamp;
  } frame_t;

  frame_t      frames [$];
  logic [31:0] words [$];

  always @(posedge clk_core) begin
    if (pkt_tvalid) begin
      words.push_back(pkt_tdata);
      if (pkt_tlast) begin
        frame_t f;
        f.channel    = int'(words[0][29:27]);
        f.protocol   = int'(words[0][26:24]);
        f.count      = int'(words[0][23:19]);
        f.error      = int'(words[0][18:16]);
        f.first_byte = words[0][15:8];
        f.stamp      = {words[0][7:0], words.size() > 1 ? words[1] : 32'd0};
        frames.push_back(f);
        words.delete();
      end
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

  // Channel 0 carries 300 UART characters 0x00 back to back at U = 16, two records
  // each, and channel 1 carries 150 characters 0x0F at U = 32 beside it. Halfway,
  // CH_CONTROL[0] is written with the value that it holds. Channel 0 must deliver every
  // character but the one open at the restart, in order and without errors, and
  // channel 1 every character.
  task automatic restart_traffic();
    logic [7:0]  level;
    logic [39:0] t0;
    logic [31:0] data;
    int          total;
    int          index [2];
    int          missing;
    int          ended;

    t0 = now + 40'd100000;
    level = 8'hff;
    records.push_back({7'd0, 1'b0, 8'h00, level, t0 - 40'd1000});
    for (int u = 0; u < 48000; u += 16) begin
      logic [7:0] change;
      change = 8'h00;
      change[0] = (u % 160 == 0) || (u % 160 == 144);
      change[1] = (u % 320 == 0) || (u % 320 == 32) || (u % 320 == 160) || (u % 320 == 288);
      if (change != 8'h00) begin
        level = level ^ change;
        records.push_back({7'd0, 1'b0, change, level, t0 + 40'(u)});
      end
    end
    records.push_back({7'd0, 1'b1, 8'h00, level, t0 + 40'd50000});
    total = records.size();
    frames.delete();

    wait (records.size() < total / 2);
    access(1'b1, 4 * 0, 32'h0000_3001, data);
    wait (records.size() == 0);
    repeat (400) @(posedge clk_core);
    now = t0 + 40'd60000;

    index[0] = 0;
    index[1] = 0;
    missing = 0;
    foreach (frames[i]) begin
      frame_t f;
      int     c;
      f = frames[i];
      c = f.channel;
      if (c > 1) begin
        check(1'b0, $sformatf("frame on channel %0d", c));
        continue;
      end
      if (c == 0 && f.stamp == t0 + 40'(160 * (index[0] + 1))) begin
        missing++;
        index[0]++;
      end
      check(f.stamp == t0 + 40'(c == 0 ? 160 * index[0] : 320 * index[1]),
            $sformatf("channel %0d character %0d at time %0d", c, index[c], f.stamp - t0));
      check(f.protocol == 1 && f.count == 1 && f.error == 0 && f.first_byte == (c == 0 ? 8'h00 : 8'h0f),
            $sformatf("channel %0d character %0d: protocol %0d count %0d error %0d byte %h",
                      c, index[c], f.protocol, f.count, f.error, f.first_byte));
      index[c]++;
    end
    check(missing <= 1, $sformatf("%0d characters missing on channel 0", missing));
    check(index[0] == 300, $sformatf("channel 0 ends at character %0d", index[0]));
    check(index[1] == 150, $sformatf("channel 1 delivered %0d of 150 characters", index[1]));
    access(1'b0, 4 * 0 + 3, 32'd0, data);
    ended = 300 - missing;
    check(data[15:0] == 16'(ended) && data[31:16] == 16'd0,
          $sformatf("CH_STATUS[0] %h, %0d frames delivered", data, ended));
    $display("settings write in traffic: %0d of 300 characters on channel 0, %0d of 150 on channel 1",
             300 - missing, index[1]);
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

    // SETTINGS WRITE IN TRAFFIC
    access(1'b1, 4 * 0, 32'h0000_3001, data);
    access(1'b1, 4 * 0 + 1, 32'd16, data);
    access(1'b1, 4 * 0 + 2, 32'd320, data);
    access(1'b1, 4 * 1, 32'h0000_3001, data);
    access(1'b1, 4 * 1 + 1, 32'd32, data);
    access(1'b1, 4 * 1 + 2, 32'd640, data);
    restart_traffic();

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
