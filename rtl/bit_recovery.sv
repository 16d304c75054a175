// Bit recovery of the eight pod channels: records in, chunks of bits and markers out.
module bit_recovery (
  input  logic              clk_bit,
  input  logic              clk_core,
  input  logic              bit_rst_n,
  input  logic              core_rst_n,
  input  logic              scan_en,
  // records
  input  logic              rec_valid,
  input  logic [63:0]       rec_data,
  output logic              rec_ready,
  input  logic              front_end_held,
  // channel settings
  input  logic [7:0][17:0]  ch_control,
  input  logic [7:0][19:0]  ch_unit,
  input  logic [7:0][23:0]  ch_idle,
  input  logic [15:0]       timebase_guard,
  input  logic [7:0]        ch_restart,
  // chunks
  output logic              chunk_valid,
  input  logic              chunk_ready,
  output logic [2:0]        chunk_channel,
  output logic [4:0]        chunk_count,
  output logic [15:0]       chunk_bits,
  output logic [5:0]        chunk_marker_kind,
  output logic [14:0]       chunk_marker_pos,
  output logic [119:0]      chunk_marker_time,
  output logic              chunk_restart,
  output logic [7:0]        chunk_setting   // protocol and UART format that the restart took
);

  // CLOCK PHASE
  logic core_toggle_q;
  logic toggle_seen_q;
  logic toggle_last_q;
  logic primed_q;
  logic core_edge;
  logic launch_edge;

  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      core_toggle_q <= 1'b0;
    end else begin
      core_toggle_q <= !core_toggle_q;
    end
  end

  always_ff @(posedge clk_bit or negedge bit_rst_n) begin
    if (!bit_rst_n) begin
      toggle_seen_q <= 1'b0;
      toggle_last_q <= 1'b0;
      primed_q <= 1'b0;
    end else begin
      toggle_seen_q <= core_toggle_q;
      toggle_last_q <= toggle_seen_q;
      primed_q <= 1'b1;
    end
  end

  // The toggle was seen to change one cycle ago, so this cycle ends on a clk_core edge.
  // The first cycle after reset compares against the reset value and is skipped.
  assign core_edge = (toggle_seen_q ^ toggle_last_q) & primed_q;

  // Registers read by clk_core logic change on the clk_bit edge after a clk_core edge.
  // clk_core comes from a divider flop, so in a zero-delay simulation the clk_core flops
  // would see an update made on the shared edge one cycle early. Following a seen edge
  // also keeps the handshakes still while clk_core is stopped.
  logic launch_q;

  always_ff @(posedge clk_bit or negedge bit_rst_n) begin
    if (!bit_rst_n) begin
      launch_q <= 1'b0;
    end else begin
      launch_q <= core_edge;
    end
  end

  assign launch_edge = launch_q;

  // SETTINGS
  // The timebase guard and the restart pulses are copied into clk_bit before any use. A
  // channel's own settings are copied only as its restart is taken (RESTART POINT).
  logic [15:0] guard_q;
  logic [7:0]  restart_q;

  always_ff @(posedge clk_bit or negedge bit_rst_n) begin
    if (!bit_rst_n) begin
      guard_q <= '0;
      restart_q <= '0;
    end else begin
      guard_q <= timebase_guard;
      restart_q <= ch_restart;
    end
  end

  // RESTART POINT
  // A restart reaches the lanes and the timing unit in the cycle after a slot load, so
  // that both act between the same two records, and the channel's copies of its settings
  // are loaded at the end of that slot load. The copied pulse lasts two cycles and is
  // taken once. The wait register comes out of reset set, so that the first slot load
  // copies the settings that a domain reset left in place.
  logic [7:0] restart_wait_q;
  logic [7:0] restart_slot_q;
  logic [7:0] settings_due;     // the next slot load takes the restart
  logic [7:0] settings_take;
  logic       slot_load;

  assign settings_due = restart_wait_q & ~restart_q;
  assign settings_take = settings_due & {8{slot_load}};

  always_ff @(posedge clk_bit or negedge bit_rst_n) begin
    if (!bit_rst_n) begin
      restart_wait_q <= '1;
      restart_slot_q <= '0;
    end else begin
      restart_wait_q <= restart_q | (restart_wait_q & ~settings_take);
      restart_slot_q <= settings_take;
    end
  end

  logic [7:0][17:0] control_q;
  logic [7:0][19:0] unit_q;
  logic [7:0][23:0] idle_q;
  logic [7:0][2:0]  protocol;
  logic [7:0][2:0]  clock_channel;
  logic [7:0][2:0]  select_channel;
  logic [7:0][3:0]  uart_length;
  logic [7:0][3:0]  protocol_flags;
  logic [7:0]       clock_invert;
  logic [7:0][2:0]  due_protocol;
  logic [7:0][2:0]  due_clock;
  logic [7:0][2:0]  due_select;

  // The lanes' protocol flags and UART frame length are formed from the setting as it is
  // copied, so that the tracker reads them from registers and not through a decoder and
  // adders. An I2C lane takes the invert bit of its SCL channel at its own restart.
  for (genvar c = 0; c < 8; c++) begin : g_setting
    logic parity;
    logic take_clock;

    assign protocol[c] = control_q[c][2:0];
    assign clock_channel[c] = control_q[c][6:4];
    assign select_channel[c] = control_q[c][9:7];
    assign due_protocol[c] = ch_control[c][2:0];
    assign due_clock[c] = ch_control[c][6:4];
    assign due_select[c] = ch_control[c][9:7];
    assign parity = ch_control[c][15:14] == 2'd1 || ch_control[c][15:14] == 2'd2;

    clock_gate u_take_gate (
      .clk         (clk_bit),
      .enable      (settings_take[c]),
      .test_enable (scan_en),
      .gated_clk   (take_clock)
    );

    always_ff @(posedge take_clock or negedge bit_rst_n) begin
      if (!bit_rst_n) begin
        control_q[c] <= '0;
        unit_q[c] <= '0;
        idle_q[c] <= '0;
        uart_length[c] <= 4'd7;
        protocol_flags[c] <= 4'd0;
        clock_invert[c] <= 1'b0;
      end else begin
        control_q[c] <= ch_control[c];
        unit_q[c] <= ch_unit[c];
        idle_q[c] <= ch_idle[c];
        uart_length[c] <= 4'd7 + {2'd0, ch_control[c][13:12]} + {3'd0, parity} + {3'd0, ch_control[c][16]};
        protocol_flags[c] <= {ch_control[c][2:0] == 3'd4, ch_control[c][2:0] == 3'd3, ch_control[c][2:0] == 3'd2,
                              ch_control[c][2:0] == 3'd1};
        // SCL follows its own invert bit, the SPI clock and select do not
        clock_invert[c] <= ch_control[c][2:0] == 3'd3 && ch_control[ch_control[c][6:4]][3];
      end
    end
  end

  // FRAME SETTING
  // The frame decoder's part of each setting travels with the restart flag, so that
  // chunks framed before a restart are decoded with the setting that framed them while
  // later restarts of the channel go ahead. The copy is loaded in the restart's own cycle,
  // a cycle after control_q, so that a step of the lane that ends in that cycle still
  // passes the earlier flag on with the earlier setting.
  logic [7:0][7:0] frame_setting_q;

  for (genvar c = 0; c < 8; c++) begin : g_frame_setting
    logic setting_clock;

    clock_gate u_setting_gate (
      .clk         (clk_bit),
      .enable      (restart_slot_q[c]),
      .test_enable (scan_en),
      .gated_clk   (setting_clock)
    );

    always_ff @(posedge setting_clock or negedge bit_rst_n) begin
      if (!bit_rst_n) begin
        frame_setting_q[c] <= 8'd0;
      end else begin
        frame_setting_q[c] <= {control_q[c][16:12], control_q[c][2:0]};
      end
    end
  end

  // INTAKE AND TIMEBASE
  logic        step_valid;
  logic        step_taken;
  logic [39:0] step_time;
  logic [7:0]  step_level;
  logic [7:0]  step_change;
  logic [24:0] step_delta;
  logic        step_load;
  logic [24:0] next_step;
  logic        next_negative;
  logic        next_saturated;

  bit_intake u_intake (
    .clk            (clk_bit),
    .rst_n          (bit_rst_n),
    .scan_en        (scan_en),
    .core_edge      (core_edge),
    .launch_edge    (launch_edge),
    .rec_valid      (rec_valid),
    .rec_data       (rec_data),
    .rec_ready      (rec_ready),
    .front_end_held (front_end_held),
    .timebase_guard (guard_q),
    .step_valid     (step_valid),
    .step_taken     (step_taken),
    .step_time      (step_time),
    .step_level     (step_level),
    .step_change    (step_change),
    .step_delta     (step_delta),
    .step_load      (step_load),
    .next_step      (next_step),
    .next_negative  (next_negative),
    .next_saturated (next_saturated)
  );

  // INTERVALS AND DEADLINES
  logic              lanes_done;
  logic              slot_valid;
  logic [39:0]       slot_time;
  logic [39:0]       slot_time_late;
  logic [7:0]        slot_level;
  logic [7:0]        slot_change;
  logic [7:0][24:0]  advance;
  logic [7:0]        slot_deadline;
  logic [7:0][21:0]  slot_interval;

  bit_timing u_timing (
    .clk            (clk_bit),
    .rst_n          (bit_rst_n),
    .scan_en        (scan_en),
    .restart        (restart_slot_q),
    .protocol       (protocol),
    .clock_channel  (clock_channel),
    .select_channel (select_channel),
    .settings_due   (settings_due),
    .due_protocol   (due_protocol),
    .due_clock      (due_clock),
    .due_select     (due_select),
    .idle           (idle_q),
    .step_valid     (step_valid),
    .step_taken     (step_taken),
    .step_time      (step_time),
    .step_level     (step_level),
    .step_change    (step_change),
    .step_delta     (step_delta),
    .step_load      (step_load),
    .next_step      (next_step),
    .next_negative  (next_negative),
    .next_saturated (next_saturated),
    .lanes_done     (lanes_done),
    .slot_valid     (slot_valid),
    .slot_load      (slot_load),
    .slot_time      (slot_time),
    .slot_time_late (slot_time_late),
    .slot_level     (slot_level),
    .slot_change    (slot_change),
    .advance        (advance),
    .slot_deadline  (slot_deadline),
    .slot_interval  (slot_interval)
  );

  // LANES AND CHUNKS
  logic [7:0]          lane_done;
  logic [7:0]          queue_valid;
  logic [7:0][4:0]     queue_count;
  logic [7:0][15:0]    queue_bits;
  logic [7:0][5:0]     queue_kind;
  logic [7:0][14:0]    queue_position;
  logic [7:0][119:0]   queue_time;
  logic [7:0]          queue_restart;
  logic [7:0][7:0]     queue_setting;
  logic [7:0]          queue_pop;
  logic [7:0]          open_used;
  logic [7:0]          flush_grant;
  logic [7:0]          serve;

  assign lanes_done = &lane_done;

  for (genvar c = 0; c < 8; c++) begin : g_lane
    logic        item_taken;
    logic        item_valid;
    logic [4:0]  item_count;
    logic        item_value;
    logic [1:0]  item_markers;
    logic [3:0]  item_kind;
    logic [9:0]  item_position;
    logic [39:0] start_time;
    logic        item_restart;
    logic [7:0]  item_setting;

    bit_lane #(
      .CHANNEL (c)
    ) u_lane (
      .clk            (clk_bit),
      .rst_n          (bit_rst_n),
      .scan_en        (scan_en),
      .restart        (restart_slot_q[c]),
      .protocol_flags (protocol_flags[c]),
      .invert         (control_q[c][3]),
      .clock_invert   (clock_invert[c]),
      .clock_channel  (clock_channel[c]),
      .select_channel (select_channel[c]),
      .spi_rising     (control_q[c][10] == control_q[c][11]),
      .uart_length    (uart_length[c]),
      .unit_setting   (unit_q[c]),
      .tracking       (control_q[c][17]),
      .frame_setting  (frame_setting_q[c]),
      .slot_valid     (slot_valid),
      .slot_load      (slot_load),
      .slot_time      (slot_time),
      .slot_time_late (slot_time_late),
      .slot_level     (slot_level),
      .slot_change    (slot_change),
      .advance        (advance[c]),
      .slot_deadline  (slot_deadline[c]),
      .slot_interval  (slot_interval[c]),
      .done           (lane_done[c]),
      .item_taken     (item_taken),
      .item_valid     (item_valid),
      .item_count     (item_count),
      .item_value     (item_value),
      .item_markers   (item_markers),
      .item_kind      (item_kind),
      .item_position  (item_position),
      .start_time     (start_time),
      .item_restart   (item_restart),
      .item_setting   (item_setting)
    );

    chunk_builder u_builder (
      .clk            (clk_bit),
      .rst_n          (bit_rst_n),
      .scan_en        (scan_en),
      .item_valid     (item_valid),
      .item_count     (item_count),
      .item_value     (item_value),
      .item_markers   (item_markers),
      .item_kind      (item_kind),
      .item_position  (item_position),
      .start_time     (start_time),
      .item_restart   (item_restart),
      .item_setting   (item_setting),
      .item_taken     (item_taken),
      .flush_grant    (flush_grant[c]),
      .core_edge      (core_edge),
      .serve          (serve[c]),
      .queue_pop      (queue_pop[c]),
      .open_used      (open_used[c]),
      .queue_valid    (queue_valid[c]),
      .queue_count    (queue_count[c]),
      .queue_bits     (queue_bits[c]),
      .queue_kind     (queue_kind[c]),
      .queue_position (queue_position[c]),
      .queue_time     (queue_time[c]),
      .queue_restart  (queue_restart[c]),
      .queue_setting  (queue_setting[c])
    );
  end

  // CHUNK OUTPUT
  chunk_server u_server (
    .clk               (clk_bit),
    .rst_n             (bit_rst_n),
    .scan_en           (scan_en),
    .core_edge         (core_edge),
    .launch_edge       (launch_edge),
    .open_used         (open_used),
    .flush_grant       (flush_grant),
    .serve             (serve),
    .queue_valid       (queue_valid),
    .queue_count       (queue_count),
    .queue_bits        (queue_bits),
    .queue_kind        (queue_kind),
    .queue_position    (queue_position),
    .queue_time        (queue_time),
    .queue_restart     (queue_restart),
    .queue_setting     (queue_setting),
    .queue_pop         (queue_pop),
    .chunk_valid       (chunk_valid),
    .chunk_ready       (chunk_ready),
    .chunk_channel     (chunk_channel),
    .chunk_count       (chunk_count),
    .chunk_bits        (chunk_bits),
    .chunk_marker_kind (chunk_marker_kind),
    .chunk_marker_pos  (chunk_marker_pos),
    .chunk_marker_time (chunk_marker_time),
    .chunk_restart     (chunk_restart),
    .chunk_setting     (chunk_setting)
  );

endmodule
