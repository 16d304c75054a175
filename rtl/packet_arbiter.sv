// Round-robin arbiter over the pods' packet streams, one whole frame at a time.
module packet_arbiter (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        port_open,
  input  logic        scan_en,
  input  logic [31:0] pkt_tdata  [4],
  input  logic [3:0]  pkt_tlast,
  input  logic [3:0]  pkt_tvalid,
  output logic [3:0]  pkt_tready,
  output logic [31:0] out_data,
  output logic        out_last,
  output logic        out_valid,
  input  logic        out_ready
);

  // GRANT

  logic [1:0] grant_q;    // pod that owns the stream
  logic       first_q;    // next word from the granted pod is word 0
  logic       take;
  logic       take_last;
  logic       stage_free;
  logic       choose;
  logic [1:0] chosen;

  assign stage_free = ~out_valid | out_ready;
  assign take       = port_open & stage_free & pkt_tvalid[grant_q];
  assign take_last  = take & pkt_tlast[grant_q];

  // Search starts at the pod after the current one, so a busy pod waits one turn
  always_comb begin
    chosen = grant_q;
    for (int step = 3; step >= 0; step--) begin
      if (pkt_tvalid[2'(grant_q + 2'(step) + 2'd1)]) begin
        chosen = 2'(grant_q + 2'(step) + 2'd1);
      end
    end
  end

  // An idle grant is moved only between frames, so a frame is never split
  assign choose = take_last | (first_q & ~pkt_tvalid[grant_q]);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      grant_q <= 2'd3;
      first_q <= 1'b1;
    end else begin
      if (choose) begin
        grant_q <= chosen;
      end
      if (take) begin
        first_q <= pkt_tlast[grant_q];
      end
    end
  end

  always_comb begin
    pkt_tready = 4'b0000;
    pkt_tready[grant_q] = port_open & stage_free;
  end

  // OUTPUT STAGE

  logic [31:0] word;
  logic        stage_clk;

  // Channel field of word 0 moves to the block-wide numbering
  always_comb begin
    word = pkt_tdata[grant_q];
    if (first_q) begin
      word[31:27] = pkt_tdata[grant_q][31:27] + {grant_q, 3'b000};
    end
  end

  clock_gate u_stage_gate (
    .clk         (clk),
    .enable      (take),
    .test_enable (scan_en),
    .gated_clk   (stage_clk)
  );

  always_ff @(posedge stage_clk or negedge rst_n) begin
    if (!rst_n) begin
      out_data <= '0;
      out_last <= 1'b0;
    end else begin
      out_data <= word;
      out_last <= pkt_tlast[grant_q];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else if (stage_free) begin
      out_valid <= take;
    end
  end

endmodule
