// Result beats, back-pressure, bypass and counters of result_fifo.
`timescale 1ns / 1ps
module tb_result_fifo;

  logic        clk = 1'b0;
  logic        rst_n = 1'b1;
  logic [31:0] word_data = '0;
  logic        word_last = 1'b0;
  logic        word_take = 1'b0;
  logic        word_valid = 1'b0;
  logic        word_ready;
  logic        result_valid = 1'b0;
  logic [3:0]  result_hits = '0;
  logic [63:0] m_res_tdata;
  logic [7:0]  m_res_tuser;
  logic        m_res_tlast;
  logic        m_res_tvalid;
  logic        m_res_tready = 1'b1;
  logic [31:0] frame_count;
  logic [31:0] hit_count;
  logic [9:0]  occupancy;
  logic        full;
  int          errors = 0;

  result_fifo dut (
    .clk (clk), .rst_n (rst_n), .scan_en (1'b0), .port_open (1'b1),
    .word_data (word_data), .word_last (word_last), .word_take (word_take), .word_ready (word_ready),
    .result_valid (result_valid), .result_hits (result_hits),
    .m_res_tdata (m_res_tdata), .m_res_tuser (m_res_tuser), .m_res_tlast (m_res_tlast),
    .m_res_tvalid (m_res_tvalid), .m_res_tready (m_res_tready),
    .frame_count (frame_count), .hit_count (hit_count), .occupancy (occupancy), .full (full)
  );

  always #5 clk = ~clk;

  assign word_take = word_valid & word_ready;

  typedef struct {
    logic [39:0] timestamp;
    int          channel;
    int          protocol;
    int          count;
    int          error;
    logic [3:0]  hits;
    logic [7:0]  bytes [16];
  } frame_t;

  // EXPECTED BEATS

  logic [63:0] beat_data [$];
  logic [7:0]  beat_user [$];
  logic        beat_last [$];
  int          frames_sent = 0;
  int          hit_frames = 0;

  function automatic void expect_frame(frame_t f);
    logic [7:0] user;
    int beats;
    user = {f.error != 0, 3'(f.protocol), f.hits};
    beats = (f.count + 7) / 8;
    beat_data.push_back({4'd0, f.hits, 3'(f.error), 5'(f.count), 3'(f.protocol), 5'(f.channel), f.timestamp});
    beat_user.push_back(user);
    beat_last.push_back(beats == 0);
    for (int b = 0; b < beats; b++) begin
      logic [63:0] data;
      for (int n = 0; n < 8; n++) data[8 * n +: 8] = (8 * b + n < f.count) ? f.bytes[8 * b + n] : 8'h00;
      beat_data.push_back(data);
      beat_user.push_back(user);
      beat_last.push_back(b == beats - 1);
    end
  endfunction

  // MATCHER MODEL

  // The hits of a frame come two edges after its last word is taken, as from the matcher
  logic [3:0] hits_pipe [3];
  logic       valid_pipe [3];
  logic [3:0] sent_hits;

  always @(posedge clk) begin
    valid_pipe[1] <= valid_pipe[0];
    hits_pipe[1]  <= hits_pipe[0];
    valid_pipe[0] <= word_take & word_last;
    hits_pipe[0]  <= sent_hits;
  end

  assign result_valid = valid_pipe[1];
  assign result_hits  = valid_pipe[1] ? hits_pipe[1] : 4'd0;

  // SOURCE

  int gap_percent = 0;

  task automatic send(frame_t f);
    int words;
    logic [31:0] word;
    words = (f.count <= 1) ? 2 : 2 + (f.count + 2) / 4;
    expect_frame(f);
    frames_sent++;
    hit_frames += int'(f.hits != 0);
    for (int w = 0; w < words; w++) begin
      if (w == 0) word = {5'(f.channel), 3'(f.protocol), 5'(f.count), 3'(f.error), (f.count > 0) ? f.bytes[0] : 8'h00, f.timestamp[39:32]};
      else if (w == 1) word = f.timestamp[31:0];
      else for (int n = 0; n < 4; n++) word[8 * n +: 8] = (1 + 4 * (w - 2) + n < f.count) ? f.bytes[1 + 4 * (w - 2) + n] : 8'h00;
      while ($urandom_range(99) < gap_percent) begin
        @(posedge clk);
        #1;
      end
      word_data  = word;
      word_last  = (w == words - 1);
      word_valid = 1'b1;
      sent_hits  = f.hits;
      @(posedge clk);
      while (!(word_valid & word_ready)) @(posedge clk);
      #1;
      word_valid = 1'b0;
      word_last  = 1'b0;
    end
  endtask

  function automatic frame_t make_frame(int count);
    frame_t f;
    f.timestamp = {$urandom, $urandom};
    f.channel = $urandom_range(31);
    f.protocol = $urandom_range(1, 4);
    f.count = count;
    f.error = $urandom_range(7);
    f.hits = ($urandom_range(2) == 0) ? 4'd0 : 4'($urandom);
    for (int i = 0; i < 16; i++) f.bytes[i] = 8'($urandom);
    return f;
  endfunction

  // SINK

  int ready_percent = 100;
  int beats_seen = 0;

  always @(negedge clk) begin
    if (m_res_tvalid & m_res_tready) begin
      if (beat_data.size() == 0) begin
        if (errors < 20) $display("ERROR unexpected beat %h", m_res_tdata);
        errors++;
      end else begin
        logic [63:0] data;
        logic [7:0] user;
        logic last;
        data = beat_data.pop_front();
        user = beat_user.pop_front();
        last = beat_last.pop_front();
        if (m_res_tdata != data || m_res_tuser != user || m_res_tlast != last) begin
          if (errors < 20) $display("ERROR beat %0d: %h %h %b, expected %h %h %b", beats_seen, m_res_tdata, m_res_tuser, m_res_tlast, data, user, last);
          errors++;
        end
      end
      beats_seen++;
    end
  end

  always @(posedge clk) begin
    #1;
    m_res_tready = $urandom_range(99) < ready_percent;
  end

  task automatic check(input logic condition, input string message);
    if (!condition) begin
      if (errors < 20) $display("ERROR %s", message);
      errors++;
    end
  endtask

  task automatic drain();
    int idle = 0;
    while (beat_data.size() != 0 && idle < 5000) begin
      @(posedge clk);
      idle++;
    end
    check(beat_data.size() == 0, $sformatf("%0d beats never came out", beat_data.size()));
    repeat (4) @(posedge clk);
    #1;
  endtask

  // Cycles from the edge that takes the last word to the first cycle the last beat is valid
  task automatic measure(int count, output int cycles);
    frame_t f;
    f = make_frame(count);
    fork
      send(f);
      begin
        wait (word_take & word_last);
        @(posedge clk);
        cycles = 0;
        while (!(m_res_tvalid & m_res_tlast)) begin
          @(posedge clk);
          cycles++;
        end
      end
    join
    drain();
  endtask

  int sizes [5] = '{0, 1, 8, 9, 16};
  int cycles;

  // Watchdog
  initial begin
    #2_000_000;
    $fatal(1, "FAIL tb_result_fifo: timed out");
  end

  initial begin
    #1;
    rst_n = 1'b0;
    repeat (3) @(posedge clk);
    rst_n = 1'b1;
    @(posedge clk);
    #1;

    // Uncontended latency through the bypass
    ready_percent = 100;
    foreach (sizes[i]) begin
      measure(sizes[i], cycles);
      $display("  latency %0d bytes: last beat valid %0d cycles after the last word", sizes[i], cycles);
    end

    // One-byte frames back to back give one beat per word: the input must never stall
    begin
      int target;
      int stalls;
      stalls = 0;
      target = frames_sent + 100;
      fork
        for (int n = 0; n < 100; n++) send(make_frame(1));
        begin
          wait (word_take);
          while (frames_sent < target || word_valid) begin
            @(negedge clk);
            stalls += int'(word_valid & ~word_ready);
          end
        end
      join
      drain();
      $display("  %0d input stalls over 100 one-byte frames at full rate", stalls);
      check(stalls == 0, "input stalled at one beat per cycle");
    end

    // Directed sizes, back to back, with the sink toggling
    ready_percent = 50;
    for (int round = 0; round < 20; round++) begin
      foreach (sizes[i]) send(make_frame(sizes[i]));
    end
    drain();

    // Every size, with gaps and stalls
    for (int round = 0; round < 400; round++) begin
      gap_percent = (round % 4) * 20;
      ready_percent = 20 + (round % 5) * 20;
      send(make_frame($urandom_range(16)));
    end
    drain();

    // Fill to the stall and drain without loss
    ready_percent = 0;
    repeat (3) @(posedge clk);
    for (int n = 0; n < 300; n++) begin
      fork
        send(make_frame(16));
      join_none
      wait fork;
      if (full) break;
    end
    repeat (20) @(posedge clk);
    $display("  occupancy %0d beats, full %b, %0d frames waiting", occupancy, full, (beat_data.size() + 2) / 3);
    check(full && occupancy >= 10'd505, "FIFO did not report full");
    check(!word_ready || dut.word_index_q != 0, "input not stalled while full");
    ready_percent = 70;
    drain();
    check(occupancy == 0 && !full, "FIFO not empty after drain");

    check(frame_count == frames_sent, $sformatf("frame count %0d, sent %0d", frame_count, frames_sent));
    check(hit_count == hit_frames, $sformatf("hit count %0d, expected %0d", hit_count, hit_frames));
    $display("  %0d frames, %0d beats checked", frames_sent, beats_seen);

    if (errors == 0) begin
      $display("PASS tb_result_fifo");
    end else begin
      $fatal(1, "FAIL tb_result_fifo: %0d errors", errors);
    end
    $finish;
  end

endmodule
