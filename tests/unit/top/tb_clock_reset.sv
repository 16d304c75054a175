// Divider, phase outputs and reset sequencing of clock_reset_unit.
`timescale 1ns / 1ps
module tb_clock_reset;

  logic clk_bit = 1'b0;
  logic scan_clk = 1'b0;
  logic test_mode = 1'b0;
  logic rst_n = 1'b1;
  logic rst_core_n = 1'b1;
  logic rst_cfg_n = 1'b1;
  logic bit_clk;
  logic core_clk;
  logic cfg_clk;
  logic core_phase;
  logic cfg_phase;
  logic core_rst_n;
  logic core_open;
  logic cfg_rst_n;
  logic cfg_open;
  int   errors = 0;

  clock_reset_unit dut (.*);

  always #2.5 clk_bit = ~clk_bit;
  always #20 scan_clk = ~scan_clk;

  // Edge bookkeeping on every clk_bit rising edge
  int   edge_count = 0;
  logic core_before;
  logic cfg_before;
  logic core_phase_before;
  logic cfg_phase_before;
  logic checking = 1'b0;
  int   core_rises = 0;
  int   cfg_rises = 0;

  always @(posedge clk_bit) begin
    core_before       = core_clk;
    cfg_before        = cfg_clk;
    core_phase_before = core_phase;
    cfg_phase_before  = cfg_phase;
    #0.5;
    edge_count++;
    if (checking) begin
      if (core_clk == core_before) begin
        if (errors < 20) $display("ERROR core clock did not toggle at edge %0d", edge_count);
        errors++;
      end
      if ((~core_before & core_clk) != core_phase_before) begin
        if (errors < 20) $display("ERROR core_phase %b but core rise %b at edge %0d", core_phase_before, ~core_before & core_clk, edge_count);
        errors++;
      end
      if ((~cfg_before & cfg_clk) != cfg_phase_before) begin
        if (errors < 20) $display("ERROR cfg_phase %b but cfg rise %b at edge %0d", cfg_phase_before, ~cfg_before & cfg_clk, edge_count);
        errors++;
      end
      if ((~cfg_before & cfg_clk) & ~(~core_before & core_clk)) begin
        if (errors < 20) $display("ERROR cfg rose without core at edge %0d", edge_count);
        errors++;
      end
      core_rises += int'(~core_before & core_clk);
      cfg_rises  += int'(~cfg_before & cfg_clk);
    end
  end

  task automatic check(input logic condition, input string message);
    if (!condition) begin
      if (errors < 20) $display("ERROR %s", message);
      errors++;
    end
  endtask

  // Releases rst_n just after an edge and returns the edge on which both clocks first rise
  task automatic release_and_measure(output int first_edge);
    int start;
    @(posedge clk_bit);
    #1;
    rst_n = 1'b1;
    start = edge_count;
    first_edge = 0;
    while (first_edge == 0) begin
      @(posedge clk_bit);
      #0.6;
      if (core_clk) begin
        first_edge = edge_count - start;
        check(cfg_clk, "cfg clock did not start with core clock");
      end
      if (edge_count - start > 20) begin
        first_edge = -1;
      end
    end
  endtask

  // Measures clk_bit edges from a reset request to the port disable
  task automatic measure_close(input bit core, output int edges);
    int start;
    #1.3;
    if (core) rst_core_n = 1'b0;
    else rst_cfg_n = 1'b0;
    start = edge_count;
    edges = -1;
    for (int i = 0; i < 40; i++) begin
      @(posedge clk_bit);
      #0.6;
      if (edges < 0 && !(core ? core_open : cfg_open)) begin
        edges = edge_count - start;
      end
      if (core) check(core_rst_n | ~core_open, "core cleared while open");
      else check(cfg_rst_n | ~cfg_open, "cfg cleared while open");
    end
    check(core ? ~core_rst_n : ~cfg_rst_n, "domain not cleared during reset");
    if (core) rst_core_n = 1'b1;
    else rst_cfg_n = 1'b1;
    for (int i = 0; i < 40; i++) begin
      @(posedge clk_bit);
      #0.6;
      if (core) check(core_rst_n | ~core_open, "core opened before release");
      else check(cfg_rst_n | ~cfg_open, "cfg opened before release");
    end
    check(core ? (core_open & core_rst_n) : (cfg_open & cfg_rst_n), "domain did not come back");
  endtask

  int first_edge;
  int close_edges;

  // Watchdog
  initial begin
    #20_000;
    $fatal(1, "FAIL tb_clock_reset: timed out");
  end

  initial begin
    #1;
    rst_n = 1'b0;
    // Clocks stay low in reset
    repeat (10) begin
      @(posedge clk_bit);
      #0.6;
      check(~core_clk & ~cfg_clk & ~core_phase & ~cfg_phase, "clock or phase active in reset");
    end

    release_and_measure(first_edge);
    $display("first clk_core and clk_cfg rise on clk_bit edge %0d after rst_n rises", first_edge);
    check(first_edge == 4, "restart edge is not 4");
    checking = 1'b1;
    repeat (64) @(posedge clk_bit);
    #1;
    check(core_rises == 32, $sformatf("core rises %0d in 64 edges", core_rises));
    check(cfg_rises == 16, $sformatf("cfg rises %0d in 64 edges", cfg_rises));
    repeat (12) @(posedge cfg_clk);
    check(core_open & cfg_open & core_rst_n & cfg_rst_n, "domains not open after rst_n");

    // Domain resets, requested at several phases
    for (int phase = 0; phase < 4; phase++) begin
      repeat (phase) @(posedge clk_bit);
      measure_close(1'b1, close_edges);
      $display("core ports closed %0d clk_bit edges after rst_core_n fell", close_edges);
      check(close_edges > 0 && close_edges <= 16, "core close not within 16 edges");
      measure_close(1'b0, close_edges);
      $display("cfg ports closed %0d clk_bit edges after rst_cfg_n fell", close_edges);
      check(close_edges > 0 && close_edges <= 16, "cfg close not within 16 edges");
    end

    // rst_n again in the middle of a high phase
    checking = 1'b0;
    @(posedge cfg_clk);
    #1;
    rst_n = 1'b0;
    #0.1;
    check(~core_clk & ~cfg_clk & ~core_open & ~cfg_open & ~core_rst_n & ~cfg_rst_n, "rst_n did not stop everything at once");
    repeat (20) @(posedge clk_bit);
    release_and_measure(first_edge);
    check(first_edge == 4, "second restart edge is not 4");
    checking = 1'b1;
    repeat (40) @(posedge clk_bit);
    checking = 1'b0;

    // Test mode: every root on scan_clk, resets held inactive
    test_mode = 1'b1;
    rst_n = 1'b0;
    #1;
    check(core_rst_n & cfg_rst_n, "resets not forced off in test mode");
    for (int i = 0; i < 4; i++) begin
      #7;
      check(core_clk == scan_clk && cfg_clk == scan_clk && bit_clk == scan_clk, "clock roots do not follow scan_clk");
    end

    if (errors == 0) begin
      $display("PASS tb_clock_reset");
    end else begin
      $fatal(1, "FAIL tb_clock_reset: %0d errors", errors);
    end
    $finish;
  end

endmodule
