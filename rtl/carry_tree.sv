// Carry out of a sum from its generate and propagate bits, as a tree whose top levels are kit cells.
module carry_tree #(
  parameter int WIDTH = 25,
  parameter int KIT_LEVELS = 3     // top levels built of kit cells
) (
  input  logic [WIDTH-1:0] generate_in,
  input  logic [WIDTH-1:0] propagate_in,
  output logic             carry_out
);

  // node counts per level, halved and rounded up until one is left
  function automatic int nodes(input int level);
    int count;
    count = WIDTH;
    for (int l = 0; l < level; l++) begin
      count = (count + 1) / 2;
    end
    return count;
  endfunction

  function automatic int levels();
    int count;
    int depth;
    count = WIDTH;
    depth = 0;
    while (count > 1) begin
      count = (count + 1) / 2;
      depth++;
    end
    return depth;
  endfunction

  localparam int LEVELS = levels();

  // A propagate bit is needed where it feeds a generate cell higher up, directly as a
  // high child or through the propagate cells above it
  function automatic bit propagate_needed(input int level, input int index);
    int l;
    int i;
    l = level;
    i = index;
    while (l < LEVELS) begin
      if (i % 2 == 1 && i < nodes(l)) begin
        return 1'b1;
      end
      l++;
      i = i / 2;
    end
    return 1'b0;
  endfunction

  logic [LEVELS:0][WIDTH-1:0] generate_bits;
  logic [LEVELS:0][WIDTH-1:0] propagate_bits;

  assign generate_bits[0] = generate_in;
  assign propagate_bits[0] = propagate_in;

  for (genvar l = 0; l < LEVELS; l++) begin : g_level
    localparam int BELOW = nodes(l);
    localparam int ABOVE = nodes(l + 1);

    for (genvar i = 0; i < ABOVE; i++) begin : g_node
      if (2 * i + 1 < BELOW && l < LEVELS - KIT_LEVELS) begin : g_pair
        assign generate_bits[l + 1][i] = generate_bits[l][2 * i + 1]
                                       | (propagate_bits[l][2 * i + 1] & generate_bits[l][2 * i]);
        assign propagate_bits[l + 1][i] = propagate_bits[l][2 * i + 1] & propagate_bits[l][2 * i];
      end else if (2 * i + 1 < BELOW) begin : g_kit
        sg13g2_a21o_1 u_generate (
          .A1 (propagate_bits[l][2 * i + 1]),
          .A2 (generate_bits[l][2 * i]),
          .B1 (generate_bits[l][2 * i + 1]),
          .X  (generate_bits[l + 1][i])
        );

        if (propagate_needed(l + 1, i)) begin : g_propagate
          sg13g2_and2_1 u_propagate (
            .A (propagate_bits[l][2 * i + 1]),
            .B (propagate_bits[l][2 * i]),
            .X (propagate_bits[l + 1][i])
          );
        end else begin : g_unread
          assign propagate_bits[l + 1][i] = 1'b0;
        end
      end else begin : g_pass
        assign generate_bits[l + 1][i] = generate_bits[l][2 * i];
        assign propagate_bits[l + 1][i] = propagate_bits[l][2 * i];
      end
    end

    for (genvar i = ABOVE; i < WIDTH; i++) begin : g_unused
      assign generate_bits[l + 1][i] = 1'b0;
      assign propagate_bits[l + 1][i] = 1'b0;
    end
  end

  assign carry_out = generate_bits[LEVELS][0];

endmodule
