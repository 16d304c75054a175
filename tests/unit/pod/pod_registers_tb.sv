// Pod registers through the configuration handshake, with restart pulses and counters.
module pod_registers_tb;

  logic             clk = 1'b0;
  logic             rst_n = 1'b0;
  logic             cfg_rst_n = 1'b0;
  logic             cfg_req = 1'b0;
  logic             cfg_write = 1'b0;
  logic [6:0]       cfg_addr = '0;
  logic [31:0]      cfg_wdata = '0;
  logic             cfg_ack;
  logic [31:0]      cfg_rdata;
  logic [7:0]       frame_ended = '0;
  logic [7:0]       frame_errored = '0;
  logic             record_accepted = 1'b0;
  logic [7:0][17:0] ch_control;
  logic [7:0][19:0] ch_unit;
  logic [7:0][23:0] ch_idle;
  logic [15:0]      timebase_guard;
  logic [7:0]       ch_restart;

  pod_registers dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .cfg_rst_n       (cfg_rst_n),
    .scan_en         (1'b0),
    .cfg_req         (cfg_req),
    .cfg_write       (cfg_write),
    .cfg_addr        (cfg_addr),
    .cfg_wdata       (cfg_wdata),
    .cfg_ack         (cfg_ack),
    .cfg_rdata       (cfg_rdata),
    .frame_ended     (frame_ended),
    .frame_errored   (frame_errored),
    .record_accepted (record_accepted),
    .ch_control      (ch_control),
    .ch_unit         (ch_unit),
    .ch_idle         (ch_idle),
    .timebase_guard  (timebase_guard),
    .ch_restart      (ch_restart)
  );

  always #5 clk = ~clk;

  int errors = 0;
  int checks = 0;
  int cycle = 0;

  task automatic check(input logic condition, input string message);
    checks++;
    if (!condition) begin
      errors++;
      if (errors <= 20) begin
        $display("FAIL cycle %0d: %s", cycle, message);
      end
    end
  endtask

  // REFERENCE MODEL
  logic [31:0] model[128];
  int          ended_model[8];
  int          errored_model[8];
  longint      record_model = 0;

  function automatic logic [31:0] writable_mask(input int word);
    if (word < 32) begin
      case (word % 4)
        0:       return 32'h0003_FFFF;
        1:       return 32'h000F_FFFF;
        2:       return 32'h00FF_FFFF;
        default: return 32'h0;
      endcase
    end
    if (word == 32) begin
      return 32'h0000_FFFF;
    end
    return 32'h0;
  endfunction

  function automatic logic [31:0] expected_read(input int word);
    if (word < 32 && word % 4 == 3) begin
      return {errored_model[word / 4][15:0], ended_model[word / 4][15:0]};
    end
    if (word == 33) begin
      return record_model[31:0];
    end
    return model[word];
  endfunction

  // RESTART MONITOR
  // Each write records the channel whose pulse is due, in the cycle after the one in
  // which cfg_ack rises. Signals are sampled in the middle of the cycle.
  int restart_due = -1;
  int restart_due_cycle = 0;
  int pulses = 0;

  always @(posedge clk) begin
    cycle++;
  end

  always @(negedge clk) begin
    for (int c = 0; c < 8; c++) begin
      if (ch_restart[c]) begin
        pulses++;
        check(restart_due == c && restart_due_cycle == cycle,
              $sformatf("restart pulse on channel %0d, due channel %0d at cycle %0d", c, restart_due, restart_due_cycle));
      end
    end
    if (restart_due >= 0 && cycle == restart_due_cycle) begin
      check(ch_restart[restart_due], $sformatf("missing restart pulse on channel %0d", restart_due));
      restart_due = -1;
    end
  end

  // BUS DRIVER
  task automatic access(input logic write, input int word, input logic [31:0] data, output logic [31:0] read_data);
    int wait_cycles;
    @(posedge clk);
    #1;
    cfg_req   = 1'b1;
    cfg_write = write;
    cfg_addr  = word[6:0];
    cfg_wdata = data;
    wait_cycles = 0;
    do begin
      @(posedge clk);
      #1;
      wait_cycles++;
    end while (!cfg_ack && wait_cycles < 20);
    check(cfg_ack, "no acknowledge");
    // cfg_ack has just risen: the new setting must already be in the register
    if (write && word < 32 && word % 4 != 3) begin
      restart_due       = word / 4;
      restart_due_cycle = cycle + 1;
      case (word % 4)
        0: check(ch_control[word / 4] == data[17:0], "CH_CONTROL not loaded when cfg_ack rises");
        1: check(ch_unit[word / 4] == data[19:0], "CH_UNIT not loaded when cfg_ack rises");
        default: check(ch_idle[word / 4] == data[23:0], "CH_IDLE not loaded when cfg_ack rises");
      endcase
    end
    read_data = cfg_rdata;
    // The clk_cfg side sees the acknowledge up to two cycles late
    repeat ($urandom_range(2)) @(posedge clk);
    #1;
    cfg_req   = 1'b0;
    cfg_write = $urandom();
    cfg_addr  = $urandom();
    cfg_wdata = $urandom();
    wait_cycles = 0;
    do begin
      @(posedge clk);
      #1;
      wait_cycles++;
    end while (cfg_ack && wait_cycles < 20);
    check(!cfg_ack, "acknowledge stuck high");
  endtask

  task automatic write_word(input int word, input logic [31:0] data);
    logic [31:0] read_data;
    access(1'b1, word, data, read_data);
    check(read_data == 32'd0, $sformatf("write to word %0d returned %h", word, read_data));
    model[word] = (model[word] & ~writable_mask(word)) | (data & writable_mask(word));
  endtask

  task automatic read_check(input int word);
    logic [31:0] read_data;
    access(1'b0, word, 32'd0, read_data);
    check(read_data == expected_read(word), $sformatf("word %0d read %h, expected %h", word, read_data, expected_read(word)));
  endtask

  task automatic check_outputs();
    for (int c = 0; c < 8; c++) begin
      check(ch_control[c] == model[4 * c][17:0], $sformatf("ch_control[%0d] output", c));
      check(ch_unit[c] == model[4 * c + 1][19:0], $sformatf("ch_unit[%0d] output", c));
      check(ch_idle[c] == model[4 * c + 2][23:0], $sformatf("ch_idle[%0d] output", c));
    end
    check(timebase_guard == model[32][15:0], "timebase_guard output");
  endtask

  // Status inputs are pulsed between accesses, with the counts kept in the model.
  task automatic pulse_status(input int cycles, input int only_channel);
    for (int n = 0; n < cycles; n++) begin
      @(posedge clk);
      #1;
      frame_ended     = $urandom();
      frame_errored   = $urandom() & frame_ended;
      record_accepted = $urandom();
      if (only_channel >= 0) begin
        frame_ended   = 8'd1 << only_channel;
        frame_errored = 8'd1 << only_channel;
      end
      for (int c = 0; c < 8; c++) begin
        ended_model[c]   += frame_ended[c];
        errored_model[c] += frame_errored[c];
      end
      record_model += record_accepted;
    end
    @(posedge clk);
    #1;
    frame_ended     = '0;
    frame_errored   = '0;
    record_accepted = 1'b0;
  endtask

  initial begin
    for (int w = 0; w < 128; w++) begin
      model[w] = '0;
    end
    for (int c = 0; c < 8; c++) begin
      ended_model[c]   = 0;
      errored_model[c] = 0;
    end
    repeat (3) @(posedge clk);
    #1;
    rst_n     = 1'b1;
    cfg_rst_n = 1'b1;

    // RESET VALUES
    for (int w = 0; w < 128; w++) begin
      read_check(w);
    end
    check(pulses == 0, "restart pulse without a write");

    // EVERY WORD WRITTEN AND READ BACK
    for (int round = 0; round < 3; round++) begin
      for (int w = 0; w < 128; w++) begin
        write_word(w, $urandom());
      end
      check_outputs();
      for (int w = 0; w < 128; w++) begin
        read_check(w);
      end
    end
    check(pulses == 72, $sformatf("%0d restart pulses for 72 setting writes", pulses));

    // UNMAPPED WORDS
    for (int w = 34; w < 128; w++) begin
      write_word(w, 32'hFFFF_FFFF);
      read_check(w);
    end
    for (int w = 0; w < 34; w++) begin
      read_check(w);
    end

    // STATUS COUNTERS
    pulse_status(3000, -1);
    for (int w = 0; w < 128; w++) begin
      read_check(w);
    end
    pulse_status(66000, 5);
    check(ended_model[5] > 65536, "channel 5 counter did not wrap");
    read_check(23);
    read_check(33);

    // CORE RESET KEEPS THE SETTINGS
    #1;
    rst_n = 1'b0;
    @(posedge clk);
    #1;
    rst_n = 1'b1;
    for (int c = 0; c < 8; c++) begin
      ended_model[c]   = 0;
      errored_model[c] = 0;
    end
    record_model = 0;
    for (int w = 0; w < 128; w++) begin
      read_check(w);
    end
    check_outputs();

    // BLOCK RESET CLEARS THE SETTINGS
    #1;
    cfg_rst_n = 1'b0;
    rst_n     = 1'b0;
    @(posedge clk);
    #1;
    cfg_rst_n = 1'b1;
    rst_n     = 1'b1;
    for (int w = 0; w < 128; w++) begin
      model[w] = '0;
    end
    check_outputs();
    for (int w = 0; w < 34; w++) begin
      read_check(w);
    end

    repeat (4) @(posedge clk);
    if (errors == 0) begin
      $display("PASS pod_registers (%0d checks, %0d restart pulses)", checks, pulses);
    end else begin
      $display("FAIL pod_registers (%0d errors)", errors);
    end
    $finish;
  end

endmodule
