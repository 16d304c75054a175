// Clock dividers, clock roots and reset sequencing of the top level.
module clock_reset_unit (
  input  logic clk_bit,
  input  logic scan_clk,
  input  logic test_mode,
  input  logic rst_n,
  input  logic rst_core_n,
  input  logic rst_cfg_n,
  output logic bit_clk,
  output logic core_clk,
  output logic cfg_clk,
  output logic core_phase,
  output logic cfg_phase,
  output logic core_rst_n,  // clears the clk_core logic
  output logic core_open,   // clk_core ports and crossings enabled
  output logic cfg_rst_n,   // clears the clk_cfg logic
  output logic cfg_open     // clk_cfg ports and crossings enabled
);

  // CLOCK ROOTS

  logic core_divider_q;
  logic cfg_divider_q;
  logic core_buffered;
  logic cfg_buffered;

  clock_mux u_bit_clock_mux (
    .func_clk    (clk_bit),
    .test_clk    (scan_clk),
    .select_test (test_mode),
    .clk_out     (bit_clk)
  );

  clock_buffer u_core_clock_buffer (
    .clk_in  (core_divider_q),
    .clk_out (core_buffered)
  );

  clock_buffer u_cfg_clock_buffer (
    .clk_in  (cfg_divider_q),
    .clk_out (cfg_buffered)
  );

  clock_mux u_core_clock_mux (
    .func_clk    (core_buffered),
    .test_clk    (scan_clk),
    .select_test (test_mode),
    .clk_out     (core_clk)
  );

  clock_mux u_cfg_clock_mux (
    .func_clk    (cfg_buffered),
    .test_clk    (scan_clk),
    .select_test (test_mode),
    .clk_out     (cfg_clk)
  );

  // DIVIDER

  logic divider_rst_n;
  logic divider_run_q;
  logic core_divider_next;
  logic cfg_divider_next;

  reset_synchronizer u_divider_reset (
    .clk       (bit_clk),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst_n_out (divider_rst_n)
  );

  // Both divided clocks rise together on the edge after core_divider_q was low
  assign core_divider_next = divider_run_q & ~core_divider_q;
  assign cfg_divider_next  = divider_run_q & (cfg_divider_q ^ ~core_divider_q);

  always_ff @(posedge bit_clk or negedge divider_rst_n) begin
    if (!divider_rst_n) begin
      divider_run_q  <= 1'b0;
      core_divider_q <= 1'b0;
      cfg_divider_q  <= 1'b0;
      core_phase     <= 1'b0;
      cfg_phase      <= 1'b0;
    end else begin
      divider_run_q  <= 1'b1;
      core_divider_q <= core_divider_next;
      cfg_divider_q  <= cfg_divider_next;
      core_phase     <= ~core_divider_next;
      cfg_phase      <= ~core_divider_next & ~cfg_divider_next;
    end
  end

  // CORE DOMAIN RESET

  logic core_base_rst_n;
  logic core_request_sync;
  logic core_request_n;
  logic core_clear_q;
  logic core_open_q;

  reset_synchronizer u_core_reset (
    .clk       (core_clk),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_base_rst_n)
  );

  synchronizer #(
    .RESET_VALUE (1'b0)
  ) u_core_request (
    .clk      (core_clk),
    .rst_n    (core_base_rst_n),
    .data_in  (rst_core_n),
    .data_out (core_request_sync)
  );

  assign core_request_n = core_request_sync | test_mode;

  // The ports close a cycle before the clear, and on release they open a cycle after it
  always_ff @(posedge core_clk or negedge core_base_rst_n) begin
    if (!core_base_rst_n) begin
      core_open_q  <= 1'b0;
      core_clear_q <= 1'b0;
    end else begin
      core_open_q  <= core_request_n & core_clear_q;
      core_clear_q <= core_request_n | core_open_q;
    end
  end

  assign core_rst_n = core_clear_q | test_mode;
  assign core_open  = core_open_q;

  // CFG DOMAIN RESET

  logic cfg_base_rst_n;
  logic cfg_request_sync;
  logic cfg_request_n;
  logic cfg_clear_q;
  logic cfg_open_q;

  reset_synchronizer u_cfg_reset (
    .clk       (cfg_clk),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst_n_out (cfg_base_rst_n)
  );

  synchronizer #(
    .RESET_VALUE (1'b0)
  ) u_cfg_request (
    .clk      (cfg_clk),
    .rst_n    (cfg_base_rst_n),
    .data_in  (rst_cfg_n),
    .data_out (cfg_request_sync)
  );

  assign cfg_request_n = cfg_request_sync | test_mode;

  always_ff @(posedge cfg_clk or negedge cfg_base_rst_n) begin
    if (!cfg_base_rst_n) begin
      cfg_open_q  <= 1'b0;
      cfg_clear_q <= 1'b0;
    end else begin
      cfg_open_q  <= cfg_request_n & cfg_clear_q;
      cfg_clear_q <= cfg_request_n | cfg_open_q;
    end
  end

  assign cfg_rst_n = cfg_clear_q | test_mode;
  assign cfg_open  = cfg_open_q;

endmodule
