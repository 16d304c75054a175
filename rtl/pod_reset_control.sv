// Reset sequencing of the pod: close the ports, clear the logic, release in reverse.
module pod_reset_control (
  input  logic clk_bit,
  input  logic clk_core,
  input  logic rst_n,
  input  logic rst_bit_n,
  input  logic rst_core_n,
  input  logic test_mode,
  output logic bit_rst_n,
  output logic core_rst_n,
  output logic cfg_rst_n,
  output logic close,
  output logic flush,
  output logic drop_open_frames
);

  // BLOCK RESET
  logic bit_base_n;
  logic core_base_n;

  reset_synchronizer u_bit_base (
    .clk       (clk_bit),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst_n_out (bit_base_n)
  );

  reset_synchronizer u_core_base (
    .clk       (clk_core),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_base_n)
  );

  assign cfg_rst_n = core_base_n;

  // REQUEST SYNCHRONIZERS
  // Both reset to the requesting state, so leaving a block reset walks through the
  // same release order as a domain reset.
  logic bit_request_sync_n;
  logic core_request_sync_n;
  logic bit_request;
  logic core_request;

  synchronizer #(
    .RESET_VALUE (1'b0)
  ) u_bit_request (
    .clk      (clk_bit),
    .rst_n    (bit_base_n),
    .data_in  (rst_bit_n),
    .data_out (bit_request_sync_n)
  );

  synchronizer #(
    .RESET_VALUE (1'b0)
  ) u_core_request (
    .clk      (clk_core),
    .rst_n    (core_base_n),
    .data_in  (rst_core_n),
    .data_out (core_request_sync_n)
  );

  assign bit_request  = ~(bit_request_sync_n | test_mode);
  assign core_request = ~(core_request_sync_n | test_mode);

  // CORE SEQUENCE
  // close_q drops s_rec_tready one cycle later, and closed_q marks that the port flop
  // has fallen. A domain is cleared only while both are set, so the port is low
  // before the logic behind it is cleared. Every core reset also clears bit recovery,
  // and bit_close_q stays set until one clk_bit cycle after bit recovery is released,
  // so close_q falls only once both domains run again.
  logic close_q;
  logic closed_q;
  logic flush_q;
  logic core_reset_n_q;
  logic bit_close_q;
  logic bit_reset_n_q;
  logic ports_closed;

  assign ports_closed = close_q & closed_q;

  always_ff @(posedge clk_core or negedge core_base_n) begin
    if (!core_base_n) begin
      close_q        <= 1'b1;
      closed_q       <= 1'b1;
      flush_q        <= 1'b1;
      core_reset_n_q <= 1'b0;
    end else begin
      close_q        <= core_request | bit_close_q;
      closed_q       <= close_q;
      flush_q        <= bit_close_q;
      core_reset_n_q <= ~(core_request & ports_closed);
    end
  end

  // BIT SEQUENCE
  // A core reset also clears bit recovery, one clk_bit cycle after the core logic.
  always_ff @(posedge clk_bit or negedge bit_base_n) begin
    if (!bit_base_n) begin
      bit_close_q   <= 1'b1;
      bit_reset_n_q <= 1'b0;
    end else begin
      bit_close_q   <= bit_request | ~bit_reset_n_q;
      bit_reset_n_q <= ~((bit_request & ports_closed) | ~core_reset_n_q);
    end
  end

  // OUTPUTS
  // The registered resets are scan flops, so test mode holds them inactive.
  assign bit_rst_n        = bit_reset_n_q | test_mode;
  assign core_rst_n       = core_reset_n_q | test_mode;
  assign close            = close_q;
  assign flush            = flush_q;
  assign drop_open_frames = flush_q;

endmodule
