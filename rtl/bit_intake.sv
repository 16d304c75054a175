// Record intake, local timebase and time step of each record.
module bit_intake (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         core_edge,
  input  logic         launch_edge,
  // records, clk_core handshake
  input  logic         rec_valid,
  input  logic [63:0]  rec_data,
  output logic         rec_ready,
  input  logic         front_end_held,
  input  logic [15:0]  timebase_guard,
  // record with its time step to the interval stage
  output logic         step_valid,
  input  logic         step_taken,
  output logic [39:0]  step_time,
  output logic [7:0]   step_level,
  output logic [7:0]   step_change,
  output logic [24:0]  step_delta,
  output logic         step_load,       // the step register loads in this cycle
  output logic [24:0]  next_step,       // with this difference, before the checks below
  output logic         next_negative,
  output logic         next_saturated
);

  localparam int WIDTH = 57;

  // BUFFER
  // The oldest record always sits in head, so that the time step reads a register and
  // not a choice between two entries.
  logic [WIDTH-1:0] head;
  logic [WIDTH-1:0] behind_q;        // the record after the head
  logic [1:0]       fill_q;
  logic             push;
  logic             pop;
  logic [1:0]       fill_next;
  logic             head_load;
  logic             behind_load;

  assign push = core_edge & rec_valid & rec_ready;
  assign fill_next = fill_q + {1'b0, push} - {1'b0, pop};
  assign head_load = pop | (push & (fill_q == 2'd0));
  assign behind_load = push & (pop ? (fill_q == 2'd2) : (fill_q == 2'd1));

  logic head_clock;
  logic behind_clock;

  clock_gate u_head_gate (
    .clk         (clk),
    .enable      (head_load),
    .test_enable (scan_en),
    .gated_clk   (head_clock)
  );

  clock_gate u_behind_gate (
    .clk         (clk),
    .enable      (behind_load),
    .test_enable (scan_en),
    .gated_clk   (behind_clock)
  );

  always_ff @(posedge head_clock or negedge rst_n) begin
    if (!rst_n) begin
      head <= '0;
    end else if (fill_q == 2'd2) begin
      head <= behind_q;
    end else begin
      head <= rec_data[WIDTH-1:0];
    end
  end

  always_ff @(posedge behind_clock or negedge rst_n) begin
    if (!rst_n) begin
      behind_q <= '0;
    end else begin
      behind_q <= rec_data[WIDTH-1:0];
    end
  end

  // A copy of fill_q != 0 picks the step's source and its parts (83 bits) and nothing
  // else. Synthesis shares the stage's subtractors behind that choice, so they start here.
  logic head_source_q;

  // records are taken on the edges shared with clk_core, rec_ready changes between them
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fill_q <= 2'd0;
      head_source_q <= 1'b0;
      rec_ready <= 1'b0;
    end else begin
      fill_q <= fill_next;
      head_source_q <= fill_next != 2'd0;
      if (launch_edge) begin
        rec_ready <= fill_next != 2'd2;
      end
    end
  end

  logic head_valid;
  logic head_clean;

  assign head_valid = fill_q != 2'd0;
  assign head_clean = head[56] & (head[55:48] == 8'd0);

  // TIMEBASE
  logic        running_q;
  logic        held_q;
  logic [39:0] limit_q;
  logic [15:0] guard_q;
  logic        guard_short_q;    // guard_q below 8
  logic [39:0] last_time_q;
  logic [7:0]  last_level_q;
  logic        inject;
  logic        start;
  logic        start_local;      // start, but for the clk_core inputs
  logic        load;
  logic        stage_valid;

  // the stage register refills only once empty, which keeps the lanes out of this path
  assign load = (head_valid | inject) & !stage_valid;
  assign pop = load & head_valid;
  assign inject = running_q & !head_valid & (limit_q != last_time_q);
  assign start_local = pop & head_clean & (fill_q == 2'd1) & !held_q;
  assign start = start_local & !rec_valid & !front_end_held;

  // held_q remembers a held front end since the last clean mark came in
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running_q <= 1'b0;
      held_q <= 1'b0;
    end else begin
      if (start) begin
        running_q <= 1'b1;
      end else if (rec_valid || front_end_held || head_valid) begin
        running_q <= 1'b0;
      end
      if (front_end_held) begin
        held_q <= 1'b1;
      end else if (push && rec_data[56]) begin
        held_q <= 1'b0;
      end
    end
  end

  logic limit_clock;

  clock_gate u_limit_gate (
    .clk         (clk),
    .enable      (start | running_q),
    .test_enable (scan_en),
    .gated_clk   (limit_clock)
  );

  // The limit advances by at most 8 a cycle, so bits 15:9 change at most once in 64
  // cycles and the upper 24 bits at most once in 8192. The increments of both parts, and
  // whether bits 15:9 are all ones, are therefore prepared a cycle ahead, which keeps the
  // carry chains out of the advance. The limit holds still in the cycle after a start,
  // while these are formed for the new limit.
  logic [23:0] upper_next_q;
  logic [6:0]  middle_next_q;
  logic        middle_full_q;
  logic [3:0]  low_difference;
  logic [6:0]  lower_count;      // bits 8:3 after the advance, with the carry into bit 9
  logic        fresh_q;

  // The limit advances once the guard is below 8, by 8 less the guard's low three bits.
  // Those bits are taken from the limit's own, and bit 3 gains a carry unless they borrow.
  assign low_difference = {1'b0, limit_q[2:0]} - {1'b0, guard_q[2:0]};
  assign lower_count = {1'b0, limit_q[8:3]} + {6'd0, !low_difference[3]};

  always_ff @(posedge limit_clock or negedge rst_n) begin
    if (!rst_n) begin
      upper_next_q <= 24'd0;
      middle_next_q <= 7'd0;
      middle_full_q <= 1'b0;
      fresh_q <= 1'b0;
    end else begin
      upper_next_q <= limit_q[39:16] + 24'd1;
      middle_next_q <= limit_q[15:9] + 7'd1;
      middle_full_q <= &limit_q[15:9];
      fresh_q <= start;
    end
  end

  // A clean mark in the head loads the limit even when a record from clk_core keeps the
  // timebase from starting. The timebase then stops, and the limit is read only while it
  // runs, so the late clk_core inputs reach the start flag and the gate but not the limit.
  always_ff @(posedge limit_clock or negedge rst_n) begin
    if (!rst_n) begin
      limit_q <= 40'd0;
      guard_q <= 16'd0;
      guard_short_q <= 1'b1;
    end else if (start_local) begin
      limit_q <= head[39:0];
      guard_q <= timebase_guard;
      guard_short_q <= timebase_guard[15:3] == 13'd0;
    end else if (!fresh_q) begin
      if (!guard_short_q) begin
        guard_q <= guard_q - 16'd8;
        guard_short_q <= guard_q[15:3] == 13'd1;
      end else begin
        limit_q <= {(lower_count[6] & middle_full_q) ? upper_next_q : limit_q[39:16],
                    lower_count[6] ? middle_next_q : limit_q[15:9], lower_count[5:0], low_difference[2:0]};
        guard_q <= 16'd0;
      end
    end
  end

  // TIME STEP
  // The step is formed over two cycles, because a 25-bit subtraction with its checks does
  // not fit one clk_bit period. The stage register holds the low 13-bit difference, the
  // middle 12-bit difference with and without a borrow in, and the comparisons of the
  // high 15 bits. The step register follows a cycle later, once the low borrow has picked
  // the middle part. The parts are formed for the head record and for the limit side by
  // side, so that the choice between them comes after the subtraction.
  function automatic logic [42:0] time_parts(input logic [39:0] source, input logic [39:0] last,
                                             input logic [14:0] last_high_next);
    logic [13:0] low;
    logic [12:0] middle;
    logic [12:0] middle_borrowed;
    logic        high_equal;
    logic        high_next;
    logic        high_less;
    low = {1'b0, source[12:0]} - {1'b0, last[12:0]};
    middle = {1'b0, source[24:13]} - {1'b0, last[24:13]};
    middle_borrowed = {1'b0, source[24:13]} - {1'b0, last[24:13]} - 13'd1;
    high_equal = source[39:25] == last[39:25];
    high_next = source[39:25] == last_high_next;
    high_less = source[39:25] < last[39:25];
    return {high_equal, high_next, high_less, middle_borrowed, middle, low};
  endfunction

  logic [39:0] source_time;
  logic [7:0]  source_level;
  logic [7:0]  source_change;
  logic [14:0] last_high_next_q;   // high 15 bits of the last time, plus one
  logic [42:0] head_parts;
  logic [42:0] limit_parts;

  assign source_time = head_source_q ? head[39:0] : limit_q;
  // A time mark tells time only. Its level field is not used, because a front end that
  // sends a mark out of its own queue state may not fill it in.
  assign source_level = (head_valid && head[55:48] != 8'd0) ? head[47:40] : last_level_q;
  assign source_change = head_valid ? head[55:48] : 8'd0;
  assign head_parts = time_parts(head[39:0], last_time_q, last_high_next_q);
  assign limit_parts = time_parts(limit_q, last_time_q, last_high_next_q);

  // STAGE REGISTER
  logic [39:0] stage_time;
  logic [7:0]  stage_level;
  logic [7:0]  stage_change;
  logic [42:0] stage_parts;
  logic        stage_move;
  logic        stage_clock;

  assign stage_move = stage_valid & !step_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= 1'b0;
    end else if (load) begin
      stage_valid <= 1'b1;
    end else if (stage_move) begin
      stage_valid <= 1'b0;
    end
  end

  clock_gate u_stage_gate (
    .clk         (clk),
    .enable      (load),
    .test_enable (scan_en),
    .gated_clk   (stage_clock)
  );

  always_ff @(posedge stage_clock or negedge rst_n) begin
    if (!rst_n) begin
      stage_time <= 40'd0;
      stage_level <= 8'd0;
      stage_change <= 8'd0;
      stage_parts <= 43'd0;
    end else begin
      stage_time <= source_time;
      stage_level <= source_level;
      stage_change <= source_change;
      stage_parts <= head_source_q ? head_parts : limit_parts;
    end
  end

  // STEP FROM THE PARTS
  logic [13:0] stage_low;
  logic [25:0] difference;
  logic        high_equal;
  logic        high_next;
  logic        high_less;
  logic        negative;
  logic        saturated;
  logic [24:0] delta;

  assign {high_equal, high_next, high_less} = stage_parts[42:40];
  assign stage_low = stage_parts[13:0];
  assign difference = {stage_low[13] ? stage_parts[39:27] : stage_parts[26:14], stage_low[12:0]};

  // a record that comes before the timebase limit counts as no time step
  assign negative = high_less | (high_equal & difference[25]);
  assign saturated = !high_less & !high_equal & !(high_next & difference[25]);
  assign delta = negative ? 25'd0 : (saturated ? 25'h1ffffff : difference[24:0]);
  assign step_load = stage_move;
  assign next_step = difference[24:0];
  assign next_negative = negative;
  assign next_saturated = saturated;

  // STEP REGISTER
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step_valid <= 1'b0;
    end else if (stage_move) begin
      step_valid <= 1'b1;
    end else if (step_taken) begin
      step_valid <= 1'b0;
    end
  end

  logic step_clock;

  clock_gate u_step_gate (
    .clk         (clk),
    .enable      (stage_move),
    .test_enable (scan_en),
    .gated_clk   (step_clock)
  );

  always_ff @(posedge step_clock or negedge rst_n) begin
    if (!rst_n) begin
      step_time <= 40'd0;
      step_level <= 8'd0;
      step_change <= 8'd0;
      step_delta <= 25'd0;
    end else begin
      step_time <= stage_time;
      step_level <= stage_level;
      step_change <= stage_change;
      step_delta <= delta;
    end
  end

  // The last time and level follow from the stage register a cycle after the load. No load
  // can come in that cycle, because the stage is still full.
  logic refresh_q;
  logic refresh_clock;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      refresh_q <= 1'b0;
    end else begin
      refresh_q <= load;
    end
  end

  clock_gate u_refresh_gate (
    .clk         (clk),
    .enable      (refresh_q),
    .test_enable (scan_en),
    .gated_clk   (refresh_clock)
  );

  always_ff @(posedge refresh_clock or negedge rst_n) begin
    if (!rst_n) begin
      last_time_q <= 40'd0;
      last_high_next_q <= 15'd1;
      last_level_q <= 8'd0;
    end else begin
      if (!negative) begin
        last_time_q <= stage_time;
        last_high_next_q <= stage_time[39:25] + 15'd1;
      end
      last_level_q <= stage_level;
    end
  end

endmodule
