// Writes frames into the packet buffer as packet words and reads them out in order.
module packet_writer (
  input  logic         clk_core,
  input  logic         core_rst_n,
  input  logic         scan_en,

  input  logic         frame_valid,
  output logic         frame_ready,
  input  logic [2:0]   frame_channel,
  input  logic [2:0]   frame_protocol,
  input  logic [4:0]   frame_count,
  input  logic [2:0]   frame_error,
  input  logic [39:0]  frame_time,
  input  logic [127:0] frame_bytes,

  output logic [31:0]  pkt_tdata,
  output logic         pkt_tlast,
  output logic         pkt_tvalid,
  input  logic         pkt_tready
);

  localparam int OUTPUT_WORDS = 4;   // output register and three skid entries

  function automatic logic [2:0] frame_words(input logic [4:0] count);
    if (count <= 5'd1) begin
      return 3'd2;
    end
    return 3'd2 + 3'((count + 5'd2) >> 2);
  endfunction

  // FRAME WORDS
  logic [2:0]   word;
  logic [2:0]   words;
  logic [135:0] payload;
  logic [31:0]  word_data;
  logic         word_last;

  assign words     = frame_words(frame_count);
  assign payload   = {8'd0, frame_bytes};
  assign word_last = word == words - 3'd1;

  always_comb begin
    case (word)
      3'd0:    word_data = {2'b00, frame_channel, frame_protocol, frame_count, frame_error,
                            frame_bytes[7:0], frame_time[39:32]};
      3'd1:    word_data = frame_time[31:0];
      3'd2:    word_data = payload[39:8];
      3'd3:    word_data = payload[71:40];
      3'd4:    word_data = payload[103:72];
      default: word_data = payload[135:104];
    endcase
  end

  // BUFFER POINTERS
  logic [9:0] write_pointer;
  logic [9:0] commit_pointer;
  logic [9:0] read_pointer;
  logic [9:0] used;
  logic       room;
  logic       writing;
  logic       buffer_clear;
  logic       bypass;
  logic       store;

  logic       fetch;
  logic       fetched;
  logic       returned;
  logic [2:0] output_count;

  assign used         = write_pointer - read_pointer;
  assign room         = used <= 10'd506;
  assign writing      = frame_valid && (word != 3'd0 || room);
  assign buffer_clear = commit_pointer == read_pointer && write_pointer == commit_pointer
                     && !fetched && !returned;

  // A word skips the buffer while nothing older waits in it and the output has room.
  // Once one word of a frame went into the buffer, the buffer is no longer clear and
  // the rest of the frame follows it there.
  assign bypass      = writing && buffer_clear
                    && output_count < 3'(OUTPUT_WORDS);
  assign store       = writing && !bypass;
  assign frame_ready = writing && word_last;

  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      word           <= '0;
      write_pointer  <= '0;
      commit_pointer <= '0;
    end else begin
      if (writing) begin
        word <= word_last ? 3'd0 : word + 3'd1;
      end
      if (store) begin
        write_pointer <= write_pointer + 10'd1;
      end
      if (writing && word_last) begin
        commit_pointer <= store ? write_pointer + 10'd1 : write_pointer;
      end
    end
  end

  // PACKET BUFFER
  logic [31:0] buffer_data;
  logic [31:0] returned_data;
  logic        return_clk;

  assign fetch = commit_pointer != read_pointer
              && {1'b0, output_count} + {3'b000, fetched} + {3'b000, returned} < 4'(OUTPUT_WORDS);

  sram_2p_512x32 u_buffer (
    .clk          (clk_core),
    .write_enable (store),
    .write_addr   (write_pointer[8:0]),
    .write_data   (word_data),
    .read_enable  (fetch),
    .read_addr    (read_pointer[8:0]),
    .read_data    (buffer_data)
  );

  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      read_pointer <= '0;
      fetched      <= 1'b0;
      returned     <= 1'b0;
    end else begin
      if (fetch) begin
        read_pointer <= read_pointer + 10'd1;
      end
      fetched  <= fetch;
      returned <= fetched;
    end
  end

  clock_gate u_return_gate (
    .clk         (clk_core),
    .enable      (fetched),
    .test_enable (scan_en),
    .gated_clk   (return_clk)
  );

  always_ff @(posedge return_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      returned_data <= '0;
    end else begin
      returned_data <= buffer_data;
    end
  end

  // WORD FRAMING
  logic        arrive;
  logic [31:0] arrive_data;
  logic        arrive_last;
  logic [2:0]  remaining;

  assign arrive      = returned || bypass;
  assign arrive_data = returned ? returned_data : word_data;
  assign arrive_last = remaining == 3'd1;

  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      remaining <= '0;
    end else if (arrive) begin
      if (remaining == 3'd0) begin
        remaining <= frame_words(arrive_data[23:19]) - 3'd1;
      end else begin
        remaining <= remaining - 3'd1;
      end
    end
  end

  // OUTPUT REGISTER AND SKID ENTRIES
  logic [2:0][32:0] skid;
  logic [1:0]       skid_head;
  logic [1:0]       skid_tail;
  logic [1:0]       skid_count;
  logic             take;
  logic             load_output;
  logic             from_skid;
  logic             to_skid;

  assign take         = pkt_tvalid && pkt_tready;
  assign load_output  = !pkt_tvalid || pkt_tready;
  assign from_skid    = load_output && skid_count != 2'd0;
  assign to_skid      = arrive && !(load_output && skid_count == 2'd0);
  assign output_count = {2'b00, pkt_tvalid} + {1'b0, skid_count};

  for (genvar e = 0; e < 3; e++) begin : g_skid
    logic skid_clk;

    clock_gate u_skid_gate (
      .clk         (clk_core),
      .enable      (to_skid && skid_tail == 2'(e)),
      .test_enable (scan_en),
      .gated_clk   (skid_clk)
    );

    always_ff @(posedge skid_clk or negedge core_rst_n) begin
      if (!core_rst_n) begin
        skid[e] <= '0;
      end else begin
        skid[e] <= {arrive_last, arrive_data};
      end
    end
  end

  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      skid_head  <= '0;
      skid_tail  <= '0;
      skid_count <= '0;
    end else begin
      if (from_skid) begin
        skid_head <= skid_head == 2'd2 ? 2'd0 : skid_head + 2'd1;
      end
      if (to_skid) begin
        skid_tail <= skid_tail == 2'd2 ? 2'd0 : skid_tail + 2'd1;
      end
      skid_count <= skid_count + {1'b0, to_skid} - {1'b0, from_skid};
    end
  end

  logic output_clk;

  clock_gate u_output_gate (
    .clk         (clk_core),
    .enable      (load_output && (from_skid || arrive)),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge output_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      pkt_tdata <= '0;
      pkt_tlast <= 1'b0;
    end else if (from_skid) begin
      pkt_tdata <= skid[skid_head][31:0];
      pkt_tlast <= skid[skid_head][32];
    end else begin
      pkt_tdata <= arrive_data;
      pkt_tlast <= arrive_last;
    end
  end

  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      pkt_tvalid <= 1'b0;
    end else if (load_output) begin
      pkt_tvalid <= from_skid || arrive;
    end
  end

endmodule
