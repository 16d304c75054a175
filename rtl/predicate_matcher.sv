// Frame matcher that compares every frame with the predicates and pulses the trigger lines.
module predicate_matcher #(
  parameter int PREDICATES = 12
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,
  input  logic [31:0]                 word_data,
  input  logic                        word_last,
  input  logic                        word_take,
  input  logic                        match_enable,
  input  logic [PREDICATES-1:0]       pred_enable,
  input  logic [PREDICATES-1:0][3:0]  pred_offset,
  input  logic [PREDICATES-1:0][1:0]  pred_line,
  input  logic [PREDICATES-1:0][3:0]  pred_protocols,
  input  logic [PREDICATES-1:0][31:0] pred_value,
  input  logic [PREDICATES-1:0][31:0] pred_mask,
  input  logic [PREDICATES-1:0][31:0] pred_channels,
  output logic                        result_valid,
  output logic [3:0]                  result_hits
);

  localparam int GROUPS = (PREDICATES + 3) / 4;

  // FILL BUFFER

  logic [2:0]  word_index_q;
  logic [20:0] head_q;      // channel, protocol, count, byte 0
  logic [31:0] fill [3];    // words 2 to 4
  logic        head_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_index_q <= 3'd0;
    end else if (word_take) begin
      word_index_q <= word_last ? 3'd0 : word_index_q + 3'd1;
    end
  end

  clock_gate u_head_gate (
    .clk         (clk),
    .enable      (word_take & (word_index_q == 3'd0)),
    .test_enable (scan_en),
    .gated_clk   (head_clk)
  );

  always_ff @(posedge head_clk or negedge rst_n) begin
    if (!rst_n) begin
      head_q <= '0;
    end else begin
      head_q <= {word_data[31:19], word_data[15:8]};
    end
  end

  for (genvar w = 0; w < 3; w++) begin : g_fill
    logic [31:0] word_q;
    logic        word_clk;

    clock_gate u_fill_gate (
      .clk         (clk),
      .enable      (word_take & (word_index_q == 3'(w + 2))),
      .test_enable (scan_en),
      .gated_clk   (word_clk)
    );

    always_ff @(posedge word_clk or negedge rst_n) begin
      if (!rst_n) begin
        word_q <= '0;
      end else begin
        word_q <= word_data;
      end
    end

    assign fill[w] = word_q;
  end

  // PACKET REGISTER

  // Bytes past the last word keep stale data, which the count check masks off
  logic [140:0] frame_next;
  logic         frame_load;

  assign frame_load = word_take & word_last;

  always_comb begin
    frame_next[140:128] = head_q[20:8];
    frame_next[7:0]     = head_q[7:0];
    for (int w = 0; w < 3; w++) begin
      frame_next[8 + 32 * w +: 32] = (word_index_q == 3'(w + 2)) ? word_data : fill[w];
    end
    frame_next[127:104] = word_data[23:0];
  end

  // One copy per group of four predicates keeps the byte-select fanout low
  logic [140:0] frame_copy [GROUPS];
  logic         frame_valid_q;

  for (genvar g = 0; g < GROUPS; g++) begin : g_copy
    logic [140:0] copy_q;
    logic         copy_clk;

    clock_gate u_copy_gate (
      .clk         (clk),
      .enable      (frame_load),
      .test_enable (scan_en),
      .gated_clk   (copy_clk)
    );

    always_ff @(posedge copy_clk or negedge rst_n) begin
      if (!rst_n) begin
        copy_q <= '0;
      end else begin
        copy_q <= frame_next;
      end
    end

    assign frame_copy[g] = copy_q;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_valid_q <= 1'b0;
    end else begin
      frame_valid_q <= frame_load;
    end
  end

  // BYTE SELECT

  // Every predicate field is sampled here, so a frame sees one register write whole
  logic [31:0] difference_q [PREDICATES];
  logic        qualified_q  [PREDICATES];
  logic [1:0]  line_q       [PREDICATES];
  logic        select_valid_q;

  for (genvar p = 0; p < PREDICATES; p++) begin : g_select
    logic [140:0] frame;
    logic [4:0]   channel;
    logic [2:0]   protocol;
    logic [4:0]   count;
    logic [31:0]  selected;
    logic [3:0]   in_range;
    logic [3:0]   needed;
    logic         protocol_ok;
    logic         range_ok;

    assign frame    = frame_copy[p / 4];
    assign channel  = frame[140:136];
    assign protocol = frame[135:133];
    assign count    = frame[132:128];

    for (genvar i = 0; i < 4; i++) begin : g_byte
      logic [4:0] position;

      assign position    = {1'b0, pred_offset[p]} + 5'(i);
      assign selected[8 * i +: 8] = frame[8 * position[3:0] +: 8];
      assign in_range[i] = position < count;
      assign needed[i]   = |pred_mask[p][8 * i +: 8];
    end

    assign protocol_ok = (protocol >= 3'd1) & (protocol <= 3'd4) & pred_protocols[p][2'(protocol - 3'd1)];
    assign range_ok    = &(in_range | ~needed);

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        difference_q[p] <= '0;
        qualified_q[p]  <= 1'b0;
        line_q[p]       <= 2'd0;
      end else begin
        difference_q[p] <= (selected ^ pred_value[p]) & pred_mask[p];
        qualified_q[p]  <= match_enable & pred_enable[p] & pred_channels[p][channel] & protocol_ok & range_ok;
        line_q[p]       <= pred_line[p];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      select_valid_q <= 1'b0;
    end else begin
      select_valid_q <= frame_valid_q;
    end
  end

  // COMPARE

  logic [3:0] hits;
  logic [3:0] hits_q;
  logic       result_valid_q;

  always_comb begin
    hits = 4'b0000;
    for (int p = 0; p < PREDICATES; p++) begin
      if (qualified_q[p] & ~|difference_q[p]) begin
        hits[line_q[p]] = 1'b1;
      end
    end
  end

  // Hits stay zero between frames, so the same register drives the trigger pulses
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hits_q         <= 4'b0000;
      result_valid_q <= 1'b0;
    end else begin
      hits_q         <= select_valid_q ? hits : 4'b0000;
      result_valid_q <= select_valid_q;
    end
  end

  assign result_valid = result_valid_q;
  assign result_hits  = hits_q;

endmodule
