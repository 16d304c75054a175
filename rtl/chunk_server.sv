// Round-robin choice among closed chunks and the chunk output register.
module chunk_server (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,
  input  logic                core_edge,     // this cycle ends on a clk_core rising edge
  input  logic                launch_edge,   // this cycle ends between two clk_core edges
  input  logic [7:0]          open_used,
  output logic [7:0]          flush_grant,
  output logic [7:0]          serve,         // one-hot choice, registered by the queues
  input  logic [7:0]          queue_valid,
  input  logic [7:0][4:0]     queue_count,
  input  logic [7:0][15:0]    queue_bits,
  input  logic [7:0][5:0]     queue_kind,
  input  logic [7:0][14:0]    queue_position,
  input  logic [7:0][119:0]   queue_time,    // START slots of the served queue only
  input  logic [7:0]          queue_restart,
  input  logic [7:0][7:0]     queue_setting,
  output logic [7:0]          queue_pop,
  output logic                chunk_valid,
  input  logic                chunk_ready,
  output logic [2:0]          chunk_channel,
  output logic [4:0]          chunk_count,
  output logic [15:0]         chunk_bits,
  output logic [5:0]          chunk_marker_kind,
  output logic [14:0]         chunk_marker_pos,
  output logic [119:0]        chunk_marker_time,   // joined after the output register
  output logic                chunk_restart,
  output logic [7:0]          chunk_setting
);

  logic [2:0] pointer_q;
  logic [2:0] chosen;
  logic       found;
  logic [2:0] chosen_q;
  logic       found_q;
  logic       taking;
  logic       free;
  logic       load;

  // first waiting queue at or after the pointer
  always_comb begin
    logic [2:0] candidate;
    chosen = 3'd0;
    found = 1'b0;
    for (int k = 7; k >= 0; k--) begin
      candidate = pointer_q + 3'(k);
      if (queue_valid[candidate]) begin
        chosen = candidate;
        found = 1'b1;
      end
    end
  end

  // OPEN CHUNKS
  // While no closed chunk waits, one open chunk at a time is closed for serving.
  logic [2:0] flush_pointer_q;
  logic [2:0] flush_chosen;
  logic       flush_found;

  always_comb begin
    logic [2:0] candidate;
    flush_chosen = 3'd0;
    flush_found = 1'b0;
    for (int k = 7; k >= 0; k--) begin
      candidate = flush_pointer_q + 3'(k);
      if (open_used[candidate]) begin
        flush_chosen = candidate;
        flush_found = 1'b1;
      end
    end
  end

  // The grant is registered, so that no lane's chunk state reaches another lane in one
  // cycle. A cycle without a grant follows each grant, in which the flushed chunk shows up
  // as waiting.
  logic flush_issue;

  assign flush_issue = flush_found & (queue_valid == 8'd0) & (flush_grant == 8'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flush_pointer_q <= 3'd0;
      flush_grant <= 8'd0;
    end else begin
      flush_grant <= 8'd0;
      if (flush_issue) begin
        flush_pointer_q <= flush_chosen + 3'd1;
        flush_grant[flush_chosen] <= 1'b1;
      end
    end
  end

  // CLOSED CHUNKS
  // chunk_ready is taken on the edges shared with clk_core and acted on at the next edge
  logic ready_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ready_q <= 1'b0;
    end else if (core_edge) begin
      ready_q <= chunk_ready;
    end
  end

  // The queue is chosen on the clk_core edge, a cycle ahead of the launch, which keeps the
  // round-robin out of the output mux. Only the launch pops a queue, so the chosen one is
  // still waiting then.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      chosen_q <= 3'd0;
      found_q <= 1'b0;
    end else if (core_edge) begin
      chosen_q <= chosen;
      found_q <= found;
    end
  end

  assign free = !chunk_valid | ready_q;
  assign taking = found_q;
  assign load = launch_edge & free & taking;

  always_comb begin
    queue_pop = 8'd0;
    queue_pop[chosen_q] = load;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      chunk_valid <= 1'b0;
      pointer_q <= 3'd0;
    end else if (launch_edge && free) begin
      chunk_valid <= taking;
      if (taking) begin
        pointer_q <= chosen_q + 3'd1;
      end
    end
  end

  // START TIMES
  // Only the served queue drives its START slots, each queue having registered the
  // choice beside its times, so the times pass a plain OR. The OR is split at the output
  // register, one half for lanes 0 to 3 and one for lanes 4 to 7, and the halves are
  // joined after it, so that 480 time wires meet at each half's register in place of 960
  // at one. The joined value changes on the same edge as a single register would.
  always_comb begin
    serve = 8'd0;
    serve[chosen] = 1'b1;
  end

  logic [1:0][119:0] start_times;

  always_comb begin
    start_times = '0;
    for (int c = 0; c < 8; c++) begin
      start_times[c / 4] = start_times[c / 4] | queue_time[c];
    end
  end

  logic [1:0][119:0] marker_time_q;

  assign chunk_marker_time = marker_time_q[0] | marker_time_q[1];

  logic output_clock;

  clock_gate u_output_gate (
    .clk         (clk),
    .enable      (load),
    .test_enable (scan_en),
    .gated_clk   (output_clock)
  );

  always_ff @(posedge output_clock or negedge rst_n) begin
    if (!rst_n) begin
      chunk_channel <= 3'd0;
      chunk_count <= 5'd0;
      chunk_bits <= 16'd0;
      chunk_marker_kind <= 6'd0;
      chunk_marker_pos <= 15'd0;
      marker_time_q <= '0;
      chunk_restart <= 1'b0;
      chunk_setting <= 8'd0;
    end else begin
      chunk_channel <= chosen_q;
      chunk_count <= queue_count[chosen_q];
      chunk_bits <= queue_bits[chosen_q];
      chunk_marker_kind <= queue_kind[chosen_q];
      chunk_marker_pos <= queue_position[chosen_q];
      marker_time_q <= start_times;
      chunk_restart <= queue_restart[chosen_q];
      chunk_setting <= queue_setting[chosen_q];
    end
  end

endmodule
