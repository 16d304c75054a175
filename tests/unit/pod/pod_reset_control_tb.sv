// Reset sequencing of the pod with the record ingest as the port under test.
module pod_reset_control_tb;

  logic clk_bit = 1'b0;
  logic clk_core = 1'b0;
  logic rst_n = 1'b0;
  logic rst_bit_n = 1'b1;
  logic rst_core_n = 1'b1;
  logic test_mode = 1'b0;
  logic bit_rst_n;
  logic core_rst_n;
  logic cfg_rst_n;
  logic close;
  logic flush;
  logic drop_open_frames;

  logic [63:0] s_rec_tdata = '0;
  logic        s_rec_tvalid = 1'b1;
  logic        s_rec_tready;
  logic        rec_valid;
  logic [63:0] rec_data;
  logic        rec_ready = 1'b0;
  logic        front_end_held;

  pod_reset_control dut (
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

  record_ingest u_ingest (
    .clk            (clk_core),
    .rst_n          (core_rst_n),
    .scan_en        (1'b0),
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

  // CLOCKS
  // One clk_bit period is 10 time units; clk_core rises with every second clk_bit edge.
  initial begin
    forever begin
      #5;
      clk_bit  = 1'b1;
      clk_core = ~clk_core;
      #5;
      clk_bit = 1'b0;
    end
  end

  int errors = 0;
  int checks = 0;
  int tick = 0;
  int slowest_close = 0;

  task automatic check(input logic condition, input string message);
    checks++;
    if (!condition) begin
      errors++;
      if (errors <= 20) begin
        $display("FAIL at %0t: %s", $time, message);
      end
    end
  endtask

  // Records keep coming and bit recovery's stand-in takes them at random.
  always @(posedge clk_core) begin
    #1;
    s_rec_tdata <= {$urandom(), $urandom()};
    rec_ready   <= $urandom();
  end

  // A transfer must never be taken while the logic behind the port is in reset.
  always @(posedge clk_core) begin
    if (s_rec_tvalid && s_rec_tready) begin
      check(core_rst_n && bit_rst_n, "record taken while the logic behind the port is in reset");
    end
  end

  // Registered resets and disables change only just after an edge of their own clock.
  logic previous_core_rst_n = 1'b0;
  logic previous_close = 1'b1;
  logic previous_flush = 1'b1;

  // Leaving test mode releases the reset synchronizers' forcing at once, so that
  // half cycle is skipped like a block reset.
  logic previous_test_mode = 1'b0;

  always @(negedge clk_bit) begin
    if (rst_n && test_mode == previous_test_mode) begin
      check(core_rst_n == previous_core_rst_n || clk_core, "core_rst_n changed off a clk_core edge");
      check(close == previous_close || clk_core, "close changed off a clk_core edge");
      check(flush == previous_flush || clk_core, "flush changed off a clk_core edge");
    end
    previous_core_rst_n = core_rst_n;
    previous_close      = close;
    previous_flush      = flush;
    previous_test_mode  = test_mode;
  end

  // SAMPLES
  // Sampled one time unit after every clk_bit edge, so each sample is one bit cycle.
  task automatic step();
    @(posedge clk_bit);
    #1;
    tick++;
  endtask

  typedef enum int { CORE, BIT } reset_kind_t;

  task automatic domain_reset(input reset_kind_t kind, input int hold);
    int fall_tick;
    int rise_tick;
    int port_closed_tick;
    int core_clear_tick;
    int bit_clear_tick;
    int core_release_tick;
    int bit_release_tick;
    int port_open_tick;
    int flush_tick;
    int flush_release_tick;
    int close_release_tick;

    port_closed_tick   = -1;
    core_clear_tick    = -1;
    bit_clear_tick     = -1;
    core_release_tick  = -1;
    bit_release_tick   = -1;
    port_open_tick     = -1;
    flush_tick         = -1;
    flush_release_tick = -1;
    close_release_tick = -1;

    // Load the buffer so the bit reset has something to flush
    repeat ($urandom_range(40, 5)) step();
    check(s_rec_tready && core_rst_n && bit_rst_n && !close && !flush, "pod not running before the reset");

    #($urandom_range(8));
    if (kind == CORE) begin
      rst_core_n = 1'b0;
    end else begin
      rst_bit_n = 1'b0;
    end
    fall_tick = tick;

    // ASSERTION
    for (int n = 0; n < hold; n++) begin
      step();
      if (port_closed_tick < 0 && !s_rec_tready) begin
        port_closed_tick = tick;
      end
      if (core_clear_tick < 0 && !core_rst_n) begin
        core_clear_tick = tick;
      end
      if (bit_clear_tick < 0 && !bit_rst_n) begin
        bit_clear_tick = tick;
      end
      if (flush_tick < 0 && flush) begin
        flush_tick = tick;
      end
      if (port_closed_tick >= 0) begin
        check(!s_rec_tready, "s_rec_tready rose while the reset port is low");
      end
      if (!core_rst_n || !bit_rst_n) begin
        check(port_closed_tick >= 0 && port_closed_tick < tick, "logic cleared before s_rec_tready was low");
      end
      check(cfg_rst_n, "setting registers reset by a domain reset");
      check(flush == drop_open_frames, "flush and drop_open_frames differ");
    end

    check(port_closed_tick >= 0 && port_closed_tick - fall_tick <= 16,
          $sformatf("port closed %0d clk_bit cycles after the reset port fell", port_closed_tick - fall_tick));
    if (port_closed_tick - fall_tick > slowest_close) begin
      slowest_close = port_closed_tick - fall_tick;
    end
    check(bit_clear_tick >= 0, "bit recovery never cleared");
    if (kind == CORE) begin
      check(core_clear_tick >= 0, "core logic never cleared");
    end else begin
      check(core_clear_tick < 0, "core logic cleared by a bit reset");
      check(flush_tick >= 0 && flush_tick < bit_clear_tick, "buffer not flushed before bit recovery is cleared");
      check(!rec_valid, "records still offered to bit recovery during its reset");
    end

    // RELEASE
    #($urandom_range(8));
    if (kind == CORE) begin
      rst_core_n = 1'b1;
    end else begin
      rst_bit_n = 1'b1;
    end
    rise_tick = tick;
    for (int n = 0; n < 40; n++) begin
      step();
      if (core_release_tick < 0 && core_rst_n) begin
        core_release_tick = tick;
      end
      if (bit_release_tick < 0 && bit_rst_n) begin
        bit_release_tick = tick;
      end
      if (flush_release_tick < 0 && !flush) begin
        flush_release_tick = tick;
      end
      if (close_release_tick < 0 && !close) begin
        close_release_tick = tick;
      end
      if (port_open_tick < 0 && s_rec_tready) begin
        port_open_tick = tick;
      end
      check(cfg_rst_n, "setting registers reset by a domain reset");
      if (kind == BIT) begin
        check(core_rst_n, "core logic cleared by a bit reset");
      end
      if (s_rec_tready) begin
        check(core_rst_n && bit_rst_n, "s_rec_tready high while logic is in reset");
      end
    end

    check(port_open_tick > 0, "port never opened after the reset");
    check(port_open_tick > bit_release_tick, "port opened before bit recovery was released");
    check(close_release_tick > bit_release_tick, "close released with bit recovery still in reset");
    if (kind == CORE) begin
      check(port_open_tick > core_release_tick, "port opened before the core logic was released");
      check(close_release_tick > core_release_tick, "close released with the core logic still in reset");
    end else begin
      check(flush_release_tick > bit_release_tick, "flush ended before bit recovery was released");
    end
    check(port_open_tick > rise_tick, "port opened before the reset port rose");
  endtask

  task automatic block_reset();
    #($urandom_range(8));
    rst_n = 1'b0;
    #1;
    check(!bit_rst_n && !core_rst_n && !cfg_rst_n, "rst_n did not assert every reset at once");
    check(!s_rec_tready && close && flush && drop_open_frames, "rst_n did not close the port at once");
    repeat (70) step();
    #($urandom_range(8));
    rst_n = 1'b1;
    begin
      int cfg_release;
      int core_release;
      int bit_release;
      int port_open;
      cfg_release  = -1;
      core_release = -1;
      bit_release  = -1;
      port_open    = -1;
      for (int n = 0; n < 40; n++) begin
        step();
        if (cfg_release < 0 && cfg_rst_n) cfg_release = tick;
        if (core_release < 0 && core_rst_n) core_release = tick;
        if (bit_release < 0 && bit_rst_n) bit_release = tick;
        if (port_open < 0 && s_rec_tready) port_open = tick;
      end
      check(cfg_release > 0 && core_release > 0 && bit_release > 0, "a domain was not released after rst_n");
      check(port_open > core_release && port_open > bit_release, "port opened before the logic was released");
    end
  endtask

  initial begin
    repeat (3) step();
    #2;
    rst_n = 1'b1;
    repeat (20) step();

    for (int round = 0; round < 40; round++) begin
      domain_reset(CORE, $urandom_range(100, 64));
      domain_reset(BIT, $urandom_range(100, 64));
      if (round % 8 == 0) begin
        block_reset();
      end
    end

    // OVERLAPPING DOMAIN RESETS
    for (int round = 0; round < 10; round++) begin
      #($urandom_range(8));
      rst_bit_n = 1'b0;
      repeat ($urandom_range(30)) step();
      rst_core_n = 1'b0;
      repeat (70) begin
        step();
        if (!core_rst_n || !bit_rst_n) begin
          check(!s_rec_tready, "s_rec_tready high during overlapping resets");
        end
      end
      rst_bit_n = (round % 2 == 0);
      repeat ($urandom_range(30)) step();
      rst_bit_n  = 1'b1;
      rst_core_n = 1'b1;
      repeat (30) begin
        step();
        if (s_rec_tready) begin
          check(core_rst_n && bit_rst_n, "s_rec_tready high with logic in reset after overlapping resets");
        end
      end
      check(s_rec_tready && core_rst_n && bit_rst_n, "pod not running after overlapping resets");
    end

    // TEST MODE
    // The request synchronizers and the reset synchronizers read inactive.
    test_mode = 1'b1;
    repeat (2) step();
    rst_bit_n  = 1'b0;
    rst_core_n = 1'b0;
    repeat (70) begin
      step();
      check(bit_rst_n && core_rst_n && cfg_rst_n, "reset asserted in test mode");
    end
    check(!close && !flush && s_rec_tready, "port closed by a reset request in test mode");
    rst_n = 1'b0;
    #1;
    check(bit_rst_n && core_rst_n && cfg_rst_n, "rst_n asserted a reset in test mode");
    repeat (5) step();
    rst_n = 1'b1;
    rst_bit_n  = 1'b1;
    rst_core_n = 1'b1;
    test_mode  = 1'b0;
    repeat (40) step();
    check(s_rec_tready && bit_rst_n && core_rst_n && cfg_rst_n, "pod not running after test mode");

    $display("slowest port close %0d clk_bit cycles after the reset port fell", slowest_close);
    if (errors == 0) begin
      $display("PASS pod_reset_control (%0d checks)", checks);
    end else begin
      $display("FAIL pod_reset_control (%0d errors)", errors);
    end
    $finish;
  end

endmodule
