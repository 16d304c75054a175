// Self-checking testbench of bit_recovery: hand-computed bit and marker streams, record rate under load, long times and tracking.
`timescale 1ns / 1ps

module bit_recovery_tb;

  // CLOCKS AND RESETS
  logic clk_bit = 1'b0;
  logic clk_core = 1'b0;
  logic bit_rst_n = 1'b0;
  logic core_rst_n = 1'b0;

  always #2.5 clk_bit = !clk_bit;
  // clk_core rises with every other clk_bit rising edge
  initial begin
    #2.5;
    forever begin
      clk_core = !clk_core;
      #5;
    end
  end

  // DUT
  logic              rec_valid = 1'b0;
  logic [63:0]       rec_data = '0;
  logic              rec_ready;
  logic              front_end_held = 1'b0;
  logic [7:0][17:0]  ch_control = '0;
  logic [7:0][19:0]  ch_unit = '0;
  logic [7:0][23:0]  ch_idle = '0;
  logic [15:0]       timebase_guard = 16'd16;
  logic [7:0]        ch_restart = '0;
  logic              chunk_valid;
  logic              chunk_ready = 1'b1;
  logic [2:0]        chunk_channel;
  logic [4:0]        chunk_count;
  logic [15:0]       chunk_bits;
  logic [5:0]        chunk_marker_kind;
  logic [14:0]       chunk_marker_pos;
  logic [119:0]      chunk_marker_time;
  logic              chunk_restart;

  bit_recovery dut (
    .clk_bit           (clk_bit),
    .clk_core          (clk_core),
    .bit_rst_n         (bit_rst_n),
    .core_rst_n        (core_rst_n),
    .scan_en           (1'b0),
    .rec_valid         (rec_valid),
    .rec_data          (rec_data),
    .rec_ready         (rec_ready),
    .front_end_held    (front_end_held),
    .ch_control        (ch_control),
    .ch_unit           (ch_unit),
    .ch_idle           (ch_idle),
    .timebase_guard    (timebase_guard),
    .ch_restart        (ch_restart),
    .chunk_valid       (chunk_valid),
    .chunk_ready       (chunk_ready),
    .chunk_channel     (chunk_channel),
    .chunk_count       (chunk_count),
    .chunk_bits        (chunk_bits),
    .chunk_marker_kind (chunk_marker_kind),
    .chunk_marker_pos  (chunk_marker_pos),
    .chunk_marker_time (chunk_marker_time),
    .chunk_restart     (chunk_restart)
  );

  int errors = 0;

  // STEP TIMING
  // The remaining time is set in the cycle after a slot load, and the second cycle of a
  // lane's step reads the same distance and partial sum as the first, so these must hold.
  logic load_before = 1'b0;
  int   second_cycles = 0;

  always @(posedge clk_bit) begin
    if (dut.u_timing.slot_load && load_before) begin
      $display("ERROR: slot loads in two cycles in a row");
      errors++;
    end
    load_before <= dut.u_timing.slot_load;
  end

  // The advance that a slot load hands each lane is the step, or the remaining time when
  // the step passes the deadline. Bit timing decides this a record ahead, so a restart
  // in between may leave it stale, which a restarted lane never reads.
  int advance_checks = 0;
  int restart_age [0:7];

  for (genvar c = 0; c < 8; c++) begin : g_advance_check
    initial restart_age[c] = 100;

    always @(posedge clk_bit) begin
      restart_age[c] <= dut.restart_q[c] ? 0 : restart_age[c] + 1;
      if (dut.u_timing.slot_load && restart_age[c] > 8) begin
        logic [24:0] step;
        logic [24:0] left;
        step = dut.u_timing.step_delta;
        left = {1'b0, dut.u_timing.g_channel[c].remaining_q};
        advance_checks++;
        if (dut.u_timing.advance[c] != ((left < step) ? left : step)) begin
          $display("ERROR: channel %0d advance %0d with step %0d and %0d left", c, dut.u_timing.advance[c], step, left);
          errors++;
        end
      end
    end
  end

  for (genvar c = 0; c < 8; c++) begin : g_step_check
    logic [25:0] sum_before;
    logic [25:0] carry_before;
    logic [25:0] partial_sum_before;
    logic [25:0] partial_carry_before;

    always @(posedge clk_bit) begin
      if (dut.g_lane[c].u_lane.step_q) begin
        second_cycles++;
        if (dut.g_lane[c].u_lane.distance_sum_q != sum_before
            || dut.g_lane[c].u_lane.distance_carry_q != carry_before
            || dut.g_lane[c].u_lane.partial_sum_q != partial_sum_before
            || dut.g_lane[c].u_lane.partial_carry_q != partial_carry_before) begin
          $display("ERROR: lane %0d distance or partial sum changed within a step", c);
          errors++;
        end
      end
      sum_before <= dut.g_lane[c].u_lane.distance_sum_q;
      carry_before <= dut.g_lane[c].u_lane.distance_carry_q;
      partial_sum_before <= dut.g_lane[c].u_lane.partial_sum_q;
      partial_carry_before <= dut.g_lane[c].u_lane.partial_carry_q;
    end
  end

  // SETTINGS FOR THE DECODER
  // A chunk with the restart flag must bring the protocol and UART format of the restart
  // whose flag the lane passed on with its item, however soon another write follows.
  // A restart that reaches the lane while its flag is still pending replaces the setting.
  logic [7:0] formed_control [8][$];
  logic [7:0] flag_control [8];
  int         flag_checks = 0;

  for (genvar c = 0; c < 8; c++) begin : g_flag_check
    always @(posedge clk_bit) begin
      if (dut.g_lane[c].u_lane.update && dut.g_lane[c].u_lane.restarted_q && dut.g_lane[c].u_lane.staged_d) begin
        formed_control[c].push_back(flag_control[c]);
      end
      if (dut.restart_slot_q[c]) begin
        flag_control[c] = {dut.control_q[c][16:12], dut.control_q[c][2:0]};
      end
    end
  end

  task automatic check_flag_control();
    logic [7:0] formed;
    if (formed_control[chunk_channel].size() == 0) begin
      $display("ERROR: flagged chunk of channel %0d without a flagged item", chunk_channel);
      errors++;
      return;
    end
    formed = formed_control[chunk_channel].pop_front();
    flag_checks++;
    if (dut.chunk_setting != formed) begin
      $display("ERROR: channel %0d flagged chunk brings setting %h, its restart took %h",
               chunk_channel, dut.chunk_setting, formed);
      errors++;
    end
  endtask

  // CHUNK STREAMS
  // Each channel's chunks are flattened into text: a bit is 0 or 1, markers are [S<time>], [P], [I],
  // and [R] opens a chunk that follows a restart.
  string stream [0:7];
  int    chunks_seen = 0;
  int    chunks_full = 0;
  logic  random_ready = 1'b0;

  always @(posedge clk_core) begin
    if (chunk_valid && chunk_ready) begin
      check_chunk();
    end
    #1;
    chunk_ready <= random_ready ? 1'($urandom_range(0, 1)) : 1'b1;
  end

  task automatic check_chunk();
    int last_position;
    bit ended;
    logic [1:0] kind;
    logic [4:0] position;
    logic [39:0] stamp;
    chunks_seen++;
    if (chunk_count == 5'd16) begin
      chunks_full++;
    end
    if (chunk_count > 5'd16) begin
      $display("ERROR: chunk of channel %0d holds %0d bits", chunk_channel, chunk_count);
      errors++;
    end
    if (chunk_restart) begin
      stream[chunk_channel] = {stream[chunk_channel], "[R]"};
      check_flag_control();
    end
    last_position = 0;
    ended = 1'b0;
    for (int m = 0; m < 3; m++) begin
      kind = chunk_marker_kind[2 * m +: 2];
      position = chunk_marker_pos[5 * m +: 5];
      stamp = chunk_marker_time[40 * m +: 40];
      if (kind == 2'd0) begin
        ended = 1'b1;
        if (stamp != 40'd0) begin
          $display("ERROR: empty marker slot %0d of channel %0d has a time", m, chunk_channel);
          errors++;
        end
      end else begin
        if (ended || int'(position) < last_position || position > chunk_count) begin
          $display("ERROR: marker slot %0d of channel %0d out of order (position %0d)", m, chunk_channel, position);
          errors++;
        end
        if (kind != 2'd1 && stamp != 40'd0) begin
          $display("ERROR: marker of kind %0d of channel %0d has a time", kind, chunk_channel);
          errors++;
        end
        last_position = int'(position);
      end
    end
    for (int i = 0; i <= int'(chunk_count); i++) begin
      for (int m = 0; m < 3; m++) begin
        kind = chunk_marker_kind[2 * m +: 2];
        position = chunk_marker_pos[5 * m +: 5];
        if (kind != 2'd0 && int'(position) == i) begin
          case (kind)
            2'd1: stream[chunk_channel] = {stream[chunk_channel], $sformatf("[S%0d]", chunk_marker_time[40 * m +: 40])};
            2'd2: stream[chunk_channel] = {stream[chunk_channel], "[P]"};
            default: stream[chunk_channel] = {stream[chunk_channel], "[I]"};
          endcase
        end
      end
      if (i < int'(chunk_count)) begin
        stream[chunk_channel] = {stream[chunk_channel], chunk_bits[i] ? "1" : "0"};
      end
    end
  endtask

  task automatic expect_stream(input int channel, input string expected, input string name);
    if (stream[channel] != expected) begin
      $display("ERROR: %s on channel %0d", name, channel);
      $display("  expected %s", expected);
      $display("  got      %s", stream[channel]);
      errors++;
    end else begin
      $display("pass: %s", name);
    end
    stream[channel] = "";
  endtask

  // RECORDS
  logic [7:0]  level = 8'hff;
  logic [39:0] now = 40'd0;
  int          offered = 0;
  int          stalled = 0;

  task automatic send(input logic [39:0] stamp, input logic [7:0] change, input logic clean = 1'b0);
    level = level ^ change;
    now = stamp;
    rec_data <= {7'd0, clean, change, level, stamp};
    rec_valid <= 1'b1;
    offered++;
    @(posedge clk_core);
    while (!rec_ready) begin
      stalled++;
      @(posedge clk_core);
    end
    #1;
    rec_valid <= 1'b0;
  endtask

  // drive a channel to a level at a time
  task automatic set_level(input logic [39:0] stamp, input logic [7:0] target);
    send(stamp, level ^ target);
  endtask

  // drive I2C SDA (channel 5) and SCL (channel 6) as the lane should read them, SCL
  // inverted on the wire and SDA too when asked; no record when neither line changes
  task automatic i2c_wire(input logic [39:0] stamp, input logic sda, input logic scl, input logic sda_flip);
    logic [7:0] target;
    target = level;
    target[5] = sda ^ sda_flip;
    target[6] = !scl;
    if (target != level) begin
      set_level(stamp, target);
    end
  endtask

  task automatic wait_core(input int cycles);
    repeat (cycles) @(posedge clk_core);
    #1;
  endtask

  task automatic restart(input logic [7:0] channels);
    @(posedge clk_core);
    #1;
    ch_restart <= channels;
    @(posedge clk_core);
    #1;
    ch_restart <= '0;
    wait_core(4);
  endtask

  // control word: protocol, invert, clock channel, select channel, CPHA, CPOL, data bits - 5, parity, two stops, tracking
  function automatic logic [17:0] control(input int protocol, input int clock = 0, input int select = 0,
                                          input int cpha = 0, input int cpol = 0);
    logic [17:0] word;
    word = '0;
    word[2:0] = 3'(protocol);
    word[6:4] = 3'(clock);
    word[9:7] = 3'(select);
    word[10] = 1'(cpha);
    word[11] = 1'(cpol);
    word[13:12] = 2'd3;
    return word;
  endfunction

  // UART character, 8N1, U = 64, from a start time; returns after the last edge
  task automatic uart_char(input logic [39:0] start, input logic [7:0] data);
    logic [9:0] frame;
    logic       line;
    frame = {1'b1, data, 1'b0};
    line = level[0];
    for (int k = 0; k < 10; k++) begin
      if (frame[k] != line) begin
        send(start + 40'(64 * k), 8'h01);
        line = frame[k];
      end
    end
  endtask

  // CAN bits, U = 32, on channel 1
  task automatic can_bits(input logic [39:0] start, input string bits);
    logic line;
    line = level[1];
    for (int k = 0; k < bits.len(); k++) begin
      logic value;
      value = bits[k] == "1";
      if (value != line) begin
        send(start + 40'(32 * k), 8'h02);
        line = value;
      end
    end
  endtask

  function automatic string repeat_text(input string text, input int count);
    string result;
    result = "";
    for (int k = 0; k < count; k++) begin
      result = {result, text};
    end
    return result;
  endfunction

  // RESTART IN BACK-TO-BACK TRAFFIC
  // Channel 0 carries 0x00 back to back at U = 16 and is restarted among its records,
  // while channel 1 carries 0x55 back to back at U = 32. Channel 0 must show every
  // character completed before the restart, then [R] and every character that starts
  // after it. Only the character open at the restart may be missing, and it may have
  // left no bits when the restart came between its start edge and its first sample.
  // Channel 1 must be untouched.
  task automatic restart_run(input int run);
    logic [39:0] t0;
    string       chars [$];
    string       full1;
    string       got;
    string       earlier;
    string       later;
    string       partial;
    string       rest;
    int          at;
    int          marks;
    int          split;
    int          n;
    int          i;
    int          next;

    for (int c = 0; c < 8; c++) begin
      ch_control[c] = '0;
    end
    ch_control[0] = control(1);
    ch_unit[0] = 20'd16;
    ch_idle[0] = 24'd320;
    ch_control[1] = control(1);
    ch_unit[1] = 20'd32;
    ch_idle[1] = 24'd640;
    random_ready = run % 2 == 1;
    restart(8'hff);
    t0 = 40'd549760000000 + 40'(run) * 40'd1000000;
    set_level(t0 - 40'd1000, 8'hff);
    wait_core(10);
    for (int c = 0; c < 8; c++) begin
      stream[c] = "";
    end

    chars.delete();
    for (int k = 0; k < 300; k++) begin
      chars.push_back($sformatf("[S%0d]0000000001", t0 + 40'(160 * k)));
    end
    full1 = "[R]";
    for (int k = 0; k < 150; k++) begin
      full1 = {full1, $sformatf("[S%0d]0101010101", t0 + 40'(320 * k))};
    end

    at = 300 + 97 * run;
    fork
      begin
        for (int u = 0; u < 48000; u += 16) begin
          logic [7:0] change;
          change = 8'h00;
          change[0] = (u % 160 == 0) || (u % 160 == 144);
          change[1] = u % 32 == 0;
          if (change != 8'h00) begin
            send(t0 + 40'(u), change);
          end
        end
        send(t0 + 40'd50000, 8'h00, 1'b1);
      end
      begin
        wait_core(at);
        ch_restart <= 8'h01;
        @(posedge clk_core);
        #1;
        ch_restart <= '0;
      end
    join
    wait_core(60);

    got = stream[0];
    marks = 0;
    split = -1;
    for (int k = 0; k + 3 <= got.len(); k++) begin
      if (got.substr(k, k + 2) == "[R]") begin
        marks++;
        if (k > 0) begin
          split = k;
        end
      end
    end
    if (marks != 2 || got.substr(0, 2) != "[R]" || split < 0) begin
      $display("ERROR: restart run %0d: %0d restart marks on channel 0", run, marks);
      errors++;
    end else begin
      earlier = got.substr(3, split - 1);
      later = got.substr(split + 3, got.len() - 1);
      n = 0;
      i = 0;
      while (n < chars.size() && i + chars[n].len() <= earlier.len()
             && earlier.substr(i, i + chars[n].len() - 1) == chars[n]) begin
        i += chars[n].len();
        n++;
      end
      partial = earlier.substr(i, earlier.len() - 1);
      next = (partial.len() == 0) ? n : n + 1;
      rest = "";
      for (int k = next; k < chars.size(); k++) begin
        rest = {rest, chars[k]};
      end
      if (partial.len() == 0 && later != rest && next < chars.size()
          && later == rest.substr(chars[next].len(), rest.len() - 1)) begin
        rest = later;
        next++;
      end
      if (n < 3 || next > chars.size() - 3) begin
        $display("ERROR: restart run %0d: restart not among the records (%0d characters ahead of it)", run, n);
        errors++;
      end else if (n < chars.size() && partial != chars[n].substr(0, partial.len() - 1)) begin
        $display("ERROR: restart run %0d: character %0d ahead of the restart is wrong: %s", run, n, partial);
        errors++;
      end else if (later != rest) begin
        $display("ERROR: restart run %0d: characters after the restart, from character %0d", run, next);
        $display("  expected %s", rest.substr(0, 119));
        $display("  got      %s", later.substr(0, 119));
        $display("  ahead    %s", earlier.substr(earlier.len() > 120 ? earlier.len() - 120 : 0, earlier.len() - 1));
        errors++;
      end else begin
        $display("pass: restart run %0d: %0d characters ahead of the restart, %0d dropped, %0d after it",
                 run, n, next - n, chars.size() - next);
      end
    end
    stream[0] = "";
    expect_stream(1, full1, $sformatf("restart run %0d, channel 1", run));
  endtask

  // Eight CAN channels at U = 16 run a frame of 0011 bits each while the chunk output
  // stalls at random, so chunks queue in every builder. Channel 0 is restarted among the
  // records. Its stream must break at a record, and a new frame must start at the first
  // falling edge after that record, in a chunk of its own. The other channels must keep
  // their streams whole.
  int restart_splits = 0;

  always @(posedge clk_bit) begin
    if (dut.g_lane[0].u_builder.restart_split && dut.g_lane[0].u_builder.open_used_q
        && dut.g_lane[0].u_builder.item_taken) begin
      restart_splits++;
    end
  end

  task automatic restart_load_run(input int run);
    logic [39:0] t0;
    string       full;
    string       got;
    string       earlier;
    string       later;
    string       expected;
    string       opening;
    int          at;
    int          split;
    int          marks;
    int          taken;
    int          first_fall;

    for (int c = 0; c < 8; c++) begin
      ch_control[c] = control(4);
      ch_unit[c] = 20'd16;
      ch_idle[c] = 24'd100000;
    end
    random_ready = 1'b1;
    restart(8'hff);
    t0 = 40'd549780000000 + 40'(run) * 40'd1000000;
    set_level(t0 - 40'd1000, 8'hff);
    wait_core(10);
    for (int c = 0; c < 8; c++) begin
      stream[c] = "";
    end
    full = {$sformatf("[S%0d]", t0), repeat_text("0011", 199), "00"};

    at = 120 + 23 * run;
    fork
      begin
        for (int r = 0; r < 400; r++) begin
          send(t0 + 40'(32 * r), 8'hff);
        end
      end
      begin
        wait_core(at);
        ch_restart <= 8'h01;
        @(posedge clk_core);
        #1;
        ch_restart <= '0;
      end
    join
    random_ready = 1'b0;
    wait_core(80);

    got = stream[0];
    marks = 0;
    split = -1;
    for (int k = 0; k + 3 <= got.len(); k++) begin
      if (got.substr(k, k + 2) == "[R]") begin
        marks++;
        if (k > 0) begin
          split = k;
        end
      end
    end
    if (marks != 2 || split < 0) begin
      $display("ERROR: restart under load %0d: %0d restart marks on channel 0", run, marks);
      errors++;
    end else begin
      earlier = got.substr(3, split - 1);
      later = got.substr(split + 3, got.len() - 1);
      opening = $sformatf("[S%0d]", t0);
      taken = earlier.len() - opening.len();
      first_fall = (taken / 2 + 2) / 2;
      expected = {$sformatf("[S%0d]", t0 + 40'(64 * first_fall)), repeat_text("0011", 199 - first_fall), "00"};
      if (earlier != full.substr(0, earlier.len() - 1) || taken % 2 != 0 || taken < 8) begin
        $display("ERROR: restart under load %0d: channel 0 ahead of the restart is not whole records", run);
        $display("  got      %s", earlier);
        errors++;
      end else if (later != expected) begin
        $display("ERROR: restart under load %0d: channel 0 after the restart", run);
        $display("  expected %s", expected.substr(0, 119));
        $display("  got      %s", later.substr(0, 119));
        errors++;
      end else begin
        $display("pass: restart under load %0d: %0d bits ahead of the restart, new frame at fall %0d",
                 run, taken, first_fall);
      end
    end
    stream[0] = "";
    for (int c = 1; c < 8; c++) begin
      expect_stream(c, {"[R]", full}, $sformatf("restart under load %0d, channel %0d", run, c));
    end
  endtask

  // Channel 0 carries 0x00 back to back at U = 16 while pairs of writes switch it between
  // 8N1 and 7N1, the second write of a pair a few cycles after the first, so that it
  // meets the first one's flag at every stage on its way out. The checker above judges
  // every flagged chunk, and the run must end with the channel's last setting in force.
  task automatic double_write_run(input int run);
    logic [39:0] t0;
    logic [17:0] seven;
    int          pairs;
    seven = control(1);
    seven[13:12] = 2'd2;
    ch_control[0] = control(1);
    ch_unit[0] = 20'd16;
    ch_idle[0] = 24'd320;
    random_ready = run % 2 == 1;
    restart(8'h01);
    t0 = 40'd549800000000 + 40'(run) * 40'd1000000;
    set_level(t0 - 40'd1000, 8'hff);
    wait_core(10);
    pairs = 0;
    fork
      begin
        for (int u = 0; u < 32000; u += 16) begin
          if ((u % 160 == 0) || (u % 160 == 144)) begin
            send(t0 + 40'(u), 8'h01);
          end
        end
        send(t0 + 40'd34000, 8'h00, 1'b1);
      end
      begin
        wait_core(40 + run);
        for (int k = 0; k < 12; k++) begin
          ch_control[0] = (k % 2 == 0) ? seven : control(1);
          @(posedge clk_core);
          #1;
          ch_restart <= 8'h01;
          @(posedge clk_core);
          #1;
          ch_restart <= '0;
          wait_core($urandom_range(0, 12));
          ch_control[0][17] = !ch_control[0][17];
          @(posedge clk_core);
          #1;
          ch_restart <= 8'h01;
          @(posedge clk_core);
          #1;
          ch_restart <= '0;
          pairs++;
          wait_core($urandom_range(20, 60));
        end
      end
    join
    wait_core(80);
    if (dut.control_q[0] != ch_control[0] || formed_control[0].size() != 0) begin
      $display("ERROR: double writes %0d: copy %h against setting %h, %0d flagged items not out",
               run, dut.control_q[0], ch_control[0], formed_control[0].size());
      errors++;
    end else begin
      $display("pass: double writes %0d: %0d pairs", run, pairs);
    end
    stream[0] = "";
  endtask

  initial begin
    string can_a;
    string can_b;
    string can_d;
    string can_e;
    string can_f;
    logic [39:0] t;
    int cycles;
    int first_cycle;

    ch_control[0] = control(1);
    ch_unit[0] = 20'd64;
    ch_idle[0] = 24'd1280;
    ch_control[1] = control(4);
    ch_unit[1] = 20'd32;
    ch_idle[1] = 24'd1280;
    ch_control[2] = control(2, 3, 4);
    ch_idle[2] = 24'd5000;
    ch_control[5] = control(3, 6);
    ch_idle[5] = 24'd5000;
    random_ready = 1'b1;

    #12;
    core_rst_n = 1'b1;
    bit_rst_n = 1'b1;
    wait_core(4);

    // idle levels: UART and CAN recessive high, SPI clock low and select high, I2C high
    set_level(40'd100, 8'b1111_0011);

    // UART 0x00 and 0xFF back to back, then 0xA5 finished by the timebase. Every channel
    // takes its settings at the first slot load after reset, as a restart.
    uart_char(40'd1000, 8'h00);
    uart_char(40'd1640, 8'hff);
    uart_char(40'd2280, 8'ha5);
    send(40'd2800, 8'h00, 1'b1);
    wait_core(40);
    expect_stream(0, "[R][S1000]0000000001[S1640]0111111111[S2280]0101001011", "UART 0x00 0xFF 0xA5, timebase");

    // false start, then 0x3C; a second glitch whose second fall becomes the start of 0xFF
    send(40'd4000, 8'h01);
    send(40'd4010, 8'h01);
    uart_char(40'd4200, 8'h3c);
    send(40'd5000, 8'h01);
    send(40'd5010, 8'h01);
    send(40'd5020, 8'h01);
    send(40'd5084, 8'h01);
    send(40'd5700, 8'h00);
    wait_core(20);
    expect_stream(0, "[S4200]0001111001[S5020]0111111111", "UART false start and glitch");

    // CAN: start while armed, no start inside a frame, re-arm after 10 recessive samples,
    // so that the second frame starts on the third intermission bit, then a recessive run
    // of 15 whose last five bits pass no bits
    can_a = {"0110100011110", repeat_text("1", 10)};
    can_b = {"00100", repeat_text("1", 10)};
    can_bits(40'd10000, {can_a, can_b, "11111"});
    // frame cut by the idle deadline, then a start armed by the deadline
    t = 40'd10000 + 40'(32 * (can_a.len() + can_b.len() + 5));
    can_bits(t, "010");
    send(t + 40'd2000, 8'h02);
    can_d = {"0", repeat_text("1", 10)};
    can_bits(t + 40'd3000, {can_d, "11"});
    // dominant for 16 and for 20 samples, each passed by one record
    can_e = {repeat_text("0", 16), repeat_text("1", 10)};
    can_f = {repeat_text("0", 20), repeat_text("1", 10)};
    can_bits(t + 40'd4000, {can_e, "1"});
    can_bits(t + 40'd5000, {can_f, "1"});
    send(t + 40'd6000, 8'h00);
    wait_core(40);
    expect_stream(1, {$sformatf("[R][S%0d]", 10000), can_a, $sformatf("[S%0d]", 10000 + 32 * can_a.len()), can_b,
                      $sformatf("[S%0d]", t), "01", repeat_text("0", 40), "[I]",
                      $sformatf("[S%0d]", t + 40'd3000), can_d,
                      $sformatf("[S%0d]", t + 40'd4000), can_e,
                      $sformatf("[S%0d]", t + 40'd5000), can_f}, "CAN frames, re-arm after 10, idle deadline");

    // SPI mode 0: select falls, data shifted on the falling clock, sampled on the rising clock
    t = 40'd20000;
    set_level(t, 8'b1110_0011);
    set_level(t + 10, 8'b1110_0111);
    begin
      logic [7:0] data;
      data = 8'ha5;
      for (int i = 0; i < 8; i++) begin
        logic [7:0] next;
        next = level | 8'b0000_1000;
        // the last rising edge moves the data in the same record, which must not matter
        if (i == 7) begin
          next[2] = 1'b0;
        end
        set_level(t + 20 + 40 * i, next);
        next = level & 8'b1111_0111;
        if (i < 7) begin
          next[2] = data[6 - i];
        end
        set_level(t + 40 + 40 * i, next);
      end
    end
    set_level(t + 400, level | 8'b0001_0000);
    send(t + 500, 8'h00);
    wait_core(30);
    expect_stream(2, "[R][S20000]10100101[P]", "SPI mode 0");

    // I2C: START, eight data bits and the acknowledge, STOP
    t = 40'd30000;
    set_level(t, level & 8'b1101_1111);
    set_level(t + 10, level & 8'b1011_1111);
    begin
      logic [8:0] data;
      data = {8'h5a, 1'b0};
      for (int k = 0; k < 9; k++) begin
        logic [7:0] next;
        next = level;
        next[5] = data[8 - k];
        set_level(t + 20 + 40 * k, next);
        set_level(t + 30 + 40 * k, level | 8'b0100_0000);
        set_level(t + 45 + 40 * k, level & 8'b1011_1111);
      end
    end
    set_level(t + 400, level & 8'b1101_1111);
    set_level(t + 410, level | 8'b0100_0000);
    set_level(t + 420, level | 8'b0010_0000);
    send(t + 500, 8'h00);
    wait_core(30);
    // the SCL rise ahead of the STOP holds a bit that the STOP drops
    expect_stream(5, "[R][S30000]010110100[P]", "I2C START, byte and ACK, STOP");

    // I2C repeated START, which drops the bit held at the SCL rise ahead of it, then the idle deadline
    t = 40'd32000;
    set_level(t, level & 8'b1101_1111);
    set_level(t + 10, level & 8'b1011_1111);
    set_level(t + 20, level | 8'b0010_0000);
    set_level(t + 30, level | 8'b0100_0000);
    set_level(t + 45, level & 8'b1011_1111);
    set_level(t + 60, level & 8'b1101_1111);
    set_level(t + 70, level | 8'b0100_0000);
    set_level(t + 85, level & 8'b1011_1111);
    set_level(t + 100, level | 8'b0010_0000);
    set_level(t + 110, level | 8'b0100_0000);
    set_level(t + 120, level & 8'b1101_1111);
    set_level(t + 130, level & 8'b1011_1111);
    set_level(t + 140, level | 8'b0010_0000);
    set_level(t + 150, level | 8'b0100_0000);
    set_level(t + 165, level & 8'b1011_1111);

    // SPI mode 3 after a settings write on the data channel
    ch_control[2] = control(2, 3, 4, 1, 1);
    restart(8'h04);
    t = 40'd40000;
    set_level(t, level | 8'b0000_1000);
    set_level(t + 10, level & 8'b1110_1111);
    begin
      logic [7:0] data;
      data = 8'h3c;
      for (int i = 0; i < 8; i++) begin
        logic [7:0] next;
        next = level & 8'b1111_0111;
        next[2] = data[7 - i];
        set_level(t + 20 + 40 * i, next);
        set_level(t + 40 + 40 * i, level | 8'b0000_1000);
      end
    end
    set_level(t + 400, level | 8'b0001_0000);
    send(t + 500, 8'h00);
    wait_core(30);
    expect_stream(2, "[R][S40010]00111100[P]", "SPI mode 3 after restart");
    expect_stream(5, "[S32000]10[S32120]1[I]", "I2C repeated START and idle deadline");

    for (int c = 0; c < 8; c++) begin
      if (stream[c] != "") begin
        $display("ERROR: unexpected output on channel %0d: %s", c, stream[c]);
        errors++;
        stream[c] = "";
      end
    end

    // RECORD RATE: eight CAN channels, two samples each per record
    random_ready = 1'b0;
    for (int c = 0; c < 8; c++) begin
      ch_control[c] = control(4);
      ch_unit[c] = 20'd16;
      ch_idle[c] = 24'd100000;
    end
    restart(8'hff);
    set_level(40'd100000, 8'hff);
    wait_core(10);
    chunks_seen = 0;
    chunks_full = 0;
    stalled = 0;
    t = 40'd200000;
    first_cycle = $time / 10;
    for (int r = 0; r < 400; r++) begin
      send(t + 40'(32 * r), 8'hff);
    end
    cycles = $time / 10 - first_cycle;
    wait_core(40);
    $display("rate: 400 records of 16 bits in %0d core cycles, %0d stall cycles, %0d of %0d chunks full",
             cycles, stalled, chunks_full, chunks_seen);
    if (stalled != 0) begin
      $display("ERROR: records stalled at 16 bits per record");
      errors++;
    end
    for (int c = 0; c < 8; c++) begin
      expect_stream(c, {$sformatf("[R][S%0d]", 200000), repeat_text("0011", 199), "00"}, $sformatf("rate stream %0d", c));
    end

    // UNEVEN LOAD: channel 0 gains three bits per record, the others one bit every fourth record
    for (int c = 1; c < 8; c++) begin
      ch_unit[c] = 20'd192;
    end
    restart(8'hff);
    wait_core(10);
    chunks_seen = 0;
    chunks_full = 0;
    stalled = 0;
    t = 40'd300000;
    first_cycle = $time / 10;
    for (int r = 0; r < 400; r++) begin
      logic [7:0] change;
      change = 8'h01;
      for (int c = 1; c < 8; c++) begin
        if (r % 4 == c % 4) begin
          change[c] = 1'b1;
        end
      end
      send(t + 40'(48 * r), change);
    end
    cycles = $time / 10 - first_cycle;
    wait_core(40);
    $display("uneven: 400 records in %0d core cycles, %0d stall cycles, %0d of %0d chunks full",
             cycles, stalled, chunks_full, chunks_seen);
    if (stalled != 0) begin
      $display("ERROR: records stalled under uneven load");
      errors++;
    end
    expect_stream(0, {$sformatf("[R][S%0d]", 300000), repeat_text("000111", 199), "000"}, "uneven stream 0");
    for (int c = 1; c < 8; c++) begin
      stream[c] = "";
    end

    // LARGE TIMES: a character across a multiple of 2^25, then one after a gap beyond 2^25
    random_ready = 1'b1;
    ch_control[0] = control(1);
    ch_unit[0] = 20'd64;
    ch_idle[0] = 24'd1280;
    for (int c = 1; c < 8; c++) begin
      ch_control[c] = '0;
    end
    restart(8'hff);
    set_level(40'd33554000, 8'hff);
    wait_core(10);
    for (int c = 0; c < 8; c++) begin
      stream[c] = "";
    end
    uart_char(40'd33554232, 8'h5a);
    uart_char(40'd549755826233, 8'hc3);
    send(40'd549755827033, 8'h00, 1'b1);
    wait_core(40);
    expect_stream(0, "[R][S33554232]0010110101[S549755826233]0110000111", "UART across 2^25 and after a long gap");

    // the timebase alone carries the stop bit sample across a multiple of 2^16
    uart_char(40'd549755878824, 8'h00);
    send(40'd549755879414, 8'h00, 1'b1);
    wait_core(40);
    expect_stream(0, "[S549755878824]0000000001", "UART stop bit taken by the timebase across 2^16");

    // TRACKING: bits of 200 units against a setting of 160. The alternating character
    // trains the estimate to 175, which then fits eight low bits in nine samples.
    ch_control[0] = control(1) | 18'h20000;
    ch_unit[0] = 20'd160;
    ch_idle[0] = 24'd100000;
    restart(8'h01);
    begin
      logic [9:0] frame;
      logic       line;
      t = 40'd549755885000;
      for (int c = 0; c < 2; c++) begin
        frame = {1'b1, (c == 0) ? 8'h55 : 8'h80, 1'b0};
        line = level[0];
        for (int k = 0; k < 10; k++) begin
          if (frame[k] != line) begin
            send(t + 40'(2400 * c + 200 * k), 8'h01);
            line = frame[k];
          end
        end
      end
    end
    send(t + 40'd4400, 8'h00, 1'b1);
    wait_core(40);
    expect_stream(0, "[R][S549755885000]0101010101[S549755887400]0000000001", "UART unit-interval tracking");

    // MARKERS ONLY: I2C START and STOP pairs without bits fill every marker slot, so
    // chunks close on markers and the START that does not fit opens the next chunk
    ch_control[0] = '0;
    ch_control[5] = control(3, 6);
    ch_idle[5] = 24'd5000;
    restart(8'hff);
    t = 40'd549755900000;
    set_level(t, 8'hff);
    wait_core(10);
    stream[5] = "";
    begin
      string expected;
      expected = "[R]";
      for (int k = 0; k < 10; k++) begin
        set_level(t + 40'(100 * k + 100), level & 8'b1101_1111);
        set_level(t + 40'(100 * k + 150), level | 8'b0010_0000);
        expected = {expected, $sformatf("[S%0d][P]", t + 40'(100 * k + 100))};
      end
      send(t + 40'd2000, 8'h00, 1'b1);
      wait_core(40);
      expect_stream(5, expected, "I2C START and STOP pairs without bits");
    end

    // I2C WITH AN INVERTED SCL: SDA on channel 5, SCL on channel 6 with its invert bit set
    // and the line inverted on the wire, then both lines inverted with both invert bits set
    for (int both = 0; both < 2; both++) begin
      logic [8:0] data;
      logic       sda_flip;
      string      expected;
      sda_flip = 1'(both);
      ch_control[5] = control(3, 6) | (sda_flip ? 18'h8 : 18'h0);
      ch_control[6] = 18'h8;
      ch_idle[5] = 24'd5000;
      restart(8'h60);
      t = 40'd549756000000 + 40'(10000 * both);
      i2c_wire(t, 1'b1, 1'b1, sda_flip);
      wait_core(10);
      stream[5] = "";
      data = {8'hc6, 1'b0};
      i2c_wire(t + 100, 1'b0, 1'b1, sda_flip);
      i2c_wire(t + 110, 1'b0, 1'b0, sda_flip);
      for (int k = 0; k < 9; k++) begin
        i2c_wire(t + 120 + 40 * k, data[8 - k], 1'b0, sda_flip);
        i2c_wire(t + 130 + 40 * k, data[8 - k], 1'b1, sda_flip);
        i2c_wire(t + 145 + 40 * k, data[8 - k], 1'b0, sda_flip);
      end
      i2c_wire(t + 500, 1'b0, 1'b0, sda_flip);
      i2c_wire(t + 510, 1'b0, 1'b1, sda_flip);
      i2c_wire(t + 520, 1'b1, 1'b1, sda_flip);
      send(t + 600, 8'h00);
      wait_core(30);
      expected = $sformatf("[R][S%0d]110001100[P]", t + 100);
      expect_stream(5, expected, both ? "I2C with both lines inverted" : "I2C with an inverted SCL");
    end
    ch_control[5] = '0;
    ch_control[6] = '0;

    // RATE, NINE SAMPLES IN A RECORD: UART 0x00 and 0xFF back to back at U = 16 on
    // channel 0, each edge followed by a toggle of channel 7, which takes no samples
    random_ready = 1'b0;
    ch_control[0] = control(1);
    ch_unit[0] = 20'd16;
    ch_idle[0] = 24'd100000;
    restart(8'hff);
    t = 40'd549757000000;
    set_level(t, 8'hff);
    wait_core(10);
    for (int c = 0; c < 8; c++) begin
      stream[c] = "";
    end
    stalled = 0;
    offered = 0;
    begin
      string expected;
      expected = "[R]";
      for (int k = 0; k < 200; k++) begin
        logic [39:0] start;
        start = t + 40'd1000 + 40'(160 * k);
        send(start, 8'h01);
        send(start + 4, 8'h80);
        send(start + ((k % 2 == 0) ? 40'd144 : 40'd16), 8'h01);
        send(start + ((k % 2 == 0) ? 40'd148 : 40'd20), 8'h80);
        expected = {expected, $sformatf("[S%0d]", start), (k % 2 == 0) ? "0000000001" : "0111111111"};
      end
      send(t + 40'd1000 + 40'(160 * 200) + 40'd100, 8'h00, 1'b1);
      wait_core(40);
      $display("nine samples: %0d records, %0d stall cycles", offered, stalled);
      if (stalled != 0) begin
        $display("ERROR: records stalled with nine samples of one channel in a record");
        errors++;
      end
      expect_stream(0, expected, "nine samples stream");
    end

    // RATE, ONE CHANNEL BACK TO BACK: UART 0xF0 at U = 16, five samples a record, and a
    // toggle of channel 7 after every fourth edge
    restart(8'hff);
    wait_core(10);
    stalled = 0;
    offered = 0;
    begin
      string expected;
      expected = "[R]";
      t = 40'd549758000000;
      for (int k = 0; k < 200; k++) begin
        logic [39:0] start;
        start = t + 40'(160 * k);
        send(start, 8'h01);
        if (k % 2 == 0) begin
          send(start + 4, 8'h80);
        end
        send(start + 80, 8'h01);
        expected = {expected, $sformatf("[S%0d]", start), "0000011111"};
      end
      send(t + 40'(160 * 200) + 40'd100, 8'h00, 1'b1);
      wait_core(40);
      $display("back to back: %0d records, %0d stall cycles", offered, stalled);
      if (stalled != 0) begin
        $display("ERROR: records stalled with one channel's characters back to back");
        errors++;
      end
      expect_stream(0, expected, "back to back stream");
    end

    // RATE, DEADLINES: eight UART channels at U = 16 with an idle time of 320 carry
    // glitches of 4 units in turn, so every record passes a deadline still ahead of it
    for (int c = 0; c < 8; c++) begin
      ch_control[c] = control(1);
      ch_unit[c] = 20'd16;
      ch_idle[c] = 24'd320;
    end
    restart(8'hff);
    wait_core(10);
    stalled = 0;
    offered = 0;
    t = 40'd549759000000;
    for (int n = 0; n < 60; n++) begin
      for (int c = 0; c < 8; c++) begin
        send(t + 40'(400 * n + 50 * c), 8'(1 << c));
        send(t + 40'(400 * n + 50 * c + 4), 8'(1 << c));
      end
    end
    send(t + 40'(400 * 60 + 1000), 8'h00, 1'b1);
    wait_core(40);
    $display("deadlines: %0d records, %0d stall cycles", offered, stalled);
    if (stalled != 0) begin
      $display("ERROR: records stalled at passed deadlines");
      errors++;
    end
    for (int c = 0; c < 8; c++) begin
      if (stream[c] != "") begin
        $display("ERROR: glitches of channel %0d gave %s", c, stream[c]);
        errors++;
        stream[c] = "";
      end
    end

    for (int run = 0; run < 12; run++) begin
      restart_run(run);
    end
    for (int run = 0; run < 8; run++) begin
      restart_load_run(run);
    end
    $display("restart splits on channel 0: %0d", restart_splits);
    if (restart_splits == 0) begin
      $display("ERROR: no item after a restart met a chunk of earlier items");
      errors++;
    end

    for (int run = 0; run < 6; run++) begin
      double_write_run(run);
    end
    $display("flagged chunks checked against the settings copy: %0d", flag_checks);
    if (flag_checks < 100) begin
      $display("ERROR: too few flagged chunks checked");
      errors++;
    end

    $display("step timing: %0d second step cycles and %0d advances checked", second_cycles, advance_checks);
    if (second_cycles == 0 || advance_checks == 0) begin
      $display("ERROR: no lane step was checked");
      errors++;
    end
    if (errors == 0) begin
      $display("PASSED");
    end else begin
      $fatal(1, "FAILED with %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #5ms;
    $fatal(1, "FAILED: timeout");
  end

endmodule
