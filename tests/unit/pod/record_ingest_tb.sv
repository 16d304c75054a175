// Record ingest against a random producer and a random stand-in for bit recovery.
module record_ingest_tb;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        close = 1'b0;
  logic        flush = 1'b0;
  logic [63:0] s_rec_tdata = '0;
  logic        s_rec_tvalid = 1'b0;
  logic        s_rec_tready;
  logic        rec_valid;
  logic [63:0] rec_data;
  logic        rec_ready = 1'b0;
  logic        front_end_held;

  record_ingest dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (1'b0),
    .close          (close),
    .flush          (flush),
    .s_rec_tdata    (s_rec_tdata),
    .s_rec_tvalid   (s_rec_tvalid),
    .s_rec_tready   (s_rec_tready),
    .rec_valid      (rec_valid),
    .rec_data       (rec_data),
    .rec_ready      (rec_ready),
    .front_end_held (front_end_held)
  );

  always #5 clk = ~clk;

  // SCOREBOARD
  logic [63:0] expected[$];
  int          errors = 0;
  int          checks = 0;
  longint      sent = 0;
  longint      received = 0;
  int          occupancy = 0;
  int          peak = 0;
  logic        previous_held = 1'b1;
  int          producer_percent = 100;
  int          consumer_percent = 100;
  int          cycle = 0;
  int          accepted_at[$];
  int          stalls_while_stored = 0;
  logic        s_rec_tready_seen = 1'b0;
  logic        producing = 1'b0;
  logic        bypass_due = 1'b0;
  int          bypass_records = 0;

  function automatic logic [63:0] next_record();
    logic [63:0] record;
    record[31:0]  = $urandom();
    record[55:32] = $urandom();
    record[63:56] = $urandom();   // reserved bits are sent with garbage on purpose
    return record;
  endfunction

  task automatic fail(input string message);
    errors++;
    if (errors <= 10) begin
      $display("FAIL cycle %0d: %s", cycle, message);
    end
  endtask

  bit mark_safe = 1'b0;

  // Inputs change one time unit after the edge and are sampled at the edge.
  always @(posedge clk) begin
    int occupancy_before;
    if (rst_n) begin
      occupancy_before = occupancy;
      cycle++;
      checks++;
      if (front_end_held !== previous_held) begin
        fail("front_end_held is not the previous cycle's valid record refused");
      end
      previous_held = s_rec_tvalid && !s_rec_tready;
      if (bypass_due) begin
        checks++;
        if (!rec_valid) begin
          fail("record into an empty ingest not offered in the next cycle");
        end
        bypass_due = 1'b0;
      end

      if (rec_valid && rec_ready) begin
        logic [63:0] want;
        if (expected.size() == 0) begin
          fail("record out of an empty ingest");
        end else begin
          want = expected.pop_front();
          // Clean only as the last record held, with tready high since it was accepted
          want[56] = (occupancy_before == 1) && mark_safe;
          void'(accepted_at.pop_front());
          if (rec_data !== want) begin
            fail($sformatf("record %0d is %h, expected %h", received, rec_data, want));
          end
        end
        received++;
        occupancy--;
      end else if (!rec_valid && occupancy > 0 && !flush) begin
        if (accepted_at.size() > 0 && cycle - accepted_at[0] > 1) begin
          stalls_while_stored++;
        end
      end

      if (s_rec_tvalid && s_rec_tready) begin
        logic [63:0] record;
        record        = s_rec_tdata;
        record[63:57] = 7'd0;
        record[56]    = 1'b0;
        if (!flush) begin
          bypass_due = (occupancy_before == 0);
          bypass_records += (occupancy_before == 0);
          expected.push_back(record);
          accepted_at.push_back(cycle);
          occupancy++;
        end
        sent++;
      end
      mark_safe = (s_rec_tvalid && s_rec_tready) ? 1'b1 : (mark_safe && !(s_rec_tvalid && !s_rec_tready));
      if (occupancy > peak) begin
        peak = occupancy;
      end
      if (flush) begin
        expected.delete();
        accepted_at.delete();
        occupancy = 0;
      end
    end
  end

  // Driving after the edge keeps payload steady while valid is high and ready low.
  always @(posedge clk) begin
    #1;
    if (!s_rec_tvalid || s_rec_tready_seen) begin
      s_rec_tvalid <= ($urandom_range(99) < producer_percent) && producing;
      s_rec_tdata  <= next_record();
    end
    rec_ready <= ($urandom_range(99) < consumer_percent);
  end

  always @(posedge clk) begin
    s_rec_tready_seen <= s_rec_tready;
  end

  task automatic run(input int cycles);
    repeat (cycles) @(posedge clk);
  endtask

  task automatic drain();
    producing = 1'b0;
    consumer_percent = 100;
    repeat (4000) begin
      @(posedge clk);
      if (occupancy == 0 && !s_rec_tvalid) begin
        break;
      end
    end
  endtask

  task automatic expect_true(input logic condition, input string message);
    checks++;
    if (!condition) begin
      fail(message);
    end
  endtask

  initial begin
    int stalls_before;
    int ready_low;
    longint received_before;

    repeat (3) @(posedge clk);
    #2;
    rst_n = 1'b1;
    repeat (2) @(posedge clk);

    // FULL RATE THROUGH THE BYPASS
    producer_percent = 100;
    consumer_percent = 100;
    producing = 1'b1;
    run(2);
    ready_low = 0;
    stalls_before = stalls_while_stored;
    received_before = received;
    repeat (2000) begin
      @(posedge clk);
      if (!s_rec_tready) begin
        ready_low++;
      end
    end
    expect_true(ready_low == 0, "tready fell at one record per cycle");
    expect_true(received - received_before >= 1999, $sformatf("bypass carried %0d records in 2000 cycles", received - received_before));
    drain();

    // RANDOM BACKPRESSURE ON BOTH SIDES
    for (int round = 0; round < 6; round++) begin
      producer_percent = 20 + 15 * round;
      consumer_percent = 90 - 12 * round;
      producing = 1'b1;
      run(3000);
    end
    producing = 1'b0;
    drain();
    expect_true(occupancy == 0, "records left after random backpressure");
    expect_true(peak >= 1024, $sformatf("buffer never filled, peak %0d", peak));

    // FILL, THEN DRAIN AT FULL RATE
    // With the SRAM full and the consumer at full rate, every cycle must deliver.
    producing = 1'b1;
    producer_percent = 100;
    consumer_percent = 0;
    run(1200);
    expect_true(!s_rec_tready, "tready high with a full buffer");
    expect_true(occupancy >= 1024, $sformatf("full buffer holds %0d records", occupancy));
    consumer_percent = 100;
    run(3);
    ready_low = 0;
    received_before = received;
    stalls_before = stalls_while_stored;
    repeat (3000) begin
      @(posedge clk);
      if (!s_rec_tready) begin
        ready_low++;
      end
    end
    expect_true(received - received_before == 3000, $sformatf("full buffer delivered %0d records in 3000 cycles", received - received_before));
    expect_true(ready_low <= 2, $sformatf("tready low %0d cycles in steady flow from the SRAM", ready_low));
    producing = 1'b0;
    stalls_before = stalls_while_stored;
    drain();
    expect_true(stalls_while_stored == stalls_before, "drain from the SRAM stalled");

    // CLOSE AND FLUSH
    producing = 1'b1;
    producer_percent = 100;
    consumer_percent = 30;
    run(200);
    expect_true(occupancy > 10, "nothing stored before the flush");
    #2;
    close = 1'b1;
    flush = 1'b1;
    @(posedge clk);
    #2;
    expect_true(!s_rec_tready, "tready high the cycle after close");
    run(3);
    #2;
    expect_true(!rec_valid, "record offered after a flush");
    run(20);
    expect_true(!rec_valid && !s_rec_tready, "ingest not empty and closed during flush");
    #2;
    flush = 1'b0;
    run(5);
    #2;
    expect_true(!s_rec_tready, "tready high while closed");
    close = 1'b0;
    @(posedge clk);
    #2;
    expect_true(s_rec_tready, "tready low the cycle after opening");
    run(500);
    producing = 1'b0;
    drain();
    expect_true(occupancy == 0, "records left after the flush test");

    // CLOSE ALONE KEEPS THE STORED RECORDS
    producing = 1'b1;
    consumer_percent = 0;
    run(50);
    #2;
    close = 1'b1;
    run(3);
    producing = 1'b0;
    consumer_percent = 100;
    drain();
    expect_true(occupancy == 0, "records lost by a close");
    close = 1'b0;

    run(5);
    expect_true(expected.size() == 0, "records never delivered");
    $display("sent %0d received %0d peak occupancy %0d, %0d found the ingest empty", sent, received, peak, bypass_records);
    expect_true(bypass_records > 100, "too few records found the ingest empty");
    if (errors == 0) begin
      $display("PASS record_ingest (%0d checks)", checks);
    end else begin
      $display("FAIL record_ingest (%0d errors)", errors);
    end
    $finish;
  end

endmodule
