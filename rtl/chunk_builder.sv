// Open chunk and closed-chunk queue of one channel.
module chunk_builder (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          scan_en,
  // item from the lane
  input  logic          item_valid,
  input  logic [4:0]    item_count,
  input  logic          item_value,
  input  logic [1:0]    item_markers,
  input  logic [3:0]    item_kind,
  input  logic [9:0]    item_position,
  input  logic [39:0]   start_time,
  input  logic          item_restart,
  input  logic [7:0]    item_setting,
  output logic          item_taken,
  // serving
  input  logic          flush_grant,
  input  logic          core_edge,
  input  logic          serve,          // the server chooses this queue on the core edge
  input  logic          queue_pop,
  output logic          open_used,
  output logic          queue_valid,
  output logic [4:0]    queue_count,
  output logic [15:0]   queue_bits,
  output logic [5:0]    queue_kind,
  output logic [14:0]   queue_position,
  output logic [119:0]  queue_time,     // START slots of a served queue, zero elsewhere
  output logic          queue_restart,  // the chunk follows a restart
  output logic [7:0]    queue_setting   // frame setting of that restart
);

  localparam logic [1:0] MARK_START = 2'd1;
  localparam int WAIT_LIMIT = 32;      // bit cycles, 16 core cycles

  // OPEN CHUNK
  logic [15:0]  open_bits;
  logic [4:0]   open_count;
  logic [4:0]   room_bits;       // 16 minus open_count
  logic [1:0]   open_markers;
  logic [5:0]   open_kind;
  logic [14:0]  open_position;
  logic [5:0]   wait_q;
  logic         open_used_q;     // open_count or open_markers not zero
  logic         open_restart_q;
  logic [7:0]   open_setting_q;

  // registered, because the server's choice of a chunk to flush reads it from every lane
  assign open_used = open_used_q;

  // SPLIT POINT
  logic [1:0] room_markers;
  logic       over_bits;
  logic       over_markers;
  logic [4:0] over_position;
  logic       restart_split;
  logic       close;
  logic       flush;
  logic [4:0] split_bits;
  logic [1:0] split_markers;
  logic [4:0] position [0:1];
  logic [1:0] kind [0:1];

  logic [4:0] count_in;
  logic [1:0] markers_in;

  assign count_in = item_valid ? item_count : 5'd0;
  assign markers_in = item_valid ? item_markers : 2'd0;
  assign position[0] = item_position[4:0];
  assign position[1] = item_position[9:5];
  assign kind[0] = item_kind[1:0];
  assign kind[1] = item_kind[3:2];
  assign room_markers = 2'd3 - open_markers;
  assign over_bits = count_in > room_bits;
  assign over_markers = markers_in > room_markers;
  assign over_position = room_markers[0] ? position[1] : position[0];

  // The first item after a restart starts a chunk of its own, and a chunk of earlier
  // items is closed ahead of it
  assign restart_split = item_valid & item_restart;

  always_comb begin
    split_bits = count_in;
    split_markers = markers_in;
    if (restart_split) begin
      split_bits = 5'd0;
      split_markers = 2'd0;
    end else if (over_markers && (!over_bits || over_position <= room_bits)) begin
      split_bits = over_position;
      split_markers = room_markers;
    end else if (over_bits) begin
      split_bits = room_bits;
      split_markers = 2'd0;
      if (markers_in != 2'd0 && position[0] <= room_bits) begin
        split_markers = 2'd1;
      end
      if (markers_in == 2'd2 && position[1] <= room_bits) begin
        split_markers = 2'd2;
      end
    end
  end

  assign close = (item_valid & (over_bits | over_markers)) | restart_split;
  assign item_taken = item_valid & (!close | !queue_valid);

  // a partial chunk is closed when it is granted or when it has waited long enough
  assign flush = open_used & !queue_valid & !close & (flush_grant | wait_q >= 6'(WAIT_LIMIT));

  // APPEND TO THE OPEN CHUNK
  logic [4:0]   append_bits;
  logic [1:0]   append_markers;
  logic [15:0]  joined_bits;
  logic [4:0]   joined_count;
  logic [1:0]   joined_markers;
  logic [5:0]   joined_kind;
  logic [14:0]  joined_position;

  assign append_bits = flush ? 5'd0 : (close ? split_bits : count_in);
  assign append_markers = flush ? 2'd0 : (close ? split_markers : markers_in);

  // Bits from the count up are never read, so every one of them takes the item's value
  // and the bits do not wait for the split point.
  always_comb begin
    logic [1:0] slot;
    for (int i = 0; i < 16; i++) begin
      joined_bits[i] = (5'(i) < open_count) ? open_bits[i] : item_value;
    end
    joined_count = open_count + append_bits;
    joined_markers = open_markers + append_markers;
    joined_kind = open_kind;
    joined_position = open_position;
    // Slots are written by constant selects, because Yosys does not read an indexed
    // part-select on a loop-computed index as the simulators do
    for (int m = 0; m < 2; m++) begin
      slot = open_markers + 2'(m);
      for (int s = 0; s < 3; s++) begin
        if (2'(m) < append_markers && slot == 2'(s)) begin
          joined_kind[2 * s +: 2] = kind[m];
          joined_position[5 * s +: 5] = open_count + position[m];
        end
      end
    end
  end

  // REMAINDER STARTS A NEW CHUNK
  logic [4:0]   rest_count;
  logic [1:0]   rest_markers;
  logic [3:0]   rest_kind;
  logic [9:0]   rest_position;

  assign rest_count = count_in - append_bits;
  assign rest_markers = markers_in - append_markers;

  always_comb begin
    logic source;
    rest_kind = 4'd0;
    rest_position = 10'd0;
    for (int m = 0; m < 2; m++) begin
      source = append_markers[0] ^ 1'(m);
      if (2'(m) < rest_markers) begin
        rest_kind[2 * m +: 2] = kind[source];
        rest_position[5 * m +: 5] = position[source] - append_bits;
      end
    end
  end

  // FLOPS
  logic renew;
  logic open_load;
  logic open_clock;
  logic queue_load;
  logic queue_clock;

  assign renew = close | flush;
  assign queue_load = flush | (close & item_taken & (open_used_q | !item_restart));
  assign open_load = item_taken | flush;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_valid <= 1'b0;
      wait_q <= 6'd0;
    end else begin
      if (queue_pop) begin
        queue_valid <= 1'b0;
      end else if (queue_load) begin
        queue_valid <= 1'b1;
      end
      // An item that closes the chunk always leaves a remainder, so only a flush can leave
      // the new chunk empty, and the split point is not waited for.
      if (flush && !(item_valid && (item_count != 5'd0 || item_markers != 2'd0))) begin
        wait_q <= 6'd0;
      end else if (queue_load) begin
        wait_q <= 6'd1;
      end else if ((open_used || item_taken) && wait_q != 6'(WAIT_LIMIT)) begin
        wait_q <= wait_q + 6'd1;
      end
    end
  end

  clock_gate u_open_gate (
    .clk         (clk),
    .enable      (open_load),
    .test_enable (scan_en),
    .gated_clk   (open_clock)
  );

  always_ff @(posedge open_clock or negedge rst_n) begin
    if (!rst_n) begin
      open_bits <= 16'd0;
      open_count <= 5'd0;
      open_used_q <= 1'b0;
      room_bits <= 5'd16;
      open_markers <= 2'd0;
      open_kind <= 6'd0;
      open_position <= 15'd0;
      open_restart_q <= 1'b0;
      open_setting_q <= 8'd0;
    end else if (renew) begin
      open_bits <= {16{item_value}};
      open_count <= rest_count;
      open_used_q <= close | (item_valid & ((item_count != 5'd0) | (item_markers != 2'd0)));
      room_bits <= 5'd16 - count_in + append_bits;
      open_markers <= rest_markers;
      open_kind <= {2'd0, rest_kind};
      open_position <= {5'd0, rest_position};
      open_restart_q <= item_valid & item_restart;
      open_setting_q <= item_setting;
    end else begin
      open_bits <= joined_bits;
      open_count <= joined_count;
      open_used_q <= open_used_q | (append_bits != 5'd0) | (append_markers != 2'd0);
      room_bits <= room_bits - append_bits;
      open_markers <= joined_markers;
      open_kind <= joined_kind;
      open_position <= joined_position;
    end
  end

  // MARKER TIMES
  // Each of the two buffers holds the times of one chunk. The open chunk writes its START
  // times in place and closing only swaps the buffers, so no time is ever copied. Slots
  // of other kinds keep stale times, which the chunk server clears on output.
  // A time is written in the cycle after its item is taken, so that each time gate is
  // enabled straight from a register. The lane holds start_time for two cycles after a
  // START item is taken, and the chunk server reads a closed chunk two cycles after it
  // closes at the earliest, so the late write is never seen.
  // An item holds one START marker at most. Its time is written to every slot that is
  // still free, in the open buffer and, while no chunk waits, in the other, because the
  // START lands in one of them whatever the split point. The other slots hold no START
  // until a later item writes its own time there, so the writes wait for no split.
  logic       open_buffer_q;
  logic       item_start;
  logic [2:0] free_start;

  assign item_start = item_valid & (((item_markers != 2'd0) && (kind[0] == MARK_START))
                                    | ((item_markers == 2'd2) && (kind[1] == MARK_START)));

  always_comb begin
    for (int s = 0; s < 3; s++) begin
      free_start[s] = item_start & (2'(s) >= open_markers);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      open_buffer_q <= 1'b0;
    end else if (queue_load) begin
      open_buffer_q <= !open_buffer_q;
    end
  end

  logic [1:0][2:0][39:0] buffer_time;

  for (genvar b = 0; b < 2; b++) begin : g_buffer
    for (genvar m = 0; m < 3; m++) begin : g_slot
      logic write;
      logic write_q;
      logic time_clock;
      logic [39:0] time_q;

      assign write = (open_buffer_q == 1'(b)) ? free_start[m] : (item_start & !queue_valid);

      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          write_q <= 1'b0;
        end else begin
          write_q <= write;
        end
      end

      clock_gate u_time_gate (
        .clk         (clk),
        .enable      (write_q),
        .test_enable (scan_en),
        .gated_clk   (time_clock)
      );

      always_ff @(posedge time_clock or negedge rst_n) begin
        if (!rst_n) begin
          time_q <= 40'd0;
        end else begin
          time_q <= start_time;
        end
      end

      assign buffer_time[b][m] = time_q;
    end
  end

  // SERVED TIMES
  // The server's choice is registered here, beside the times, together with each slot's
  // kind and buffer, so that each select comes straight from a register, drives only
  // local gates, and the long wires to the server carry data alone. A waiting queue is
  // neither loaded nor swapped before its pop, so its kinds and buffer still hold at the
  // launch.
  logic [1:0][2:0] select_q;     // START slots of the served chunk, by buffer

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      select_q <= '0;
    end else if (core_edge) begin
      for (int m = 0; m < 3; m++) begin
        select_q[0][m] <= serve & (queue_kind[2 * m +: 2] == MARK_START) & open_buffer_q;
        select_q[1][m] <= serve & (queue_kind[2 * m +: 2] == MARK_START) & !open_buffer_q;
      end
    end
  end

  always_comb begin
    for (int m = 0; m < 3; m++) begin
      queue_time[40 * m +: 40] = ({40{select_q[0][m]}} & buffer_time[0][m])
                               | ({40{select_q[1][m]}} & buffer_time[1][m]);
    end
  end

  clock_gate u_queue_gate (
    .clk         (clk),
    .enable      (queue_load),
    .test_enable (scan_en),
    .gated_clk   (queue_clock)
  );

  always_ff @(posedge queue_clock or negedge rst_n) begin
    if (!rst_n) begin
      queue_count <= 5'd0;
      queue_bits <= 16'd0;
      queue_kind <= 6'd0;
      queue_position <= 15'd0;
      queue_restart <= 1'b0;
      queue_setting <= 8'd0;
    end else begin
      queue_count <= joined_count;
      queue_bits <= joined_bits;
      queue_kind <= joined_kind;
      queue_position <= joined_position;
      queue_restart <= open_restart_q;
      queue_setting <= open_setting_q;
    end
  end

endmodule
