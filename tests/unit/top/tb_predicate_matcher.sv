// Hits and trigger timing of predicate_matcher against a reference model.
`timescale 1ns / 1ps
module tb_predicate_matcher #(
  parameter int PREDICATES = 12
);

  localparam int P = PREDICATES;

  logic        clk = 1'b0;
  logic        rst_n = 1'b1;
  logic [31:0] word_data = '0;
  logic        word_last = 1'b0;
  logic        word_take = 1'b0;
  logic        match_enable = 1'b1;
  logic [P-1:0]       pred_enable = '0;
  logic [P-1:0][3:0]  pred_offset = '0;
  logic [P-1:0][1:0]  pred_line = '0;
  logic [P-1:0][3:0]  pred_protocols = '0;
  logic [P-1:0][31:0] pred_value = '0;
  logic [P-1:0][31:0] pred_mask = '0;
  logic [P-1:0][31:0] pred_channels = '0;
  logic        result_valid;
  logic [3:0]  result_hits;
  int          errors = 0;

  predicate_matcher #(.PREDICATES(P)) dut (
    .clk (clk), .rst_n (rst_n), .scan_en (1'b0),
    .word_data (word_data), .word_last (word_last), .word_take (word_take),
    .match_enable (match_enable), .pred_enable (pred_enable), .pred_offset (pred_offset),
    .pred_line (pred_line), .pred_protocols (pred_protocols), .pred_value (pred_value),
    .pred_mask (pred_mask), .pred_channels (pred_channels),
    .result_valid (result_valid), .result_hits (result_hits)
  );

  always #5 clk = ~clk;

  // REFERENCE

  typedef struct {
    int         channel;
    int         protocol;
    int         count;
    logic [7:0] bytes [16];
  } frame_t;

  function automatic logic [3:0] expected_hits(frame_t f);
    logic [3:0] hits = 4'b0000;
    for (int p = 0; p < P; p++) begin
      logic hit;
      hit = match_enable & pred_enable[p] & pred_channels[p][f.channel];
      hit &= (f.protocol >= 1) && (f.protocol <= 4) && pred_protocols[p][f.protocol - 1];
      for (int i = 0; i < 4; i++) begin
        logic [7:0] mask;
        logic [7:0] value;
        int position;
        mask = pred_mask[p][8 * i +: 8];
        value = pred_value[p][8 * i +: 8];
        position = pred_offset[p] + i;
        if (mask != 0) begin
          if (position >= f.count) hit = 1'b0;
          else if ((f.bytes[position] & mask) != (value & mask)) hit = 1'b0;
        end
      end
      if (hit) hits[pred_line[p]] = 1'b1;
    end
    return hits;
  endfunction

  // STIMULUS

  logic [3:0] expected_queue [$];
  int         due_queue [$];
  int         cycle = 0;
  int         checked = 0;
  int         hit_frames = 0;
  int         gap_percent = 30;
  frame_t     sent_frame;

  // Results are due two edges after the edge that takes the last word
  always @(posedge clk) begin
    cycle++;
    if (word_take & word_last) begin
      expected_queue.push_back(expected_hits(sent_frame));
      due_queue.push_back(cycle + 2);
    end
  end

  always @(posedge clk) begin
    #1;
    if (result_valid) begin
      if (due_queue.size() == 0) begin
        if (errors < 20) $display("ERROR result without frame");
        errors++;
      end else begin
        int due;
        logic [3:0] expected;
        due = due_queue.pop_front();
        expected = expected_queue.pop_front();
        if (due != cycle) begin
          if (errors < 20) $display("ERROR result at cycle %0d, due %0d", cycle, due);
          errors++;
        end
        if (result_hits != expected) begin
          if (errors < 20) $display("ERROR hits %b, expected %b", result_hits, expected);
          errors++;
        end
        checked++;
        hit_frames += int'(expected != 0);
      end
    end else if (result_hits != 4'b0000) begin
      if (errors < 20) $display("ERROR trigger outside a result");
      errors++;
    end
  end

  task automatic send(frame_t f);
    int words;
    logic [31:0] word;
    words = (f.count <= 1) ? 2 : 2 + (f.count + 2) / 4;
    for (int w = 0; w < words; w++) begin
      while ($urandom_range(99) < gap_percent) begin
        @(posedge clk);
        #1;
      end
      if (w == 0) word = {5'(f.channel), 3'(f.protocol), 5'(f.count), 3'd0, f.bytes[0], 8'h5A};
      else if (w == 1) word = $urandom;
      else for (int n = 0; n < 4; n++) word[8 * n +: 8] = (1 + 4 * (w - 2) + n < 16) ? f.bytes[1 + 4 * (w - 2) + n] : 8'h00;
      word_data = word;
      word_last = (w == words - 1);
      word_take = 1'b1;
      sent_frame = f;
      @(posedge clk);
      #1;
      word_take = 1'b0;
      word_last = 1'b0;
    end
  endtask

  function automatic frame_t random_frame();
    frame_t f;
    f.channel = $urandom_range(31);
    f.protocol = $urandom_range(5);
    f.count = $urandom_range(16);
    for (int i = 0; i < 16; i++) f.bytes[i] = (i < f.count) ? 8'(($urandom_range(1) * 8'h35) ^ 8'h11) : 8'h00;
    return f;
  endfunction

  task automatic randomize_predicates();
    for (int p = 0; p < P; p++) begin
      pred_enable[p] = $urandom_range(9) != 0;
      pred_offset[p] = $urandom_range(15);
      pred_line[p] = $urandom_range(3);
      pred_protocols[p] = 4'($urandom_range(15)) | 4'b0001 << $urandom_range(3);
      pred_channels[p] = ($urandom_range(3) == 0) ? $urandom : 32'hFFFF_FFFF;
      for (int i = 0; i < 4; i++) begin
        case ($urandom_range(4))
          0, 1: pred_mask[p][8 * i +: 8] = 8'h00;
          2: pred_mask[p][8 * i +: 8] = 8'h0F;
          default: pred_mask[p][8 * i +: 8] = 8'hFF;
        endcase
        pred_value[p][8 * i +: 8] = 8'(($urandom_range(1) * 8'h35) ^ 8'h11);
      end
    end
  endtask

  task automatic drain();
    while (due_queue.size() != 0) @(posedge clk);
    repeat (2) @(posedge clk);
    #1;
  endtask

  task automatic check(input logic condition, input string message);
    if (!condition) begin
      if (errors < 20) $display("ERROR %s", message);
      errors++;
    end
  endtask

  frame_t f;

  // Watchdog
  initial begin
    #1_000_000;
    $fatal(1, "FAIL tb_predicate_matcher: timed out");
  end

  initial begin
    #1;
    rst_n = 1'b0;
    repeat (3) @(posedge clk);
    rst_n = 1'b1;
    @(posedge clk);
    #1;

    // Offsets at and past the count: predicate p looks at byte p of a 6-byte frame
    pred_enable = '1;
    for (int p = 0; p < P; p++) begin
      pred_offset[p] = p;
      pred_line[p] = p % 4;
      pred_protocols[p] = 4'b1111;
      pred_channels[p] = 32'hFFFF_FFFF;
      pred_mask[p] = 32'h0000_00FF;
      pred_value[p] = 32'h0000_0000 | 8'(p + 1);
    end
    f.channel = 9;
    f.protocol = 2;
    for (int i = 0; i < 16; i++) f.bytes[i] = 8'(i + 1);
    for (int count = 0; count <= 8; count++) begin
      f.count = count;
      for (int i = 0; i < 16; i++) f.bytes[i] = (i < count) ? 8'(i + 1) : 8'h00;
      send(f);
      drain();
    end
    // A zero byte past the count does not match a zero value
    pred_enable = P'(1);
    pred_value[0] = 32'h0;
    pred_offset[0] = 4'd3;
    f.count = 3;
    send(f);
    drain();
    check(checked == 10, "directed frames missing");

    // Random predicates and frames, back to back
    gap_percent = 0;
    for (int round = 0; round < 40; round++) begin
      randomize_predicates();
      match_enable = (round % 10) != 9;
      for (int n = 0; n < 50; n++) send(random_frame());
      drain();
      gap_percent = (round % 3) * 25;
    end
    $display("  %0d frames checked, %0d with hits", checked, hit_frames);
    check(hit_frames > 200, "too few hits to be meaningful");

    if (errors == 0) begin
      $display("PASS tb_predicate_matcher");
    end else begin
      $fatal(1, "FAIL tb_predicate_matcher: %0d errors", errors);
    end
    $finish;
  end

endmodule
