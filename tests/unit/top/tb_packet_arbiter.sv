// Frame-wise round robin, channel offset and throughput of packet_arbiter.
`timescale 1ns / 1ps
module tb_packet_arbiter;

  logic        clk = 1'b0;
  logic        rst_n = 1'b1;
  logic [31:0] pkt_tdata [4];
  logic [3:0]  pkt_tlast;
  logic [3:0]  pkt_tvalid;
  logic [3:0]  pkt_tready;
  logic [31:0] out_data;
  logic        out_last;
  logic        out_valid;
  logic        out_ready = 1'b1;
  int          errors = 0;

  packet_arbiter dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .port_open  (1'b1),
    .scan_en    (1'b0),
    .pkt_tdata  (pkt_tdata),
    .pkt_tlast  (pkt_tlast),
    .pkt_tvalid (pkt_tvalid),
    .pkt_tready (pkt_tready),
    .out_data   (out_data),
    .out_last   (out_last),
    .out_valid  (out_valid),
    .out_ready  (out_ready)
  );

  always #5 clk = ~clk;

  // SOURCES

  // Word 0 carries the pod channel and a serial number; later words carry pod,
  // serial and index, so the sink can check order and integrity
  int  frames_to_send [4];
  int  sent_frames [4];
  int  word_in_frame [4];
  int  frame_length [4];
  int  valid_percent = 100;

  function automatic logic [31:0] source_word(int pod, int serial, int index, int length);
    if (index == 0) begin
      return {2'b00, 3'((pod * 3 + serial) % 8), 3'd1, 5'(length), 3'd0, 8'(serial), 8'(pod)};
    end
    return {8'(pod), 8'(serial), 8'(index), 8'hA5};
  endfunction

  function automatic int length_of(int pod, int serial);
    return 2 + ((pod * 7 + serial * 5) % 5);
  endfunction

  always @(posedge clk) begin
    for (int pod = 0; pod < 4; pod++) begin
      if (pkt_tvalid[pod] & pkt_tready[pod]) begin
        if (word_in_frame[pod] == frame_length[pod] - 1) begin
          word_in_frame[pod] = 0;
          sent_frames[pod]++;
        end else begin
          word_in_frame[pod]++;
        end
      end
    end
    #1;
    for (int pod = 0; pod < 4; pod++) begin
      // Valid never drops before its transfer
      if (!pkt_tvalid[pod] && sent_frames[pod] < frames_to_send[pod] && $urandom_range(99) < valid_percent) begin
        pkt_tvalid[pod] = 1'b1;
      end else if (sent_frames[pod] >= frames_to_send[pod]) begin
        pkt_tvalid[pod] = 1'b0;
      end
      frame_length[pod] = length_of(pod, sent_frames[pod]);
      pkt_tdata[pod] = source_word(pod, sent_frames[pod], word_in_frame[pod], frame_length[pod]);
      pkt_tlast[pod] = (word_in_frame[pod] == frame_length[pod] - 1);
    end
  end

  // SINK

  int received [4];
  int out_words = 0;
  int out_pod = -1;
  int out_index = 0;
  int last_pod = -1;
  int fairness_breaks = 0;
  logic all_busy = 1'b0;

  always @(posedge clk) begin
    if (out_valid & out_ready) begin
      out_words++;
      if (out_index == 0) begin
        out_pod = out_data[7:0];
        if (out_pod > 3) begin
          if (errors < 20) $display("ERROR bad pod tag %h", out_data);
          errors++;
          out_pod = 0;
        end
        if (out_data[31:27] != 5'(out_pod * 8 + (out_pod * 3 + received[out_pod]) % 8)) begin
          if (errors < 20) $display("ERROR channel %0d for pod %0d frame %0d", out_data[31:27], out_pod, received[out_pod]);
          errors++;
        end
        if (out_data[26:8] != {3'd1, 5'(length_of(out_pod, received[out_pod])), 3'd0, 8'(received[out_pod])}) begin
          if (errors < 20) $display("ERROR word 0 fields %h", out_data);
          errors++;
        end
        if (all_busy && last_pod >= 0 && out_pod != (last_pod + 1) % 4) begin
          fairness_breaks++;
        end
      end else if (out_data != source_word(out_pod, received[out_pod], out_index, 0)) begin
        if (errors < 20) $display("ERROR word %0d of pod %0d frame %0d is %h", out_index, out_pod, received[out_pod], out_data);
        errors++;
      end
      if (out_last != (out_index == length_of(out_pod, received[out_pod]) - 1)) begin
        if (errors < 20) $display("ERROR tlast wrong at word %0d", out_index);
        errors++;
      end
      if (out_last) begin
        received[out_pod]++;
        last_pod = out_pod;
        out_index = 0;
      end else begin
        out_index++;
      end
    end
  end

  task automatic check(input logic condition, input string message);
    if (!condition) begin
      if (errors < 20) $display("ERROR %s", message);
      errors++;
    end
  endtask

  int start_cycle_words;
  int total;

  // Watchdog
  initial begin
    #200_000;
    $fatal(1, "FAIL tb_packet_arbiter: timed out");
  end

  initial begin
    #1;
    rst_n = 1'b0;
    pkt_tvalid = 4'b0000;
    pkt_tlast  = 4'b0000;
    for (int pod = 0; pod < 4; pod++) begin
      frames_to_send[pod] = 0;
      sent_frames[pod] = 0;
      word_in_frame[pod] = 0;
      received[pod] = 0;
      pkt_tdata[pod] = '0;
    end
    repeat (3) @(posedge clk);
    rst_n = 1'b1;

    // Every pod backlogged: strict rotation and one word per cycle
    for (int pod = 0; pod < 4; pod++) frames_to_send[pod] = 40;
    all_busy = 1'b1;
    repeat (4) @(posedge clk);
    start_cycle_words = out_words;
    repeat (200) @(posedge clk);
    $display("  backlogged: %0d words in 200 cycles, %0d rotation breaks", out_words - start_cycle_words, fairness_breaks);
    check(out_words - start_cycle_words == 200, "not one word per cycle when backlogged");
    check(fairness_breaks == 0, "frames not taken in rotation");
    all_busy = 1'b0;
    wait (received[0] == 40 && received[1] == 40 && received[2] == 40 && received[3] == 40);

    // Sparse sources and a stalling sink
    valid_percent = 30;
    for (int pod = 0; pod < 4; pod++) frames_to_send[pod] = 40 + 10 * (pod + 1);
    for (int cycle = 0; cycle < 3000; cycle++) begin
      @(negedge clk);
      out_ready = $urandom_range(99) < 60;
    end
    out_ready = 1'b1;
    repeat (200) @(posedge clk);
    for (int pod = 0; pod < 4; pod++) begin
      check(received[pod] == frames_to_send[pod], $sformatf("pod %0d delivered %0d of %0d", pod, received[pod], frames_to_send[pod]));
    end

    // One pod alone keeps the full rate
    frames_to_send[2] += 30;
    valid_percent = 100;
    repeat (3) @(posedge clk);
    start_cycle_words = out_words;
    repeat (60) @(posedge clk);
    check(out_words - start_cycle_words == 60, $sformatf("single pod rate %0d of 60", out_words - start_cycle_words));

    if (errors == 0) begin
      $display("PASS tb_packet_arbiter");
    end else begin
      $fatal(1, "FAIL tb_packet_arbiter: %0d errors", errors);
    end
    $finish;
  end

endmodule
