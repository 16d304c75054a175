// Record stream slave with a 1,024-record SRAM buffer and a bypass for the empty case.
module record_ingest (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        close,
  input  logic        flush,
  input  logic [63:0] s_rec_tdata,
  input  logic        s_rec_tvalid,
  output logic        s_rec_tready,
  output logic        rec_valid,
  output logic [63:0] rec_data,
  input  logic        rec_ready,
  output logic        front_end_held
);

  logic        tready_q;
  logic        held_q;

  logic [9:0]  write_pointer_q;
  logic [9:0]  read_pointer_q;
  logic [10:0] stored_q;         // records in the SRAM, not yet read
  logic        written_q;        // record written at the last edge, not yet in stored_q
  logic        pending_q;        // read issued, data on the macro outputs
  logic        fetched_valid_q;  // read data register holds a record
  logic        skid_valid_q;
  logic        out_valid_q;
  logic        mark_safe_q;      // the last accepted record found tready high ever since

  logic [31:0] read_low;
  logic [31:0] read_high;
  logic [55:0] fetched_q;
  logic [55:0] skid_q;
  logic [55:0] out_q;

  // HANDSHAKES
  logic push;
  logic pop;

  assign push = s_rec_tvalid & tready_q;
  assign pop  = out_valid_q & rec_ready;

  // ROUTING
  // A record bypasses the SRAM only when nothing is stored or in flight behind the
  // output register, which keeps the records in order.
  logic       out_free;
  logic       sram_side_empty;
  logic       bypass;
  logic       sram_write;
  logic       sram_read;
  logic [2:0] downstream;

  assign out_free        = ~out_valid_q | pop;
  assign sram_side_empty = (stored_q == 11'd0) & ~written_q & ~pending_q & ~fetched_valid_q & ~skid_valid_q;
  assign bypass          = push & ~flush & out_free & sram_side_empty;
  assign sram_write      = push & ~flush & ~bypass;

  // A read may start only if every record behind the macro finds a register even when
  // the consumer stops, so the output, skid and read data registers together take it.
  // The registers are counted before the pop, which arrives late from bit recovery and
  // only picks the limit.
  assign downstream = {2'b00, out_valid_q} + {2'b00, skid_valid_q} + {2'b00, fetched_valid_q} + {2'b00, pending_q};
  assign sram_read  = ~flush & ((stored_q != 11'd0) | written_q) & (pop ? (downstream < 3'd4) : (downstream < 3'd3));

  // BUFFER MEMORY
  // Only bits 55:0 are stored, because bits 63:56 are reserved on the stream.
  sram_2p_1024x32 u_sram_low (
    .clk          (clk),
    .write_enable (sram_write),
    .write_addr   (write_pointer_q),
    .write_data   (s_rec_tdata[31:0]),
    .read_enable  (sram_read),
    .read_addr    (read_pointer_q),
    .read_data    (read_low)
  );

  sram_2p_1024x32 u_sram_high (
    .clk          (clk),
    .write_enable (sram_write),
    .write_addr   (write_pointer_q),
    .write_data   ({8'h00, s_rec_tdata[55:32]}),
    .read_enable  (sram_read),
    .read_addr    (read_pointer_q),
    .read_data    (read_high)
  );

  // POINTERS AND COUNT
  // The write enable arrives late from the stream port, so the count takes a write
  // one cycle later through written_q and the write pointer only selects its
  // increment.
  logic [10:0] stored_next;

  assign stored_next = stored_q + {10'd0, written_q} - {10'd0, sram_read};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer_q <= 10'd0;
      read_pointer_q  <= 10'd0;
      stored_q        <= 11'd0;
      written_q       <= 1'b0;
    end else if (flush) begin
      write_pointer_q <= 10'd0;
      read_pointer_q  <= 10'd0;
      stored_q        <= 11'd0;
      written_q       <= 1'b0;
    end else begin
      if (sram_write) begin
        write_pointer_q <= write_pointer_q + 10'd1;
      end
      if (sram_read) begin
        read_pointer_q <= read_pointer_q + 10'd1;
      end
      stored_q  <= stored_next;
      written_q <= sram_write;
    end
  end

  // READ DATA REGISTER
  // Loaded straight from the macro outputs, which have 7.4 ns of clock-to-output at
  // the slow corner. The gate opens only in the cycle after a read.
  logic fetch_clk;

  clock_gate u_fetch_gate (
    .clk         (clk),
    .enable      (pending_q),
    .test_enable (scan_en),
    .gated_clk   (fetch_clk)
  );

  always_ff @(posedge fetch_clk or negedge rst_n) begin
    if (!rst_n) begin
      fetched_q <= '0;
    end else begin
      fetched_q <= {read_high[23:0], read_low};
    end
  end

  // OUTPUT QUEUE MOVES
  // Oldest first: output register, skid register, read data register, SRAM.
  logic out_load;
  logic out_from_skid;
  logic out_from_fetched;
  logic skid_load;
  logic fetched_take;
  logic out_valid_next;
  logic skid_valid_next;
  logic fetched_valid_next;

  assign out_from_skid    = out_free & skid_valid_q;
  assign out_from_fetched = out_free & ~skid_valid_q & fetched_valid_q;
  assign out_load         = out_from_skid | out_from_fetched | bypass;
  assign skid_load        = fetched_valid_q & ((out_free & skid_valid_q) | (~out_free & ~skid_valid_q));
  assign fetched_take     = out_from_fetched | skid_load;

  assign out_valid_next     = ~flush & (out_load | (out_valid_q & ~pop));
  assign skid_valid_next    = ~flush & (skid_load | (skid_valid_q & ~out_from_skid));
  assign fetched_valid_next = ~flush & (pending_q | (fetched_valid_q & ~fetched_take));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending_q       <= 1'b0;
      fetched_valid_q <= 1'b0;
      skid_valid_q    <= 1'b0;
      out_valid_q     <= 1'b0;
    end else begin
      pending_q       <= sram_read;
      fetched_valid_q <= fetched_valid_next;
      skid_valid_q    <= skid_valid_next;
      out_valid_q     <= out_valid_next;
    end
  end

  // SKID REGISTER
  logic skid_clk;

  clock_gate u_skid_gate (
    .clk         (clk),
    .enable      (skid_load),
    .test_enable (scan_en),
    .gated_clk   (skid_clk)
  );

  always_ff @(posedge skid_clk or negedge rst_n) begin
    if (!rst_n) begin
      skid_q <= '0;
    end else begin
      skid_q <= fetched_q;
    end
  end

  // OUTPUT REGISTER
  logic        out_clk;
  logic [55:0] out_source;

  always_comb begin
    if (out_from_skid) begin
      out_source = skid_q;
    end else if (out_from_fetched) begin
      out_source = fetched_q;
    end else begin
      out_source = s_rec_tdata[55:0];
    end
  end

  clock_gate u_out_gate (
    .clk         (clk),
    .enable      (out_load),
    .test_enable (scan_en),
    .gated_clk   (out_clk)
  );

  always_ff @(posedge out_clk or negedge rst_n) begin
    if (!rst_n) begin
      out_q       <= '0;
    end else begin
      out_q       <= out_source;
    end
  end

  assign rec_valid = out_valid_q;
  // A time mark lets the timebase run only as the last record held here, with the port
  // ready in every cycle since it was accepted, so no record can wait in the front end.
  assign rec_data  = {7'd0, sram_side_empty & mark_safe_q, out_q};

  // STREAM READY
  // Cleared at once by the core reset. It promises room for one record in the next
  // cycle, so it looks at the count after this cycle's write and read. The read and the
  // write come late from the pop and from s_rec_tvalid, so the count's comparisons near
  // the full mark are kept in registers. The count moves by one at most a cycle, and each
  // flag is loaded from the comparisons of the present count that the write and the read
  // pick.
  logic [10:0] stored_written;     // records in the SRAM and the one being written
  logic        at_1023_q;          // stored_written is 1023
  logic        at_1024_q;
  logic        over_1024_q;
  logic        rising;
  logic        falling;
  logic        full_next;

  assign stored_written = stored_q + {10'd0, written_q};
  assign rising = sram_write & ~sram_read;
  assign falling = sram_read & ~sram_write;
  assign full_next = sram_read ? (over_1024_q | (sram_write & at_1024_q))
                               : (at_1024_q | over_1024_q | (sram_write & at_1023_q));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      at_1023_q   <= 1'b0;
      at_1024_q   <= 1'b0;
      over_1024_q <= 1'b0;
    end else if (flush) begin
      at_1023_q   <= 1'b0;
      at_1024_q   <= 1'b0;
      over_1024_q <= 1'b0;
    end else if (rising) begin
      at_1023_q   <= stored_written == 11'd1022;
      at_1024_q   <= stored_written == 11'd1023;
      over_1024_q <= stored_written >= 11'd1024;
    end else if (falling) begin
      at_1023_q   <= stored_written == 11'd1024;
      at_1024_q   <= stored_written == 11'd1025;
      over_1024_q <= stored_written >= 11'd1026;
    end else begin
      at_1023_q   <= stored_written == 11'd1023;
      at_1024_q   <= stored_written == 11'd1024;
      over_1024_q <= stored_written >= 11'd1025;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tready_q    <= 1'b0;
      held_q      <= 1'b1;
      mark_safe_q <= 1'b0;
    end else begin
      tready_q    <= ~close & ~flush & ~full_next;
      held_q      <= s_rec_tvalid & ~tready_q;
      mark_safe_q <= push | (mark_safe_q & (tready_q | ~s_rec_tvalid));
    end
  end

  assign s_rec_tready   = tready_q;
  assign front_end_held = held_q;

endmodule
