// Carry-select adder of short ripple blocks joined by kit muxes.
module carry_select #(
  parameter int              WIDTH = 26,
  parameter int              BLOCK = 7,
  parameter logic [WIDTH-1:0] USED = '1   // sum bits that are read
) (
  input  logic [WIDTH-1:0] a,
  input  logic [WIDTH-1:0] b,
  input  logic             carry_in,
  output logic [WIDTH-1:0] sum
);

  localparam int BLOCKS = (WIDTH + BLOCK - 1) / BLOCK;

  // The blocks are ripple chains and the choice is a kit cell, which ABC cannot merge
  // into one long chain while it recovers area.
  function automatic logic [BLOCK:0] ripple(input logic [BLOCK-1:0] x, input logic [BLOCK-1:0] y,
                                            input logic carry);
    logic [BLOCK:0] result;
    for (int i = 0; i < BLOCK; i++) begin
      result[i] = x[i] ^ y[i] ^ carry;
      carry = (x[i] & y[i]) | (carry & (x[i] ^ y[i]));
    end
    result[BLOCK] = carry;
    return result;
  endfunction

  logic [BLOCKS:0] carry;

  assign carry[0] = carry_in;

  for (genvar k = 0; k < BLOCKS; k++) begin : g_block
    localparam int LOW = k * BLOCK;
    localparam int SIZE = (WIDTH - LOW < BLOCK) ? WIDTH - LOW : BLOCK;

    logic [BLOCK-1:0] x;
    logic [BLOCK-1:0] y;

    always_comb begin
      x = '0;
      y = '0;
      for (int i = 0; i < SIZE; i++) begin
        x[i] = a[LOW + i];
        y[i] = b[LOW + i];
      end
    end

    if (k == 0) begin : g_first
      logic [BLOCK:0] plain;

      assign plain = ripple(x, y, carry_in);
      assign carry[1] = plain[SIZE];

      for (genvar i = 0; i < SIZE; i++) begin : g_bit
        assign sum[LOW + i] = plain[i];
      end
    end else begin : g_next
      logic [BLOCK:0] plain;
      logic [BLOCK:0] carried;

      assign plain = ripple(x, y, 1'b0);
      assign carried = ripple(x, y, 1'b1);

      if (k < BLOCKS - 1) begin : g_carry
        sg13g2_mux2_2 u_carry (
          .A0 (plain[SIZE]),
          .A1 (carried[SIZE]),
          .S  (carry[k]),
          .X  (carry[k + 1])
        );
      end else begin : g_last
        assign carry[k + 1] = 1'b0;
      end

      for (genvar i = 0; i < SIZE; i++) begin : g_bit
        if (USED[LOW + i]) begin : g_used
          sg13g2_mux2_2 u_pick (
            .A0 (plain[i]),
            .A1 (carried[i]),
            .S  (carry[k]),
            .X  (sum[LOW + i])
          );
        end else begin : g_unused
          assign sum[LOW + i] = 1'b0;
        end
      end
    end
  end

endmodule
