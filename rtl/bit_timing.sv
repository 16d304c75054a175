// Sample bound advance, idle deadline and edge interval of each channel for the lane slot.
module bit_timing (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic [7:0]         restart,
  input  logic [7:0][2:0]    protocol,
  input  logic [7:0][2:0]    clock_channel,
  input  logic [7:0][2:0]    select_channel,
  input  logic [7:0][23:0]   idle,
  // record with its time step
  input  logic               step_valid,
  output logic               step_taken,
  input  logic [39:0]        step_time,
  input  logic [7:0]         step_level,
  input  logic [7:0]         step_change,
  input  logic [24:0]        step_delta,
  // lane slot
  input  logic               lanes_done,
  output logic               slot_valid,
  output logic               slot_load,
  output logic [39:0]        slot_time,
  output logic [7:0]         slot_level,
  output logic [7:0]         slot_change,
  output logic [7:0][24:0]   advance,
  output logic [7:0]         slot_deadline,
  output logic [7:0][21:0]   slot_interval
);

  assign slot_load = step_valid & (!slot_valid | lanes_done);
  assign step_taken = slot_load;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_valid <= 1'b0;
    end else if (slot_load) begin
      slot_valid <= 1'b1;
    end else if (lanes_done) begin
      slot_valid <= 1'b0;
    end
  end

  logic slot_clock;

  clock_gate u_slot_gate (
    .clk         (clk),
    .enable      (slot_load),
    .test_enable (scan_en),
    .gated_clk   (slot_clock)
  );

  always_ff @(posedge slot_clock or negedge rst_n) begin
    if (!rst_n) begin
      slot_time <= 40'd0;
      slot_level <= 8'd0;
      slot_change <= 8'd0;
    end else begin
      slot_time <= step_time;
      slot_level <= step_level;
      slot_change <= step_change;
    end
  end

  for (genvar c = 0; c < 8; c++) begin : g_channel
    // remaining_q is the time left to the idle deadline, elapsed_q the time since the last own edge
    logic [23:0] remaining_q;
    logic [21:0] elapsed_q;
    logic        related;
    logic        passed;
    logic [22:0] elapsed_sum;
    logic [21:0] interval;
    logic [25:0] left;
    logic        state_load;
    logic        state_clock;

    always_comb begin
      related = step_change[c];
      if (protocol[c] == 3'd2) begin
        related = step_change[c] | step_change[clock_channel[c]] | step_change[select_channel[c]];
      end else if (protocol[c] == 3'd3) begin
        related = step_change[c] | step_change[clock_channel[c]];
      end
    end

    // the borrow of the remaining time tells a passed deadline
    assign left = {2'b0, remaining_q} - {1'b0, step_delta};
    assign passed = left[25];
    assign advance[c] = passed ? {1'b0, remaining_q} : step_delta;
    assign elapsed_sum = {1'b0, elapsed_q} + (step_delta[24:22] != 3'd0 ? 23'h3fffff : {1'b0, step_delta[21:0]});
    assign interval = elapsed_sum[22] ? '1 : elapsed_sum[21:0];
    assign state_load = slot_load | restart[c];

    clock_gate u_state_gate (
      .clk         (clk),
      .enable      (state_load),
      .test_enable (scan_en),
      .gated_clk   (state_clock)
    );

    always_ff @(posedge state_clock or negedge rst_n) begin
      if (!rst_n) begin
        remaining_q <= 24'd0;
        elapsed_q <= '1;
      end else if (restart[c]) begin
        remaining_q <= 24'd0;
        elapsed_q <= '1;
      end else begin
        if (related) begin
          remaining_q <= idle[c];
        end else if (passed) begin
          remaining_q <= 24'd0;
        end else begin
          remaining_q <= left[23:0];
        end
        if (step_change[c]) begin
          elapsed_q <= 22'd0;
        end else begin
          elapsed_q <= interval;
        end
      end
    end

    logic lane_clock;

    clock_gate u_lane_gate (
      .clk         (clk),
      .enable      (slot_load),
      .test_enable (scan_en),
      .gated_clk   (lane_clock)
    );

    always_ff @(posedge lane_clock or negedge rst_n) begin
      if (!rst_n) begin
        slot_deadline[c] <= 1'b0;
        slot_interval[c] <= 22'd0;
      end else begin
        slot_deadline[c] <= passed;
        slot_interval[c] <= interval;
      end
    end
  end

endmodule
