// Result FIFO that turns matched frames into result beats in two 512x32 SRAMs.
module result_fifo (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        port_open,
  input  logic [31:0] word_data,
  input  logic        word_last,
  input  logic        word_take,
  output logic        word_ready,
  input  logic        result_valid,
  input  logic [3:0]  result_hits,
  output logic [63:0] m_res_tdata,
  output logic [7:0]  m_res_tuser,
  output logic        m_res_tlast,
  output logic        m_res_tvalid,
  input  logic        m_res_tready,
  output logic [31:0] frame_count,
  output logic [31:0] hit_count,
  output logic [9:0]  occupancy,
  output logic        full
);

  localparam int HEADERS = 4;        // frames between word 1 and their header write
  localparam int HEADER_BITS = 2;

  // FRAME INTAKE

  logic [2:0]  word_index_q;
  logic        first_word;
  logic [23:0] stage_head_q;   // error, count, protocol, channel, timestamp 39:32
  logic        stage_head_clk;
  logic [4:0]  stage_count;

  assign first_word  = word_take & (word_index_q == 3'd0);
  assign stage_count = stage_head_q[20:16];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_index_q <= 3'd0;
    end else if (word_take) begin
      word_index_q <= word_last ? 3'd0 : word_index_q + 3'd1;
    end
  end

  clock_gate u_stage_head_gate (
    .clk         (clk),
    .enable      (first_word),
    .test_enable (scan_en),
    .gated_clk   (stage_head_clk)
  );

  always_ff @(posedge stage_head_clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_head_q <= '0;
    end else begin
      stage_head_q <= {word_data[18:16], word_data[23:19], word_data[26:24], word_data[31:27], word_data[7:0]};
    end
  end

  // PAYLOAD BEATS

  logic [63:0] beat_q;
  logic [63:0] beat_next;
  logic [63:0] emit_data;
  logic        emit;
  logic        leftover_q;  // byte 8 of a nine-byte frame still to be written
  logic        beat_load;
  logic        beat_clk;

  always_comb begin
    emit      = leftover_q;
    emit_data = beat_q;
    beat_next = beat_q;
    if (word_take) begin
      case (word_index_q)
        3'd0: begin
          beat_next = {56'd0, word_data[15:8]};
        end
        3'd1: begin
          emit = emit | (word_last & (stage_count == 5'd1));
        end
        3'd2, 3'd4: begin
          beat_next[39:8] = word_data;
          emit_data       = {24'd0, word_data, beat_q[7:0]};
          emit            = emit | word_last;
        end
        default: begin
          beat_next = {56'd0, word_data[31:24]};
          emit_data = {word_data[23:0], beat_q[39:0]};
          emit      = 1'b1;
        end
      endcase
    end
  end

  assign beat_load = word_take;

  clock_gate u_beat_gate (
    .clk         (clk),
    .enable      (beat_load),
    .test_enable (scan_en),
    .gated_clk   (beat_clk)
  );

  always_ff @(posedge beat_clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_q <= '0;
    end else begin
      beat_q <= beat_next;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      leftover_q <= 1'b0;
    end else begin
      leftover_q <= word_take & word_last & (word_index_q == 3'd3) & (stage_count == 5'd9);
    end
  end

  // ALLOCATION

  // A leftover beat and the next frame's header slot can both be taken in one cycle
  logic [9:0] alloc_ptr_q;
  logic [9:0] header_slot;
  logic [9:0] stage_slot_q;

  assign header_slot = alloc_ptr_q + 10'(emit);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      alloc_ptr_q  <= 10'd0;
      stage_slot_q <= 10'd0;
    end else begin
      alloc_ptr_q <= alloc_ptr_q + 10'(emit) + 10'(first_word);
      if (first_word) begin
        stage_slot_q <= header_slot;
      end
    end
  end

  // HEADER QUEUE

  logic [65:0] header [HEADERS];  // slot, header beat bits 55:0
  logic [3:0]  header_hits_q [HEADERS];
  logic [HEADERS-1:0] header_hits_valid_q;
  logic [HEADER_BITS-1:0] header_push_ptr_q;
  logic [HEADER_BITS-1:0] header_hit_ptr_q;
  logic [HEADER_BITS-1:0] header_pop_ptr_q;
  logic [2:0]  header_count_q;
  logic        header_push;
  logic        retire;

  assign header_push = word_take & (word_index_q == 3'd1);

  for (genvar e = 0; e < HEADERS; e++) begin : g_header
    logic [65:0] entry_q;
    logic        entry_clk;

    clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (header_push & (header_push_ptr_q == HEADER_BITS'(e))),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk or negedge rst_n) begin
      if (!rst_n) begin
        entry_q <= '0;
      end else begin
        entry_q <= {stage_slot_q, stage_head_q, word_data};
      end
    end

    assign header[e] = entry_q;

    logic hits_set;
    logic hits_clear;

    // An entry retired in the cycle its result arrives never holds the hits
    assign hits_set   = result_valid & (header_hit_ptr_q == HEADER_BITS'(e));
    assign hits_clear = retire & (header_pop_ptr_q == HEADER_BITS'(e));

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        header_hits_q[e]       <= 4'd0;
        header_hits_valid_q[e] <= 1'b0;
      end else begin
        if (hits_set) begin
          header_hits_q[e] <= result_hits;
        end
        header_hits_valid_q[e] <= (header_hits_valid_q[e] | hits_set) & ~hits_clear;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      header_push_ptr_q <= '0;
      header_hit_ptr_q  <= '0;
      header_pop_ptr_q  <= '0;
      header_count_q    <= 3'd0;
    end else begin
      header_push_ptr_q <= header_push_ptr_q + HEADER_BITS'(header_push);
      header_hit_ptr_q  <= header_hit_ptr_q + HEADER_BITS'(result_valid);
      header_pop_ptr_q  <= header_pop_ptr_q + HEADER_BITS'(retire);
      header_count_q    <= header_count_q + 3'(header_push) - 3'(retire);
    end
  end

  // HEADER BEAT

  logic [65:0] head;
  logic [3:0]  head_hits;
  logic        head_ready;
  logic [9:0]  head_slot;
  logic [4:0]  head_count;
  logic [1:0]  head_beats;
  logic [63:0] header_beat;

  // The matcher's result is used in the cycle it arrives when its entry is oldest
  assign head       = header[header_pop_ptr_q];
  assign head_ready = header_hits_valid_q[header_pop_ptr_q] | (result_valid & (header_hit_ptr_q == header_pop_ptr_q));
  assign head_hits  = header_hits_valid_q[header_pop_ptr_q] ? header_hits_q[header_pop_ptr_q] : result_hits;
  assign head_slot  = head[65:56];
  assign head_count = head[52:48];
  assign head_beats = (head_count == 5'd0) ? 2'd0 : ((head_count <= 5'd8) ? 2'd1 : 2'd2);
  assign header_beat = {4'd0, head_hits, head[55:0]};

  // STORAGE

  logic        write_enable;
  logic [9:0]  write_addr;
  logic [63:0] write_data;
  logic        read_enable;
  logic [9:0]  read_addr;
  logic [63:0] read_data;
  logic        bypass;

  // Payload beats have the write port first, and a waiting header can still leave by the bypass
  assign retire       = head_ready & (bypass | ~emit);
  assign write_enable = emit | (retire & ~bypass);
  assign write_addr   = emit ? alloc_ptr_q : head_slot;
  assign write_data   = emit ? emit_data : header_beat;

  sram_2p_512x32 u_low_ram (
    .clk          (clk),
    .write_enable (write_enable),
    .write_addr   (write_addr[8:0]),
    .write_data   (write_data[31:0]),
    .read_enable  (read_enable),
    .read_addr    (read_addr[8:0]),
    .read_data    (read_data[31:0])
  );

  sram_2p_512x32 u_high_ram (
    .clk          (clk),
    .write_enable (write_enable),
    .write_addr   (write_addr[8:0]),
    .write_data   (write_data[63:32]),
    .read_enable  (read_enable),
    .read_addr    (read_addr[8:0]),
    .read_data    (read_data[63:32])
  );

  // READ PIPELINE

  logic [9:0]  read_ptr_q;
  logic [9:0]  commit_ptr_q;
  logic [9:0]  read_from;
  logic        readable;
  logic        read_pending_q;
  logic        read_valid_q;
  logic [63:0] read_data_q;
  logic [2:0]  queue_count_q;
  logic        pop;
  logic [2:0]  in_flight;

  // Beats are counted before this cycle's pop, so m_res_tready stays off the read address path
  assign pop       = m_res_tvalid & m_res_tready;
  assign in_flight = 3'(read_pending_q) + 3'(read_valid_q) + queue_count_q;
  assign bypass    = head_ready & (read_ptr_q == head_slot) & ~read_pending_q & ~read_valid_q & (queue_count_q <= 3'd3);

  // A bypassed header skips its own slot and may start its payload in the same cycle
  assign read_from   = bypass ? head_slot + 10'd1 : read_ptr_q;
  assign readable    = bypass ? (head_beats != 2'd0) : (read_ptr_q != commit_ptr_q);
  assign read_enable = readable & ((in_flight + 3'(bypass)) <= 3'd3);
  assign read_addr   = read_from;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_ptr_q     <= 10'd0;
      commit_ptr_q   <= 10'd0;
      read_pending_q <= 1'b0;
      read_valid_q   <= 1'b0;
    end else begin
      read_ptr_q     <= read_from + 10'(read_enable);
      read_pending_q <= read_enable;
      read_valid_q   <= read_pending_q;
      if (retire) begin
        commit_ptr_q <= head_slot + 10'd1 + 10'(head_beats);
      end
    end
  end

  // SRAM output goes straight into this register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_data_q <= '0;
    end else begin
      read_data_q <= read_data;
    end
  end

  // BEAT TAGGING

  logic        push;
  logic [63:0] push_data;
  logic [7:0]  push_user;
  logic        push_last;
  logic [1:0]  beats_left_q;
  logic [7:0]  frame_user_q;
  logic [1:0]  push_beats;

  assign push      = bypass | read_valid_q;
  assign push_data = bypass ? header_beat : read_data_q;
  assign push_beats = (push_data[52:48] == 5'd0) ? 2'd0 : ((push_data[52:48] <= 5'd8) ? 2'd1 : 2'd2);

  always_comb begin
    if (beats_left_q == 2'd0) begin
      push_user = {|push_data[55:53], push_data[47:45], push_data[59:56]};
      push_last = (push_beats == 2'd0);
    end else begin
      push_user = frame_user_q;
      push_last = (beats_left_q == 2'd1);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beats_left_q <= 2'd0;
      frame_user_q <= 8'd0;
    end else if (push) begin
      if (beats_left_q == 2'd0) begin
        beats_left_q <= push_beats;
        frame_user_q <= push_user;
      end else begin
        beats_left_q <= beats_left_q - 2'd1;
      end
    end
  end

  // OUTPUT QUEUE

  // Entry 0 drives m_res; four entries keep one beat per cycle through the read pipeline.
  // The pop is the last select into each entry because m_res_tready arrives late.
  logic [72:0] queue [4];
  logic [2:0]  queue_count_next;
  logic [72:0] push_entry;

  assign push_entry       = {push_last, push_user, push_data};
  assign queue_count_next = queue_count_q - 3'(pop) + 3'(push);

  for (genvar j = 0; j < 4; j++) begin : g_queue
    logic [72:0] entry_q;
    logic        lands_here;
    logic        entry_load;
    logic        entry_clk;
    logic [72:0] entry_next;

    assign lands_here = push & (pop ? (queue_count_q == 3'(j + 1)) : (queue_count_q == 3'(j)));
    assign entry_load = pop | lands_here;

    if (j < 3) begin : g_shift
      assign entry_next = lands_here ? push_entry : queue[j + 1];
    end else begin : g_tail
      assign entry_next = push_entry;
    end

    clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (entry_load),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk or negedge rst_n) begin
      if (!rst_n) begin
        entry_q <= '0;
      end else begin
        entry_q <= entry_next;
      end
    end

    assign queue[j] = entry_q;
  end

  logic head_valid_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_count_q <= 3'd0;
      head_valid_q  <= 1'b0;
    end else begin
      queue_count_q <= queue_count_next;
      head_valid_q  <= queue_count_next != 3'd0;
    end
  end

  assign m_res_tdata  = queue[0][63:0];
  assign m_res_tuser  = queue[0][71:64];
  assign m_res_tlast  = queue[0][72];
  assign m_res_tvalid = head_valid_q & port_open;

  // FLOW CONTROL AND STATUS

  // Checked one cycle late, so the threshold leaves room for two allocations per cycle
  logic [9:0] used;
  logic       space_ok_q;
  logic [9:0] occupancy_q;

  assign used = alloc_ptr_q - read_ptr_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      space_ok_q  <= 1'b1;
      occupancy_q <= 10'd0;
    end else begin
      space_ok_q  <= used <= 10'd507;
      occupancy_q <= used;
    end
  end

  assign word_ready = (word_index_q != 3'd0) | (space_ok_q & (header_count_q != 3'(HEADERS)));
  assign occupancy  = occupancy_q;
  assign full       = ~space_ok_q;

  // COUNTERS

  logic count_clk;
  logic hit_clk;

  clock_gate u_frame_count_gate (
    .clk         (clk),
    .enable      (retire),
    .test_enable (scan_en),
    .gated_clk   (count_clk)
  );

  clock_gate u_hit_count_gate (
    .clk         (clk),
    .enable      (retire & |head_hits),
    .test_enable (scan_en),
    .gated_clk   (hit_clk)
  );

  always_ff @(posedge count_clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_count <= 32'd0;
    end else begin
      frame_count <= frame_count + 32'd1;
    end
  end

  always_ff @(posedge hit_clk or negedge rst_n) begin
    if (!rst_n) begin
      hit_count <= 32'd0;
    end else begin
      hit_count <= hit_count + 32'd1;
    end
  end

endmodule
