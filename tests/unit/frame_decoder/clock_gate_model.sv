// Behavioural latch clock gate standing in for the kit cell in simulation.
module clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gated_clk
);

  logic open_gate;

  always_latch begin
    if (!clk) begin
      open_gate = enable || test_enable;
    end
  end

  assign gated_clk = clk && open_gate;

endmodule
