// Sample bound advance, idle deadline and edge interval of each channel for the lane slot.
module bit_timing (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic [7:0]         restart,          // with the settle of a slot
  input  logic [7:0][2:0]    protocol,
  input  logic [7:0][2:0]    clock_channel,
  input  logic [7:0][2:0]    select_channel,
  input  logic [7:0]         settings_due,     // a slot load now loads the settings below
  input  logic [7:0][2:0]    due_protocol,
  input  logic [7:0][2:0]    due_clock,
  input  logic [7:0][2:0]    due_select,
  input  logic [7:0][23:0]   idle,
  // record with its time step
  input  logic               step_valid,
  output logic               step_taken,
  input  logic [39:0]        step_time,
  input  logic [7:0]         step_level,
  input  logic [7:0]         step_change,
  input  logic [24:0]        step_delta,
  input  logic               step_load,
  input  logic [24:0]        next_step,       // the step that loads, before its checks
  input  logic               next_negative,
  input  logic               next_saturated,
  // lane slot
  input  logic               lanes_done,
  output logic               slot_valid,
  output logic               slot_load,
  output logic [39:0]        slot_time,
  output logic [39:0]        slot_time_late,   // slot_time of the cycle before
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

  // The slot changes only at a load, so a copy loaded in the cycle after each load
  // always holds the slot time of the cycle before.
  logic slot_loaded_q;
  logic late_clock;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_loaded_q <= 1'b0;
    end else begin
      slot_loaded_q <= slot_load;
    end
  end

  clock_gate u_late_gate (
    .clk         (clk),
    .enable      (slot_loaded_q),
    .test_enable (scan_en),
    .gated_clk   (late_clock)
  );

  always_ff @(posedge late_clock or negedge rst_n) begin
    if (!rst_n) begin
      slot_time_late <= 40'd0;
    end else begin
      slot_time_late <= slot_time;
    end
  end

  // Sum with a carry in, through a prefix tree, for the adders that start at the intake's
  // step register, which sits across the block
  function automatic logic [25:0] prefix_sum(input logic [25:0] a, input logic [25:0] b, input logic carry_in);
    logic [25:0] generate_bits;
    logic [25:0] propagate_bits;
    logic [25:0] half_sum;
    half_sum = a ^ b;
    generate_bits = a & b;
    propagate_bits = half_sum;
    generate_bits[0] = generate_bits[0] | (propagate_bits[0] & carry_in);
    for (int span = 1; span < 26; span = span * 2) begin
      for (int i = 25; i >= span; i--) begin
        generate_bits[i] = generate_bits[i] | (propagate_bits[i] & generate_bits[i - span]);
        propagate_bits[i] = propagate_bits[i] & propagate_bits[i - span];
      end
    end
    return half_sum ^ {generate_bits[24:0], carry_in};
  endfunction


  for (genvar c = 0; c < 8; c++) begin : g_channel
    // remaining_q is the time left to the idle deadline. elapsed_q is the time since the
    // last own edge, or the interval at it while edge_q is set.
    logic [23:0] remaining_q;
    logic [21:0] elapsed_q;
    logic        edge_q;
    logic        related_d;
    logic        related_q;       // an edge of the slot's record that the deadline follows
    logic        passed;
    logic        settle_q;
    logic        trim_q;          // the step register's record passes the deadline

    // Formed from the step register and registered at the load, for the cycle after it,
    // when the remaining time is set and the next record's trim is decided. The record
    // loaded with a restart is the first one of the new settings, which the copies hold
    // only after the load, so its edges are related with the settings being loaded.
    logic [2:0] related_protocol;
    logic [2:0] related_clock;
    logic [2:0] related_select;

    assign related_protocol = settings_due[c] ? due_protocol[c] : protocol[c];
    assign related_clock = settings_due[c] ? due_clock[c] : clock_channel[c];
    assign related_select = settings_due[c] ? due_select[c] : select_channel[c];

    always_comb begin
      related_d = step_change[c];
      if (related_protocol == 3'd2) begin
        related_d = step_change[c] | step_change[related_clock] | step_change[related_select];
      end else if (related_protocol == 3'd3) begin
        related_d = step_change[c] | step_change[related_clock];
      end
    end

    // DEADLINE
    // The remaining time less the step is formed in the load cycle, its sign being the
    // deadline's test, and registered. The remaining time is set from it in the next
    // cycle and read again at the next load, two cycles later at the earliest. The
    // difference is a carry select of 7-bit ripple blocks: with two 13-bit blocks the
    // repair pass's layout missed setup by 0.66 ns from the intake's step_delta.
    // The advance is the step, or the remaining time when the step passes the deadline,
    // so that the lane takes no sample at or after it. A deadline that has run out leaves
    // no time. The choice is made from a register, trim_q, set as the record enters the
    // step register.
    logic [23:0] left_q;
    logic [23:0] remaining_d;
    logic        state_load;
    logic        state_clock;
    logic [25:0] remaining_less;   // bit 25 is set when the step is the larger

    carry_select #(
      .WIDTH (26),
      .BLOCK (7),
      .USED  (26'h2ffffff)
    ) u_less (
      .a        ({2'd0, remaining_q}),
      .b        ({1'b1, ~step_delta}),
      .carry_in (1'b1),
      .sum      (remaining_less)
    );

    assign passed = remaining_less[25];
    assign advance[c] = trim_q ? {1'b0, remaining_q} : step_delta;

    assign state_load = settle_q;

    // A restart settles the slot as the first one after reset, because the lanes take its
    // record after the restart
    always_comb begin
      if (related_q) begin
        remaining_d = idle[c];
      end else if (restart[c] || slot_deadline[c]) begin
        remaining_d = 24'd0;
      end else begin
        remaining_d = left_q;
      end
    end

    clock_gate u_state_gate (
      .clk         (clk),
      .enable      (state_load),
      .test_enable (scan_en),
      .gated_clk   (state_clock)
    );

    // slot_deadline holds the comparison of the load cycle
    always_ff @(posedge state_clock or negedge rst_n) begin
      if (!rst_n) begin
        remaining_q <= 24'd0;
      end else begin
        remaining_q <= remaining_d;
      end
    end

    // TRIM
    // The record that enters the step register loads the slot next, and its load sees the
    // remaining time as it is about to be set. The sign of that time less the record's
    // step is taken through a carry select too. The step's checks apply after it.
    logic [23:0] trim_left;
    logic [25:0] trim_sum;
    logic        trim_less;
    logic        trim_d;

    assign trim_left = state_load ? remaining_d : remaining_q;

    carry_select #(
      .WIDTH (26),
      .BLOCK (7),
      .USED  (26'h2000000)
    ) u_trim (
      .a        ({2'd0, trim_left}),
      .b        (~{1'b0, next_step}),
      .carry_in (1'b1),
      .sum      (trim_sum)
    );

    assign trim_less = trim_sum[25];
    assign trim_d = !next_negative & (next_saturated | trim_less);

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        trim_q <= 1'b0;
      end else if (step_load) begin
        trim_q <= trim_d;
      end
    end

    // INTERVAL
    // The interval is added in two halves, the low one in the slot load cycle and the high
    // one in the next, because no reader needs it earlier. The step register and the slot
    // still hold the record in that cycle. A step beyond the 22 bits saturates the
    // interval, which is noted at the load so that the high half does not wait for it.
    logic [21:0] elapsed_base;
    logic        wide_q;
    logic [11:0] low_sum;
    logic [11:0] high_sum;
    logic [10:0] low_q;
    logic        carry_q;
    logic        low_clock;
    logic        elapsed_clock;

    assign elapsed_base = edge_q ? 22'd0 : elapsed_q;
    assign low_sum = {1'b0, elapsed_base[10:0]} + {1'b0, step_delta[10:0]};
    assign high_sum = 12'(prefix_sum({15'd0, elapsed_base[21:11]}, {15'd0, step_delta[21:11]}, carry_q));

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        settle_q <= 1'b0;
      end else begin
        settle_q <= slot_load;
      end
    end

    clock_gate u_low_gate (
      .clk         (clk),
      .enable      (slot_load),
      .test_enable (scan_en),
      .gated_clk   (low_clock)
    );

    always_ff @(posedge low_clock or negedge rst_n) begin
      if (!rst_n) begin
        low_q <= 11'd0;
        carry_q <= 1'b0;
        wide_q <= 1'b0;
        left_q <= 24'd0;
        related_q <= 1'b0;
      end else begin
        low_q <= low_sum[10:0];
        carry_q <= low_sum[11];
        wide_q <= step_delta[24:22] != 3'd0;
        left_q <= remaining_less[23:0];
        related_q <= related_d;
      end
    end

    clock_gate u_elapsed_gate (
      .clk         (clk),
      .enable      (settle_q),
      .test_enable (scan_en),
      .gated_clk   (elapsed_clock)
    );

    always_ff @(posedge elapsed_clock or negedge rst_n) begin
      if (!rst_n) begin
        elapsed_q <= '1;
        edge_q <= 1'b0;
      end else begin
        elapsed_q <= (restart[c] || wide_q || high_sum[11]) ? '1 : {high_sum[10:0], low_q};
        edge_q <= slot_change[c];
      end
    end

    // The lane reads the interval of an edge in the cycle after its step. That is at least
    // two cycles after the slot load, and no later record settles before it.
    assign slot_interval[c] = elapsed_q;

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
      end else begin
        slot_deadline[c] <= passed;
      end
    end
  end

endmodule
