// Sample points and frame tracker of one channel, one slot record at a time.
module bit_lane #(
  parameter int CHANNEL = 0
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         restart,
  // channel settings
  input  logic [3:0]   protocol_flags, // CAN, I2C, SPI, UART
  input  logic         invert,
  input  logic         clock_invert,    // invert bit of the SCL channel, I2C only
  input  logic [2:0]   clock_channel,
  input  logic [2:0]   select_channel,
  input  logic         spi_rising,
  input  logic [3:0]   uart_length,
  input  logic [19:0]  unit_setting,
  input  logic         tracking,
  input  logic [7:0]   frame_setting,   // frame decoder's part of the setting, for the flag
  // record slot
  input  logic         slot_valid,
  input  logic         slot_load,
  input  logic [39:0]  slot_time,
  input  logic [39:0]  slot_time_late,  // slot time of the cycle before
  input  logic [7:0]   slot_level,
  input  logic [7:0]   slot_change,
  input  logic [24:0]  advance,         // time to the slot's record or its deadline, taken at slot_load
  input  logic         slot_deadline,
  input  logic [21:0]  slot_interval,
  output logic         done,
  // item to the chunk builder
  input  logic         item_taken,
  output logic         item_valid,
  output logic [4:0]   item_count,
  output logic         item_value,
  output logic [1:0]   item_markers,
  output logic [3:0]   item_kind,
  output logic [9:0]   item_position,
  output logic [39:0]  start_time,
  output logic         item_restart,    // first item after a restart
  output logic [7:0]   item_setting     // frame setting of that restart
);

  localparam logic [1:0] MARK_START = 2'd1;
  localparam logic [1:0] MARK_STOP  = 2'd2;
  localparam logic [1:0] MARK_IDLE  = 2'd3;

  // STATE
  logic               finished_q;
  logic               step_q;          // second cycle of a step
  logic [15:0]        above_q;         // comparisons of the step's first cycle
  logic               level_q;
  logic               active_q;
  logic               open_q;
  logic               candidate_q;
  logic [3:0]         remaining_q;     // UART bits left, CAN recessive samples left
  logic [25:0]        distance_sum_q;  // bound minus next sample point, carry-save
  logic [25:0]        distance_carry_q;
  logic [25:0]        partial_sum_q;   // distance plus the advance still to add, half sums
  logic [25:0]        partial_carry_q; // and half carries, both unshifted
  logic [25:0]        excess_sum_q;    // partial less 8 U, half sums
  logic [25:0]        excess_carry_q;  // and half carries, as the partial
  logic [19:0]        unit_q;
  logic [21:0]        unit3_q;
  logic [22:0]        unit5_q;
  logic [22:0]        unit7_q;
  logic [19:0]        estimate_q;      // estimate for the next edge
  logic               tracked_q;       // estimate_q no longer follows the setting
  logic               seen_q;          // an edge has been seen
  logic               pending_q;       // estimate update due from the slot interval
  logic               held_q;          // I2C bit sampled at the SCL rise, taken at the fall
  logic               held_bit_q;
  logic               own_change_q;    // slot_change of this channel, a cycle behind
  logic [39:0]        candidate_time_q;
  logic               restarted_q;     // restart not yet passed on with an item

  logic is_uart;
  logic is_spi;
  logic is_i2c;
  logic is_can;
  logic counting;
  logic pending_free;
  logic go;
  logic update;

  assign {is_can, is_i2c, is_spi, is_uart} = protocol_flags;
  assign counting = (is_uart | is_can) & active_q;
  assign go = slot_valid & !finished_q & !step_q & pending_free & !restart;
  assign update = step_q;

  // MULTIPLES OF THE UNIT INTERVAL
  logic [23:0] multiple [0:8];

  assign multiple[0] = 24'd0;
  assign multiple[1] = {4'd0, unit_q};
  assign multiple[2] = {3'd0, unit_q, 1'b0};
  assign multiple[3] = {2'd0, unit3_q};
  assign multiple[4] = {2'd0, unit_q, 2'b0};
  assign multiple[5] = {1'd0, unit5_q};
  assign multiple[6] = {1'd0, unit3_q, 1'b0};
  assign multiple[7] = {1'd0, unit7_q};
  assign multiple[8] = {1'd0, unit_q, 3'b0};

  // SAMPLE COUNT
  // A step takes two cycles. The first compares the distance with the multiples and
  // registers the outcome, the second forms the count, the next distance and the tracker
  // from that register. The distance stays in carry-save form.
  // The distance plus the advance is kept in its own register, loaded with the sum as the
  // distance and the advance are loaded, so that the comparisons start from a register
  // and not from a first carry-save step. It holds still until the second cycle ends.
  // The register keeps the exclusive or and the and of the two carry-save vectors. Every
  // carry-save step that reads it then takes one gate for its sum bit and one for its
  // carry, instead of a three-input sum and a majority.
  // The excess register holds the same sum less 8 U in the same form. The first eight
  // comparisons read the partial sum and the next nine the excess, all against the
  // multiples 0 to 8 U, so a step takes up to 16 samples with no multiple above 8 U.
  logic [15:0] above;
  logic        past_sixteen;
  logic [4:0]  points;
  logic [23:0] consumed;
  logic [25:0] base_sum;
  logic [25:0] base_carry;
  logic [25:0] taken;
  logic [25:0] distance_sum_next;
  logic [25:0] distance_carry_next;

  // The sum exceeds a multiple exactly when the sum plus its inverse is not negative.
  // Each sign comes from a carry tree whose top three levels are kit cells: ABC otherwise
  // rebuilds the trees as chains of about twenty gates while it recovers area, which put
  // above_q and done up to 1 ns past the period after the clock tree.
  for (genvar j = 0; j < 8; j++) begin : g_above
    threshold u_partial (
      .half_sum   (partial_sum_q),
      .half_carry (partial_carry_q),
      .bound      (multiple[j]),
      .above      (above[j])
    );

    threshold u_excess (
      .half_sum   (excess_sum_q),
      .half_carry (excess_carry_q),
      .bound      (multiple[j]),
      .above      (above[j + 8])
    );
  end

  // more than sixteen samples, which is all that done needs
  threshold u_sixteen (
    .half_sum   (excess_sum_q),
    .half_carry (excess_carry_q),
    .bound      (multiple[8]),
    .above      (past_sixteen)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      above_q <= 16'd0;
    end else begin
      above_q <= above;
    end
  end

  // above is a thermometer code, so its last one marks the count
  logic [16:0] last_one;

  assign last_one[0] = !above_q[0];
  assign last_one[16] = above_q[15];

  for (genvar j = 1; j < 16; j++) begin : g_last
    assign last_one[j] = above_q[j - 1] & !above_q[j];
  end

  // From eight samples on, the excess is the base and the multiple is the count less 8.
  // The base's choice comes from a register and meets the multiple at the subtraction.
  always_comb begin
    logic chosen;
    points = 5'd0;
    consumed = 24'd0;
    for (int j = 1; j <= 16; j++) begin
      points = points | ({5{last_one[j]}} & 5'(j));
    end
    for (int k = 1; k <= 8; k++) begin
      chosen = last_one[k + 8] | ((k < 8) ? last_one[k] : 1'b0);
      consumed = consumed | ({24{chosen}} & multiple[k]);
    end
  end

  assign base_sum = above_q[7] ? excess_sum_q : partial_sum_q;
  assign base_carry = above_q[7] ? excess_carry_q : partial_carry_q;

  // subtract as the sum plus the inverse plus one, the one entering at the free carry bit
  assign taken = ~{2'b00, consumed};
  assign distance_sum_next = base_sum ^ taken;
  assign distance_carry_next = {base_carry[24:0] | (base_sum[24:0] & taken[24:0]), 1'b1};

  // TRACKER ON THE SAMPLES
  logic       value;
  logic [3:0] limit;
  logic       limited;
  logic       uart_starting;
  logic       taking;
  logic [4:0] bits;
  logic [3:0] left;
  logic       dormant;
  logic       open_s;
  logic       active_s;
  logic       candidate_s;
  logic [3:0] remaining_s;
  logic       samples_done;
  logic       beyond;
  logic       reach;
  logic       bits_any;

  assign value = level_q ^ invert;
  assign uart_starting = is_uart & counting & !open_q & candidate_q & above_q[0] & !value;
  // The limit is read from a copy taken every cycle. Its inputs change only at a step's
  // update or at a restart, and the next update comes two cycles later at the earliest,
  // so the copy always holds the current limit when an update reads it.
  logic [3:0] limit_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      limit_q <= 4'd0;
    end else begin
      limit_q <= (is_uart & !open_q) ? uart_length : remaining_q;
    end
  end

  assign limit = limit_q;
  assign limited = is_uart | value;
  assign taking = counting & (open_q | uart_starting);

  // The limit is compared with the count through the thermometer code, so the tracker
  // does not wait for the count to be encoded: beyond is points > limit, reach is
  // points >= limit.
  always_comb begin
    beyond = 1'b0;
    reach = limit == 4'd0;
    for (int j = 0; j < 16; j++) begin
      if (limit == 4'(j)) begin
        beyond = above_q[j];
      end
      if (j < 15 && limit == 4'(j + 1)) begin
        reach = above_q[j];
      end
    end
  end

  assign bits_any = taking & above_q[0] & !(limited & (limit == 4'd0));

  // samples left under a limit, from the count one-hot rather than its encoding
  always_comb begin
    left = 4'd0;
    for (int j = 0; j <= 16; j++) begin
      left = left | ({4{last_one[j]}} & (limit - 4'(j)));
    end
    if (reach) begin
      left = 4'd0;
    end
  end

  always_comb begin
    bits = 5'd0;
    if (taking) begin
      if (limited && beyond) begin
        bits = {1'b0, limit};
      end else begin
        bits = points;
      end
    end
  end

  always_comb begin
    open_s = open_q;
    active_s = active_q;
    candidate_s = candidate_q;
    remaining_s = remaining_q;
    dormant = 1'b0;
    if (counting && above_q[0]) begin
      if (is_uart) begin
        candidate_s = 1'b0;
        if (taking) begin
          open_s = !reach;
          remaining_s = left;
          dormant = reach;
        end else begin
          dormant = 1'b1;
        end
      end else if (open_q) begin
        if (value) begin
          open_s = !reach;
          remaining_s = left;
          dormant = reach;
        end else begin
          remaining_s = 4'd10;
        end
      end else begin
        dormant = 1'b1;
      end
    end
    if (dormant) begin
      active_s = 1'b0;
    end
  end

  // A full step of sixteen samples leaves the tracker dormant unless a CAN frame is open on
  // a dominant level, because a UART character and a recessive run are never longer. This
  // follows from the state alone, which keeps the tracker out of the step decision.
  // decided in the first cycle, and held in finished_q through the second
  assign samples_done = !counting | !past_sixteen | is_uart | !open_q | value;

  // EVENTS OF THE RECORD
  logic finishing;
  logic own_change;
  logic new_level;
  logic data_before;
  logic clock_level;
  logic clock_change;
  logic select_level;
  logic select_change;
  logic idle_mark;
  logic open_d;
  logic open_framed;               // open_d of SPI and I2C, which take no samples
  logic edge_start;
  logic stop_mark;
  logic take_bit;
  logic open_e;
  logic active_e;
  logic candidate_e;
  logic [3:0] remaining_e;
  logic load_time;
  logic edge_load;

  assign finishing = update & finished_q;
  assign own_change = slot_change[CHANNEL];
  assign new_level = slot_level[CHANNEL] ^ invert;
  assign data_before = level_q ^ invert;
  assign clock_level = slot_level[clock_channel] ^ clock_invert;
  assign clock_change = slot_change[clock_channel];
  assign select_level = slot_level[select_channel];
  assign select_change = slot_change[select_channel];
  assign idle_mark = slot_deadline & open_s;
  assign open_d = open_s & !slot_deadline;
  assign open_framed = open_q & !slot_deadline;

  // I2C events, kept apart so that the held bit does not wait for the sample count
  logic i2c_start;
  logic i2c_take;
  logic i2c_stop;
  logic i2c_open;

  assign i2c_start = own_change & !new_level & clock_level & !clock_change;
  assign i2c_take = (open_framed | i2c_start) & clock_change & !clock_level & held_q;
  assign i2c_stop = own_change & new_level & clock_level & !clock_change & (open_framed | i2c_start);
  assign i2c_open = (open_framed | i2c_start) & !i2c_stop;

  always_comb begin
    edge_start = 1'b0;
    stop_mark = 1'b0;
    take_bit = 1'b0;
    open_e = open_d;
    active_e = active_s & !slot_deadline;
    candidate_e = candidate_s & !slot_deadline;
    remaining_e = remaining_s;
    load_time = 1'b0;
    if (is_uart && own_change) begin
      if (!open_d && !new_level) begin
        candidate_e = 1'b1;
        load_time = 1'b1;
      end
      active_e = open_d | candidate_e;
    end
    if (is_can && own_change) begin
      if (!open_d && !new_level) begin
        edge_start = 1'b1;
        open_e = 1'b1;
        remaining_e = 4'd10;
      end
      active_e = open_e;
    end
    if (is_spi) begin
      edge_start = select_change & !select_level;
      take_bit = (open_framed | edge_start) & clock_change & (clock_level == spi_rising) & !select_level;
      stop_mark = select_change & select_level & open_framed;
      open_e = (open_framed | edge_start) & !stop_mark;
    end
    if (is_i2c) begin
      edge_start = i2c_start;
      take_bit = i2c_take;
      stop_mark = i2c_stop;
      open_e = i2c_open;
    end
  end

  // An edge of a UART or CAN lane loads the unit interval at its last step. That step
  // comes two cycles after the slot load at the earliest, so the lane's own copy of its
  // change bit already holds the slot's, and the edge's selects start at registers.
  assign edge_load = finishing & (is_uart | is_can) & own_change_q;

  // ITEM TERMS
  // The step registers only the terms of its item. The markers are put in order from
  // those registers a cycle later, which keeps the ordering out of the step.
  logic [4:0]  count_d;
  logic        value_d;
  logic [3:0]  present_d;
  logic        staged_d;
  logic [39:0] time_d;

  // SPI and I2C never count samples, so every step of theirs is the final one
  assign count_d = (is_spi | is_i2c) ? {4'd0, take_bit} : bits;
  assign value_d = is_i2c ? held_bit_q : (is_spi ? data_before : value);

  // markers in time order: character start, idle, start at the edge, stop
  assign present_d = {stop_mark, finished_q & edge_start, finished_q & idle_mark, uart_starting};
  assign staged_d = ((is_spi | is_i2c) ? take_bit : bits_any) | (present_d != 4'd0);

  // A UART character starts at its candidate edge, the others at the slot's own record
  assign time_d = is_uart ? candidate_time_q : slot_time;

  // STAGED ITEM
  logic        staged_q;
  logic [4:0]  staged_count_q;
  logic        staged_value_q;
  logic [3:0]  staged_present_q;
  logic        staged_framed_q;    // SPI or I2C, whose markers sit at position 0
  logic [39:0] staged_time_q;
  logic        staged_restart_q;
  logic [7:0]  staged_setting_q;
  logic        item_start_q;       // the item holds a START marker
  logic        staged_move;

  // The start time travels with its item, and the chunk builder reads it in the cycle
  // after it takes a START item. The item register therefore holds for that cycle. Steps
  // come two cycles apart, so this costs no step.
  assign staged_move = staged_q & (!item_valid | (item_taken & !item_start_q));
  assign pending_free = !staged_q | !item_valid | item_taken;

  logic [4:0] idle_position;
  logic [1:0] marker_count;
  logic [3:0] kind_d;
  logic [9:0] position_d;

  assign idle_position = staged_framed_q ? 5'd0 : staged_count_q;

  always_comb begin
    logic [1:0] kinds [0:3];
    logic [4:0] places [0:3];
    kinds[0] = MARK_START;
    places[0] = 5'd0;
    kinds[1] = MARK_IDLE;
    places[1] = idle_position;
    kinds[2] = MARK_START;
    places[2] = idle_position;
    kinds[3] = MARK_STOP;
    places[3] = staged_count_q;
    marker_count = 2'd0;
    kind_d = 4'd0;
    position_d = 10'd0;
    for (int m = 0; m < 4; m++) begin
      if (staged_present_q[m]) begin
        if (marker_count == 2'd0) begin
          kind_d[1:0] = kinds[m];
          position_d[4:0] = places[m];
        end else begin
          kind_d[3:2] = kinds[m];
          position_d[9:5] = places[m];
        end
        marker_count = marker_count + 2'd1;
      end
    end
  end


  // FLOPS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      finished_q <= 1'b0;
      step_q <= 1'b0;
      level_q <= 1'b0;
      active_q <= 1'b0;
      open_q <= 1'b0;
      candidate_q <= 1'b0;
      remaining_q <= 4'd0;
      staged_q <= 1'b0;
      item_valid <= 1'b0;
      restarted_q <= 1'b0;
      tracked_q <= 1'b0;
      seen_q <= 1'b0;
      pending_q <= 1'b0;
      held_q <= 1'b0;
      held_bit_q <= 1'b0;
      own_change_q <= 1'b0;
    end else begin
      own_change_q <= own_change;
      if (slot_load) begin
        finished_q <= 1'b0;
      end else if (go) begin
        finished_q <= samples_done;
      end
      step_q <= go;
      if (finishing) begin
        level_q <= slot_level[CHANNEL];
      end
      // a START, a STOP or the end of the frame drops a held bit, which an SCL rise then replaces
      if (restart) begin
        held_q <= 1'b0;
      end else if (update && is_i2c) begin
        if (!i2c_open || i2c_start || i2c_take) begin
          held_q <= 1'b0;
        end
        if (i2c_open && clock_change && clock_level) begin
          held_q <= 1'b1;
          held_bit_q <= data_before;
        end
      end
      if (restart) begin
        tracked_q <= 1'b0;
        seen_q <= 1'b0;
        pending_q <= 1'b0;
      end else if (edge_load) begin
        tracked_q <= 1'b1;
        seen_q <= 1'b1;
        pending_q <= seen_q;
      end else begin
        pending_q <= 1'b0;
      end
      if (restart) begin
        active_q <= 1'b0;
        open_q <= 1'b0;
        candidate_q <= 1'b0;
      end else if (update) begin
        if (finished_q) begin
          active_q <= active_e;
          open_q <= open_e;
          candidate_q <= candidate_e;
          remaining_q <= remaining_e;
        end else begin
          active_q <= active_s;
          open_q <= open_s;
          candidate_q <= candidate_s;
          remaining_q <= remaining_s;
        end
      end
      // Items of steps before a restart still go out, and the first item of a later
      // step carries the restart to the chunk builder.
      if (update) begin
        staged_q <= staged_d;
      end else if (staged_move) begin
        staged_q <= 1'b0;
      end
      if (staged_move) begin
        item_valid <= 1'b1;
      end else if (item_taken) begin
        item_valid <= 1'b0;
      end
      restarted_q <= restart | (restarted_q & !(update & staged_d));
    end
  end

  // UNIT INTERVAL TRACKING
  // In the cycle after an edge the estimate equals unit_q, so the update reads the
  // multiples registered at the edge instead of forming them again. The slot holds the
  // edge's interval from the edge's step until that cycle.
  logic [19:0] unit_base;
  logic [21:0] unit_three;
  logic [22:0] unit_five;
  logic [23:0] interval_four;
  logic [24:0] edge_sum;
  logic [24:0] edge_carry;
  logic [24:0] fifteen_sum;
  logic [24:0] fifteen_carry;
  logic [12:0] fifteen_low;
  logic [11:0] fifteen_low_q;
  logic        fifteen_carry_q;
  logic [12:0] fifteen_high;
  logic [24:0] interval_sum;
  logic        near;
  logic [19:0] unit_update;

  // Sum with a carry in, through a prefix tree, for the comparisons of the update
  function automatic logic [24:0] prefix_sum(input logic [24:0] a, input logic [24:0] b, input logic carry_in);
    logic [24:0] generate_bits;
    logic [24:0] propagate_bits;
    logic [24:0] half_sum;
    half_sum = a ^ b;
    generate_bits = a & b;
    propagate_bits = half_sum;
    generate_bits[0] = generate_bits[0] | (propagate_bits[0] & carry_in);
    for (int span = 1; span < 25; span = span * 2) begin
      for (int i = 24; i >= span; i--) begin
        generate_bits[i] = generate_bits[i] | (propagate_bits[i] & generate_bits[i - span]);
        propagate_bits[i] = propagate_bits[i] & propagate_bits[i - span];
      end
    end
    return half_sum ^ {generate_bits[23:0], carry_in};
  endfunction

  assign unit_base = estimate_q;

  // ODD MULTIPLES
  // Each is a carry select: the low eleven bits are added once and the upper twelve twice,
  // with and without a carry in, and kit muxes pick the upper half. In the flat pod ABC
  // meets its delay target on no path, so it rebuilds a 23-bit add as one ripple chain
  // while it recovers area, which put these registers up to 1.6 ns past the period at
  // placement. It cannot see through a kit cell, so each block stays a short chain. The
  // blocks are written as ripple chains, because a plain + becomes a prefix tree that
  // ABC does not shrink back once its ends are fixed.
  function automatic logic [11:0] ripple_sum(input logic [11:0] a, input logic [11:0] b, input logic carry_in);
    logic [12:0] carry;
    logic [11:0] sum;
    carry[0] = carry_in;
    for (int i = 0; i < 12; i++) begin
      sum[i] = a[i] ^ b[i] ^ carry[i];
      carry[i + 1] = (a[i] & b[i]) | (carry[i] & (a[i] ^ b[i]));
    end
    return sum;
  endfunction

  logic [2:0][22:0] odd_first;
  logic [2:0][22:0] odd_second;
  logic [2:0]       odd_carry_in;
  logic [2:0][22:0] odd_sum;

  assign odd_first[0] = {3'd0, unit_base};
  assign odd_second[0] = {2'd0, unit_base, 1'b0};
  assign odd_carry_in[0] = 1'b0;
  assign odd_first[1] = {3'd0, unit_base};
  assign odd_second[1] = {1'd0, unit_base, 2'b0};
  assign odd_carry_in[1] = 1'b0;
  assign odd_first[2] = {unit_base, 3'b0};
  assign odd_second[2] = ~{3'd0, unit_base};
  assign odd_carry_in[2] = 1'b1;

  for (genvar k = 0; k < 3; k++) begin : g_odd
    logic [11:0] low;
    logic [11:0] high_plain;
    logic [11:0] high_carried;

    assign low = ripple_sum({1'b0, odd_first[k][10:0]}, {1'b0, odd_second[k][10:0]}, odd_carry_in[k]);
    assign high_plain = ripple_sum(odd_first[k][22:11], odd_second[k][22:11], 1'b0);
    assign high_carried = ripple_sum(odd_first[k][22:11], odd_second[k][22:11], 1'b1);
    assign odd_sum[k][10:0] = low[10:0];

    for (genvar i = 0; i < 12; i++) begin : g_pick
      sg13g2_mux2_2 u_pick (
        .A0 (high_plain[i]),
        .A1 (high_carried[i]),
        .S  (low[11]),
        .X  (odd_sum[k][11 + i])
      );
    end
  end

  assign unit_three = odd_sum[0][21:0];
  assign unit_five = odd_sum[1];
  assign interval_four = {slot_interval, 2'b00};

  // I + 15 U as I + 16 U - U, through one carry-save step
  function automatic logic [49:0] fifteen(input logic [21:0] interval, input logic [19:0] unit);
    logic [24:0] first;
    logic [24:0] second;
    logic [24:0] third;
    first = {3'd0, interval};
    second = {1'd0, unit, 4'd0};
    third = ~{5'd0, unit};
    return {first ^ second ^ third,
            (first[23:0] & second[23:0]) | (first[23:0] & third[23:0]) | (second[23:0] & third[23:0]), 1'b1};
  endfunction

  // The low half of the sum is added at the edge and the high half in the cycle after,
  // both from the same interval and unit interval.
  assign {edge_sum, edge_carry} = fifteen(slot_interval, unit_base);
  assign {fifteen_sum, fifteen_carry} = fifteen(slot_interval, unit_q);
  assign fifteen_low = {1'b0, edge_sum[11:0]} + {1'b0, edge_carry[11:0]};
  // the high half as a carry select too, for the same reason
  logic [6:0] fifteen_lower;
  logic [6:0] fifteen_upper_plain;
  logic [6:0] fifteen_upper_carried;

  assign fifteen_lower = 7'(ripple_sum({6'd0, fifteen_sum[17:12]}, {6'd0, fifteen_carry[17:12]}, fifteen_carry_q));
  assign fifteen_upper_plain = 7'(ripple_sum({5'd0, fifteen_sum[24:18]}, {5'd0, fifteen_carry[24:18]}, 1'b0));
  assign fifteen_upper_carried = 7'(ripple_sum({5'd0, fifteen_sum[24:18]}, {5'd0, fifteen_carry[24:18]}, 1'b1));
  assign fifteen_high[5:0] = fifteen_lower[5:0];

  for (genvar i = 0; i < 7; i++) begin : g_fifteen_pick
    sg13g2_mux2_2 u_pick (
      .A0 (fifteen_upper_plain[i]),
      .A1 (fifteen_upper_carried[i]),
      .S  (fifteen_lower[6]),
      .X  (fifteen_high[6 + i])
    );
  end

  assign interval_sum = {fifteen_high, fifteen_low_q};

  // 4|I - U| <= U, and U + floor((I - U) / 16) = floor((I + 15 U) / 16)
  // the update runs in the cycle after the edge, and the next edge comes two cycles later at the earliest
  // Each bound is checked by bit 24 of a 25-bit a - b, which is set exactly when a < b.
  logic [24:0] below_three;
  logic [24:0] above_five;

  assign below_three = prefix_sum({1'b0, interval_four}, {1'b1, ~{2'd0, unit3_q}}, 1'b1);
  assign above_five = prefix_sum({2'd0, unit5_q}, {1'b1, ~interval_four}, 1'b1);
  assign near = pending_q & tracking & !below_three[24] & !above_five[24];

  always_comb begin
    unit_update = unit_base;
    if (near) begin
      if (interval_sum[24]) begin
        unit_update = '1;
      end else begin
        unit_update = interval_sum[23:4];
      end
    end
  end

  // distance, loaded at every counting step and at every edge
  logic distance_load;
  logic distance_clock;

  assign distance_load = update & (counting | edge_load);

  clock_gate u_distance_gate (
    .clk         (clk),
    .enable      (distance_load),
    .test_enable (scan_en),
    .gated_clk   (distance_clock)
  );

  logic [25:0] distance_sum_d;
  logic [25:0] distance_carry_d;

  always_comb begin
    distance_sum_d = distance_sum_q;
    distance_carry_d = distance_carry_q;
    if (distance_load) begin
      if (edge_load) begin
        distance_sum_d = ~{7'd0, unit_base[19:1]};
        distance_carry_d = 26'd1;
      end else begin
        distance_sum_d = distance_sum_next;
        distance_carry_d = distance_carry_next;
      end
    end
  end

  always_ff @(posedge distance_clock or negedge rst_n) begin
    if (!rst_n) begin
      distance_sum_q <= 26'd0;
      distance_carry_q <= 26'd0;
    end else begin
      distance_sum_q <= distance_sum_d;
      distance_carry_q <= distance_carry_d;
    end
  end

  // distance plus the advance to the slot's record, which only the first step adds
  // The advance is added at every load but that of a step with more samples to come. A
  // finished lane's partial sum is read again only after the next slot load, which loads
  // it once more, so the advance need not wait for slot_load. slot_load comes late from
  // every lane's done.
  function automatic logic [51:0] carry_save(input logic [25:0] first, input logic [25:0] second,
                                             input logic [25:0] third);
    return {first ^ second ^ third,
            (first[24:0] & second[24:0]) | (first[24:0] & third[24:0]) | (second[24:0] & third[24:0]), 1'b0};
  endfunction

  logic [25:0] addend;
  logic [25:0] added_sum;
  logic [25:0] added_carry;
  logic        partial_clock;

  assign addend = (update && !finished_q) ? 26'd0 : {1'b0, advance};
  assign {added_sum, added_carry} = carry_save(distance_sum_d, distance_carry_d, addend);

  // The same sum less 8 U, with the unit interval of the next step. The multiple goes in
  // first, because the addend is ready earlier than the distance, and the one of its
  // negation enters at the free carry bit.
  logic [19:0] unit_next;
  logic [25:0] eight_negated;
  logic [25:0] reduced_sum;
  logic [25:0] reduced_carry;
  logic [25:0] excess_sum;
  logic [25:0] excess_carry;

  assign unit_next = edge_load ? unit_base : unit_q;
  assign eight_negated = ~{3'd0, unit_next, 3'b0};
  assign {reduced_sum, reduced_carry} = carry_save(addend, eight_negated, distance_sum_d) | 52'd1;
  assign {excess_sum, excess_carry} = carry_save(reduced_sum, reduced_carry, distance_carry_d);

  clock_gate u_partial_gate (
    .clk         (clk),
    .enable      (slot_load | update),
    .test_enable (scan_en),
    .gated_clk   (partial_clock)
  );

  always_ff @(posedge partial_clock or negedge rst_n) begin
    if (!rst_n) begin
      partial_sum_q <= 26'd0;
      partial_carry_q <= 26'd0;
      excess_sum_q <= 26'd0;
      excess_carry_q <= 26'd0;
    end else begin
      partial_sum_q <= added_sum ^ added_carry;
      partial_carry_q <= added_sum & added_carry;
      excess_sum_q <= excess_sum ^ excess_carry;
      excess_carry_q <= excess_sum & excess_carry;
    end
  end

  // unit interval in force after the edge, with its odd multiples
  logic unit_clock;

  clock_gate u_unit_gate (
    .clk         (clk),
    .enable      (edge_load),
    .test_enable (scan_en),
    .gated_clk   (unit_clock)
  );

  always_ff @(posedge unit_clock or negedge rst_n) begin
    if (!rst_n) begin
      unit_q <= 20'd0;
      unit3_q <= 22'd0;
      unit5_q <= 23'd0;
      unit7_q <= 23'd0;
      fifteen_low_q <= 12'd0;
      fifteen_carry_q <= 1'b0;
    end else begin
      unit_q <= unit_base;
      unit3_q <= unit_three;
      unit5_q <= unit_five;
      unit7_q <= odd_sum[2];
      fifteen_low_q <= fifteen_low[11:0];
      fifteen_carry_q <= fifteen_low[12];
    end
  end

  logic estimate_clock;

  clock_gate u_estimate_gate (
    .clk         (clk),
    .enable      (pending_q | !tracked_q),
    .test_enable (scan_en),
    .gated_clk   (estimate_clock)
  );

  // Until the first edge the estimate follows the setting, a cycle behind it, so that an
  // edge reads the unit interval from a register and not through a choice.
  always_ff @(posedge estimate_clock or negedge rst_n) begin
    if (!rst_n) begin
      estimate_q <= 20'd0;
    end else if (tracked_q) begin
      estimate_q <= unit_update;
    end else begin
      estimate_q <= unit_setting;
    end
  end

  // UART candidate time
  // The time is loaded in the cycle after the step, so that its gate is enabled from a
  // register. The character's START marker comes with a later record, whose step copies
  // the time into its item.
  logic time_load_q;
  logic time_clock;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      time_load_q <= 1'b0;
    end else begin
      time_load_q <= finishing & load_time;
    end
  end

  clock_gate u_time_gate (
    .clk         (clk),
    .enable      (time_load_q),
    .test_enable (scan_en),
    .gated_clk   (time_clock)
  );

  always_ff @(posedge time_clock or negedge rst_n) begin
    if (!rst_n) begin
      candidate_time_q <= 40'd0;
    end else begin
      candidate_time_q <= slot_time_late;
    end
  end

  // staged item
  logic staged_clock;

  clock_gate u_staged_gate (
    .clk         (clk),
    .enable      (update),
    .test_enable (scan_en),
    .gated_clk   (staged_clock)
  );

  always_ff @(posedge staged_clock or negedge rst_n) begin
    if (!rst_n) begin
      staged_count_q <= 5'd0;
      staged_value_q <= 1'b0;
      staged_present_q <= 4'd0;
      staged_framed_q <= 1'b0;
      staged_time_q <= 40'd0;
      staged_restart_q <= 1'b0;
      staged_setting_q <= 8'd0;
    end else begin
      staged_count_q <= count_d;
      staged_value_q <= value_d;
      staged_present_q <= present_d;
      staged_framed_q <= is_spi | is_i2c;
      staged_time_q <= time_d;
      staged_restart_q <= restarted_q;
      staged_setting_q <= frame_setting;
    end
  end

  // item register
  logic item_clock;

  clock_gate u_item_gate (
    .clk         (clk),
    .enable      (staged_move),
    .test_enable (scan_en),
    .gated_clk   (item_clock)
  );

  always_ff @(posedge item_clock or negedge rst_n) begin
    if (!rst_n) begin
      item_count <= 5'd0;
      item_value <= 1'b0;
      item_markers <= 2'd0;
      item_kind <= 4'd0;
      item_position <= 10'd0;
      item_start_q <= 1'b0;
      start_time <= 40'd0;
      item_restart <= 1'b0;
      item_setting <= 8'd0;
    end else begin
      item_count <= staged_count_q;
      item_value <= staged_value_q;
      item_markers <= marker_count;
      item_kind <= kind_d;
      item_position <= position_d;
      item_start_q <= staged_present_q[0] | staged_present_q[2];
      start_time <= staged_time_q;
      item_restart <= staged_restart_q;
      item_setting <= staged_setting_q;
    end
  end

  assign done = finished_q;

endmodule
