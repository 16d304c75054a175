// Glitch-tolerant clock select between a functional and a test clock.
module clock_mux (
  input  logic func_clk,
  input  logic test_clk,
  input  logic select_test,
  output logic clk_out
);

  // Static select only: test_mode never changes while clocks run
  sg13g2_mux2_2 u_cell (
    .A0 (func_clk),
    .A1 (test_clk),
    .S  (select_test),
    .X  (clk_out)
  );

endmodule
