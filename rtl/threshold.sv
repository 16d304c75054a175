// Sign of a carry-save sum less a bound, for the lane's sample comparisons.
module threshold (
  input  logic [25:0] half_sum,
  input  logic [25:0] half_carry,
  input  logic [23:0] bound,
  output logic        above          // the sum exceeds the bound
);

  logic [25:0] negated;
  logic [25:0] check_sum;
  logic [25:0] check_carry;
  logic        top;

  assign negated = ~{2'b00, bound};
  assign check_sum = half_sum ^ negated;
  assign check_carry = {half_carry[24:0] | (half_sum[24:0] & negated[24:0]), 1'b0};

  carry_tree #(
    .WIDTH (25)
  ) u_tree (
    .generate_in  (check_sum[24:0] & check_carry[24:0]),
    .propagate_in (check_sum[24:0] | check_carry[24:0]),
    .carry_out    (top)
  );

  assign above = !(check_sum[25] ^ check_carry[25] ^ top);

endmodule
