// Frames the chunks of bit recovery into UART, SPI, I2C and CAN frames.
module frame_decoder (
  input  logic           clk_core,
  input  logic           core_rst_n,
  input  logic           scan_en,
  input  logic           drop_open_frames,

  input  logic           chunk_valid,
  output logic           chunk_ready,
  input  logic [2:0]     chunk_channel,
  input  logic [4:0]     chunk_count,
  input  logic [15:0]    chunk_bits,
  input  logic [5:0]     chunk_marker_kind,
  input  logic [14:0]    chunk_marker_pos,
  input  logic [119:0]   chunk_marker_time,
  input  logic           chunk_restart,     // the chunk's channel starts as after reset
  input  logic [7:0]     chunk_setting,     // CH_CONTROL[16:12] and [2:0] of that restart

  output logic           frame_valid,
  input  logic           frame_ready,
  output logic [2:0]     frame_channel,
  output logic [2:0]     frame_protocol,
  output logic [4:0]     frame_count,
  output logic [2:0]     frame_error,
  output logic [39:0]    frame_time,
  output logic [127:0]   frame_bytes,
  output logic [7:0]     frame_ended,
  output logic [7:0]     frame_errored
);

  localparam logic [1:0] MARK_START = 2'd1;
  localparam logic [2:0] OK         = 3'd0;
  localparam logic [2:0] CHECK      = 3'd2;
  localparam logic [2:0] NACK       = 3'd6;
  localparam int         SLOTS      = 4;

  // SEGMENT BOUNDS
  // They are formed ahead of the input register, on the path from the chunk server's
  // output register, to shorten the scan stage.
  logic [2:0]      chunk_markers;
  logic [3:0]      chunk_present;
  logic [3:0]      chunk_fresh;
  logic [3:0][4:0] chunk_length;
  logic [3:0][1:0] chunk_closing;

  // Both differences are formed at once and the marker picks one, which keeps the
  // subtraction off the path through the marker kinds.
  always_comb begin
    logic [3:0]      used;
    logic [4:0]      start;
    logic [5:0]      to_marker;
    logic [5:0]      to_count;
    logic [5:0]      difference;
    chunk_markers = 3'd0;
    used          = 4'd0;
    for (int j = 0; j < 3; j++) begin
      used[j] = chunk_marker_kind[2*j +: 2] != 2'd0;
      if (used[j]) begin
        chunk_markers = 3'(j + 1);
      end
    end
    for (int j = 0; j < SLOTS; j++) begin
      chunk_present[j] = j <= chunk_markers;
      if (j == 0) begin
        start          = 5'd0;
        chunk_fresh[j] = 1'b0;
      end else begin
        start          = chunk_marker_pos[5*(j-1) +: 5];
        chunk_fresh[j] = chunk_present[j] && chunk_marker_kind[2*(j-1) +: 2] == MARK_START;
      end
      to_count         = {1'b0, chunk_count} - {1'b0, start};
      to_marker        = j < 3 ? {1'b0, chunk_marker_pos[5*(j%3) +: 5]} - {1'b0, start} : to_count;
      chunk_closing[j] = j < 3 && used[j] ? chunk_marker_kind[2*(j%3) +: 2] : 2'd0;
      if (j < 3 && used[j] && chunk_marker_pos[5*(j%3) +: 5] <= chunk_count) begin
        difference = to_marker;
      end else begin
        difference = to_count;
      end
      chunk_length[j] = difference[5] ? 5'd0 : difference[4:0];
    end
  end

  // CHUNK INPUT REGISTER
  logic            held_valid;
  logic [2:0]      held_channel;
  logic [15:0]     held_bits;
  logic [14:0]     held_pos;
  logic [119:0]    held_time;
  logic [2:0]      held_markers;
  logic [3:0]      held_present;
  logic [3:0]      held_fresh;
  logic [3:0][4:0] held_length;
  logic [3:0][1:0] held_closing;
  logic            held_restart;
  logic            take_chunk;
  logic            input_clk;
  logic            discard;
  logic            advance;
  logic [2:0]      occupied;        // frame queue entries in use
  logic [2:0]      finish_pushes;   // frames about to enter the queue

  assign take_chunk = chunk_valid && chunk_ready;

  clock_gate u_input_gate (
    .clk         (clk_core),
    .enable      (take_chunk),
    .test_enable (scan_en),
    .gated_clk   (input_clk)
  );

  always_ff @(posedge input_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      held_channel <= '0;
      held_bits    <= '0;
      held_pos     <= '0;
      held_time    <= '0;
      held_markers <= '0;
      held_present <= '0;
      held_fresh   <= '0;
      held_length  <= '0;
      held_closing <= '0;
      held_restart <= 1'b0;
    end else begin
      held_channel <= chunk_channel;
      held_bits    <= chunk_bits;
      held_pos     <= chunk_marker_pos;
      held_time    <= chunk_marker_time;
      held_markers <= chunk_markers;
      held_present <= chunk_present;
      held_fresh   <= chunk_fresh;
      held_length  <= chunk_length;
      held_closing <= chunk_closing;
      held_restart <= chunk_restart;
    end
  end

  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      held_valid <= 1'b0;
    end else if (take_chunk) begin
      held_valid <= 1'b1;
    end else if (advance || discard) begin
      held_valid <= 1'b0;
    end
  end

  // A chunk not yet decoded belongs to the frames that a reset drops.
  assign discard     = held_valid && drop_open_frames;
  assign chunk_ready = !held_valid || advance || discard;

  // KEPT SETTINGS
  // Each channel's protocol and UART format are loaded from the chunk that carries its
  // restart flag, so a chunk framed before a restart is still decoded with the setting
  // that it was framed with.
  logic [7:0][7:0] kept_setting;

  for (genvar c = 0; c < 8; c++) begin : g_kept
    logic kept_load;
    logic kept_clk;

    assign kept_load = take_chunk && chunk_restart && chunk_channel == 3'(c);

    clock_gate u_kept_gate (
      .clk         (clk_core),
      .enable      (kept_load),
      .test_enable (scan_en),
      .gated_clk   (kept_clk)
    );

    always_ff @(posedge kept_clk or negedge core_rst_n) begin
      if (!core_rst_n) begin
        kept_setting[c] <= '0;
      end else begin
        kept_setting[c] <= chunk_setting;
      end
    end
  end

  // CHANNEL STATE
  logic [7:0]        state_open;
  logic [7:0][3:0]   state_phase;
  logic [7:0][11:0]  state_shift;
  logic [7:0][4:0]   state_count;
  logic [7:0]        state_nack;
  logic [7:0][63:0]  state_bytes;
  logic              back_valid;       // bytes of the last decoded chunk, on their way back
  logic [2:0]        back_channel;
  logic [63:0]       back_bytes;
  logic [7:0][6:0]   state_index;
  logic [7:0]        state_ide;
  logic [7:0]        state_rtr;
  logic [7:0][3:0]   state_dlc;
  logic [7:0][8:0]   state_zone;
  logic [7:0][39:0]  state_time;
  logic [7:0][4:0]   state_raw;
  logic [7:0][2:0]   state_raw_count;

  // SEGMENTS
  logic [3:0][4:0]  seg_start;
  logic [3:0][15:0] seg_bits;

  always_comb begin
    for (int j = 0; j < SLOTS; j++) begin
      seg_start[j] = j == 0 ? 5'd0 : held_pos[5*(j-1) +: 5];
      seg_bits[j]  = 16'(({1'b0, held_bits} >> seg_start[j]) & ((17'd1 << held_length[j]) - 17'd1));
    end
  end

  // RAW HISTORY OF THE HELD CHUNK
  // It is picked as the chunk enters the input register, from the chunk scanned in that
  // cycle when that one is of the same channel.
  logic [4:0] held_raw;
  logic [2:0] held_raw_count;
  logic       raw_clear;
  logic       raw_follow;
  logic [3:0][4:0] scan_raw;
  logic [3:0][2:0] scan_raw_count;

  assign raw_clear  = drop_open_frames;
  assign raw_follow = advance && held_channel == chunk_channel;

  always_ff @(posedge input_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      held_raw       <= '0;
      held_raw_count <= '0;
    end else if (raw_clear) begin
      held_raw       <= '0;
      held_raw_count <= '0;
    end else if (raw_follow) begin
      held_raw       <= scan_raw[held_markers[1:0]];
      held_raw_count <= scan_raw_count[held_markers[1:0]];
    end else begin
      held_raw       <= state_raw[chunk_channel];
      held_raw_count <= state_raw_count[chunk_channel];
    end
  end

  // STUFF SCAN
  logic [3:0][15:0]      scan_candidate;
  logic [3:0][15:0]      scan_repeats;
  logic [3:0][15:0][4:0] scan_plain;
  logic [3:0][15:0]      scan_destuffed;
  logic [3:0][4:0]       scan_kept;
  logic [3:0]            scan_failed;

  for (genvar j = 0; j < SLOTS; j++) begin : g_scan
    logic first;
    assign first = j == 0;

    can_stuff_scan u_scan (
      .bits          (seg_bits[j]),
      .length        (held_length[j]),
      .raw_in        (first ? held_raw       : 5'd0),
      .raw_count_in  (first ? held_raw_count : 3'd0),
      .candidate     (scan_candidate[j]),
      .repeats       (scan_repeats[j]),
      .plain         (scan_plain[j]),
      .destuffed     (scan_destuffed[j]),
      .kept          (scan_kept[j]),
      .failed        (scan_failed[j]),
      .raw_out       (scan_raw[j]),
      .raw_count_out (scan_raw_count[j])
    );
  end

  // DECODE STAGE REGISTER
  // The channel state is picked one stage early. When the decode stage finishes a chunk
  // of the same channel in that cycle, its result is taken instead of the flops.
  // A chunk that follows a restart starts closed, which drops the open frame. The rest of
  // the state is left as it is, because a frame opens only at a START marker, whose
  // segment starts from zeros, so nothing else is read while the channel is closed.
  logic             decode_valid;
  logic             decode_discard;
  logic             decode_go;
  logic [2:0]       decode_channel;
  logic [2:0]       decode_markers;
  logic [3:0]       decode_present;
  logic [3:0]       decode_fresh;
  logic [3:0][15:0] decode_bits;
  logic [3:0][4:0]  decode_length;
  logic [3:0][1:0]  decode_closing;
  logic [119:0]     decode_marker_time;
  logic [15:0]      decode_candidate;
  logic [15:0]      decode_repeats;
  logic [15:0][4:0] decode_plain;
  logic [3:0][15:0] decode_destuffed;
  logic [3:0][4:0]  decode_kept;
  logic [3:0]       decode_failed;
  logic             decode_open;
  logic [3:0]       decode_phase;
  logic [11:0]      decode_shift;
  logic [4:0]       decode_count;
  logic             decode_nack;
  logic [63:0]      decode_bytes;
  logic [6:0]       decode_index;
  logic             decode_ide;
  logic             decode_rtr;
  logic [3:0]       decode_dlc;
  logic [8:0]       decode_zone;
  logic [39:0]      decode_time;
  logic             decode_clk;
  logic             forward;
  logic [7:0]       decode_setting;    // kept setting of the chunk's channel

  logic [3:0]       unit_open;
  logic [3:0][3:0]  unit_phase;
  logic [3:0][11:0] unit_shift;
  logic [3:0][4:0]  unit_count;
  logic [3:0]       unit_nack;
  logic [3:0][63:0] unit_bytes;
  logic [3:0][6:0]  unit_index;
  logic [3:0]       unit_ide;
  logic [3:0]       unit_rtr;
  logic [3:0][3:0]  unit_dlc;
  logic [3:0][8:0]  unit_zone;
  logic [3:0]       unit_ended;
  logic [3:0][2:0]  unit_error;
  logic [3:0]       unit_filled;
  logic [3:0][63:0] unit_fill_word;
  logic [3:0][15:0] unit_crc_bits;
  logic [3:0][4:0]  unit_crc_length;
  logic [3:0]       unit_crc_closed;
  logic [1:0]       last;
  logic [3:0][39:0] end_time;

  assign last    = decode_markers[1:0];
  assign forward = decode_go && decode_channel == held_channel && !held_restart;

  // Room for every frame the chunk can end, one per segment.
  assign decode_discard = decode_valid && drop_open_frames;
  assign decode_go      = decode_valid && !decode_discard
                       && {1'b0, occupied} + {1'b0, finish_pushes} + 4'd1 + {1'b0, decode_markers}
                          <= 4'(SLOTS);
  assign advance        = held_valid && !discard && (!decode_valid || decode_go || decode_discard);

  clock_gate u_decode_gate (
    .clk         (clk_core),
    .enable      (advance),
    .test_enable (scan_en),
    .gated_clk   (decode_clk)
  );

  always_ff @(posedge decode_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      decode_channel     <= '0;
      decode_markers     <= '0;
      decode_present     <= '0;
      decode_fresh       <= '0;
      decode_bits        <= '0;
      decode_length      <= '0;
      decode_closing     <= '0;
      decode_setting     <= '0;
      decode_marker_time <= '0;
      decode_candidate   <= '0;
      decode_repeats     <= '0;
      decode_plain       <= '0;
      decode_destuffed   <= '0;
      decode_kept        <= '0;
      decode_failed      <= '0;
      decode_open        <= 1'b0;
      decode_phase       <= '0;
      decode_shift       <= '0;
      decode_count       <= '0;
      decode_nack        <= 1'b0;
      decode_bytes       <= '0;
      decode_index       <= '0;
      decode_ide         <= 1'b0;
      decode_rtr         <= 1'b0;
      decode_dlc         <= '0;
      decode_zone        <= '0;
      decode_time        <= '0;
    end else begin
      decode_channel     <= held_channel;
      decode_markers     <= held_markers;
      decode_present     <= held_present;
      decode_fresh       <= held_fresh;
      decode_bits        <= seg_bits;
      decode_length      <= held_length;
      decode_closing     <= held_closing;
      decode_setting     <= kept_setting[held_channel];
      decode_marker_time <= held_time;
      decode_candidate   <= scan_candidate[0];
      decode_repeats     <= scan_repeats[0];
      decode_plain       <= scan_plain[0];
      decode_destuffed   <= scan_destuffed;
      decode_kept        <= scan_kept;
      decode_failed      <= scan_failed;
      if (forward) begin
        decode_open  <= unit_open[last];
        decode_phase <= unit_phase[last];
        decode_shift <= unit_shift[last];
        decode_count <= unit_count[last];
        decode_nack  <= unit_nack[last];
        decode_bytes <= unit_bytes[last];
        decode_index <= unit_index[last];
        decode_ide   <= unit_ide[last];
        decode_rtr   <= unit_rtr[last];
        decode_dlc   <= unit_dlc[last];
        decode_zone  <= unit_zone[last];
        decode_time  <= end_time[last];
      end else begin
        decode_open  <= state_open[held_channel] && !held_restart;
        decode_phase <= state_phase[held_channel];
        decode_shift <= state_shift[held_channel];
        decode_count <= state_count[held_channel];
        decode_nack  <= state_nack[held_channel];
        decode_bytes <= back_valid && back_channel == held_channel ? back_bytes
                                                                   : state_bytes[held_channel];
        decode_index <= state_index[held_channel];
        decode_ide   <= state_ide[held_channel];
        decode_rtr   <= state_rtr[held_channel];
        decode_dlc   <= state_dlc[held_channel];
        decode_zone  <= state_zone[held_channel];
        decode_time  <= state_time[held_channel];
      end
    end
  end

  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      decode_valid <= 1'b0;
    end else if (advance) begin
      decode_valid <= 1'b1;
    end else if (decode_go || decode_discard) begin
      decode_valid <= 1'b0;
    end
  end

  logic [17:0] control;
  logic [2:0]  protocol;

  // the segments read the UART format bits of the CH_CONTROL image
  assign control  = {1'b0, decode_setting[7:3], 9'd0, decode_setting[2:0]};
  assign protocol = decode_setting[2:0];

  // SEGMENT DECODERS
  // The first segment continues the channel's frame, the others start from scratch.
  for (genvar j = 0; j < SLOTS; j++) begin : g_segment
    logic first;
    assign first = j == 0;

    frame_segment u_segment (
      .protocol      (protocol),
      .control       (control),
      .bits          (decode_bits[j]),
      .length        (decode_length[j]),
      .closing       (decode_closing[j]),
      .open_in       (first ? decode_open  : decode_fresh[j]),
      .phase_in      (first ? decode_phase : 4'd0),
      .shift_in      (first ? decode_shift : 12'd0),
      .count_in      (first ? decode_count : 5'd0),
      .nack_in       (first ? decode_nack  : 1'b0),
      .bytes_in      (first ? decode_bytes : 64'd0),
      .index_in      (first ? decode_index : 7'd0),
      .ide_in        (first ? decode_ide   : 1'b0),
      .rtr_in        (first ? decode_rtr   : 1'b0),
      .dlc_in        (first ? decode_dlc   : 4'd0),
      .zone_in       (first ? decode_zone  : 9'd128),
      .continued      (first),
      .candidate      (first ? decode_candidate : 16'd0),
      .repeats        (first ? decode_repeats   : 16'd0),
      .plain          (first ? decode_plain     : '0),
      .scan_destuffed (decode_destuffed[j]),
      .scan_kept      (decode_kept[j]),
      .scan_failed    (decode_failed[j]),
      .open_out      (unit_open[j]),
      .phase_out     (unit_phase[j]),
      .shift_out     (unit_shift[j]),
      .count_out     (unit_count[j]),
      .nack_out      (unit_nack[j]),
      .bytes_out     (unit_bytes[j]),
      .index_out     (unit_index[j]),
      .ide_out       (unit_ide[j]),
      .rtr_out       (unit_rtr[j]),
      .dlc_out       (unit_dlc[j]),
      .zone_out      (unit_zone[j]),
      .ended         (unit_ended[j]),
      .error         (unit_error[j]),
      .filled        (unit_filled[j]),
      .fill_word     (unit_fill_word[j]),
      .crc_bits      (unit_crc_bits[j]),
      .crc_length    (unit_crc_length[j]),
      .crc_closed    (unit_crc_closed[j])
    );
  end

  // FRAME ENDS
  logic [3:0]        end_valid;
  logic [3:0][4:0]   end_count;
  logic              end_long;
  logic              context_read;
  logic              context_write;
  logic              check_wait;

  always_comb begin
    for (int j = 0; j < SLOTS; j++) begin
      end_valid[j] = decode_go && decode_present[j] && unit_ended[j];
      end_count[j] = unit_count[j] > 5'd16 ? 5'd16 : unit_count[j];
      if (j == 0) begin
        end_time[j] = decode_time;
      end else begin
        end_time[j] = decode_marker_time[40*(j-1) +: 40];
      end
    end
    end_long = unit_count[0] >= 5'd8;
  end

  // The first eight bytes of a long frame come back from the context memory unless the
  // same chunk filled them.
  assign context_write = decode_go && unit_filled[0] && !(end_valid[0] && end_long);
  assign context_read  = end_valid[0] && end_long && !unit_filled[0];
  // Only a frame that ended on its ACK slot or its last end-of-frame bit can turn into CHECK.
  assign check_wait    = end_valid[0] && protocol == 3'd4 && (unit_error[0] == OK || unit_error[0] == NACK);

  // NEXT CHANNEL STATE
  logic [7:0] state_clk;

  for (genvar c = 0; c < 8; c++) begin : g_channel
    logic update;
    logic clear;
    logic scanned;

    assign clear   = drop_open_frames;
    assign update  = decode_go && decode_channel == 3'(c);
    assign scanned = advance && held_channel == 3'(c);

    clock_gate u_state_gate (
      .clk         (clk_core),
      .enable      (update || clear),
      .test_enable (scan_en),
      .gated_clk   (state_clk[c])
    );

    always_ff @(posedge state_clk[c] or negedge core_rst_n) begin
      if (!core_rst_n) begin
        state_open[c]  <= 1'b0;
        state_phase[c] <= '0;
        state_shift[c] <= '0;
        state_count[c] <= '0;
        state_nack[c]  <= 1'b0;
        state_index[c] <= '0;
        state_ide[c]   <= 1'b0;
        state_rtr[c]   <= 1'b0;
        state_dlc[c]   <= '0;
        state_zone[c]  <= '0;
        state_time[c]  <= '0;
      end else if (clear) begin
        state_open[c]  <= 1'b0;
        state_phase[c] <= '0;
        state_shift[c] <= '0;
        state_count[c] <= '0;
        state_nack[c]  <= 1'b0;
        state_index[c] <= '0;
        state_ide[c]   <= 1'b0;
        state_rtr[c]   <= 1'b0;
        state_dlc[c]   <= '0;
        state_zone[c]  <= '0;
        state_time[c]  <= '0;
      end else begin
        state_open[c]  <= unit_open[last];
        state_phase[c] <= unit_phase[last];
        state_shift[c] <= unit_shift[last];
        state_count[c] <= unit_count[last];
        state_nack[c]  <= unit_nack[last];
        state_index[c] <= unit_index[last];
        state_ide[c]   <= unit_ide[last];
        state_rtr[c]   <= unit_rtr[last];
        state_dlc[c]   <= unit_dlc[last];
        state_zone[c]  <= unit_zone[last];
        state_time[c]  <= end_time[last];
      end
    end

    // The bytes are written a cycle late from the write-back register, which keeps the
    // eight registers off the decode stage's output. The decode register forwards them.
    logic bytes_clk;
    logic bytes_update;

    assign bytes_update = back_valid && back_channel == 3'(c);

    clock_gate u_bytes_gate (
      .clk         (clk_core),
      .enable      (bytes_update || clear),
      .test_enable (scan_en),
      .gated_clk   (bytes_clk)
    );

    always_ff @(posedge bytes_clk or negedge core_rst_n) begin
      if (!core_rst_n) begin
        state_bytes[c] <= '0;
      end else if (clear) begin
        state_bytes[c] <= '0;
      end else begin
        state_bytes[c] <= back_bytes;
      end
    end

    // The raw bit history is kept by the scan stage, which sees every chunk in order.
    always_ff @(posedge clk_core or negedge core_rst_n) begin
      if (!core_rst_n) begin
        state_raw[c]       <= '0;
        state_raw_count[c] <= '0;
      end else if (clear) begin
        state_raw[c]       <= '0;
        state_raw_count[c] <= '0;
      end else if (scanned) begin
        state_raw[c]       <= scan_raw[held_markers[1:0]];
        state_raw_count[c] <= scan_raw_count[held_markers[1:0]];
      end
    end
  end

  // FINISHED FRAMES
  logic [3:0]        finish_valid;
  logic [2:0]        finish_channel;
  logic [2:0]        finish_protocol;
  logic [3:0][4:0]   finish_count;
  logic [3:0][2:0]   finish_error;
  logic [3:0][39:0]  finish_time;
  logic [63:0]       finish_bytes;
  logic [63:0]       finish_fill;
  logic              finish_long;
  logic [3:1][15:0]  finish_short;
  logic              finish_bytes_wait;
  logic              finish_check_wait;
  logic              finish_clk;

  clock_gate u_finish_gate (
    .clk         (clk_core),
    .enable      (decode_go),
    .test_enable (scan_en),
    .gated_clk   (finish_clk)
  );

  always_ff @(posedge finish_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      finish_channel    <= '0;
      finish_protocol   <= '0;
      finish_count      <= '0;
      finish_error      <= '0;
      finish_time       <= '0;
      finish_bytes      <= '0;
      finish_fill       <= '0;
      finish_long       <= 1'b0;
      back_channel      <= '0;
      back_bytes        <= '0;
      finish_short      <= '0;
      finish_bytes_wait <= 1'b0;
      finish_check_wait <= 1'b0;
    end else begin
      finish_channel    <= decode_channel;
      finish_protocol   <= protocol;
      finish_count      <= end_count;
      finish_error      <= unit_error;
      finish_time       <= end_time;
      finish_bytes      <= unit_bytes[0];
      finish_fill       <= unit_fill_word[0];
      finish_long       <= end_long;
      back_channel      <= decode_channel;
      back_bytes        <= unit_bytes[last];
      finish_short[1]   <= unit_bytes[1][15:0];
      finish_short[2]   <= unit_bytes[2][15:0];
      finish_short[3]   <= unit_bytes[3][15:0];
      finish_bytes_wait <= context_read;
      finish_check_wait <= check_wait;
    end
  end

  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      finish_valid <= '0;
      back_valid   <= 1'b0;
    end else begin
      finish_valid <= end_valid;
      back_valid   <= decode_go;
    end
  end

  always_comb begin
    finish_pushes = 3'd0;
    for (int j = 0; j < SLOTS; j++) begin
      finish_pushes = finish_pushes + {2'b00, finish_valid[j]};
    end
  end

  // FRAME QUEUE
  logic [SLOTS-1:0]             entry_bytes_wait;
  logic [SLOTS-1:0]             entry_check_wait;
  logic [SLOTS-1:0][2:0]        entry_channel;
  logic [SLOTS-1:0][2:0]        entry_protocol;
  logic [SLOTS-1:0][4:0]        entry_count;
  logic [SLOTS-1:0][2:0]        entry_error;
  logic [SLOTS-1:0][39:0]       entry_time;
  logic [SLOTS-1:0][127:64]     entry_high;
  logic [SLOTS-1:0][63:0]       entry_low;
  logic [1:0]                   head;
  logic [1:0]                   tail;
  logic [2:0]                   pushes;
  logic                         pop;
  logic [SLOTS-1:0]             entry_push;
  logic [SLOTS-1:0][1:0]        entry_source;
  logic [1:0]                   first_slot;

  always_comb begin
    logic [1:0] slot;
    slot       = tail;
    pushes     = 3'd0;
    first_slot = tail;
    entry_push   = '0;
    entry_source = '0;
    for (int j = 0; j < SLOTS; j++) begin
      if (finish_valid[j]) begin
        entry_push[slot]   = 1'b1;
        entry_source[slot] = 2'(j);
        slot   = slot + 2'd1;
        pushes = pushes + 3'd1;
      end
    end
  end

  // Context memory data and CRC verdicts land in the entry of the first segment's frame.
  logic       bytes_patch;
  logic       bytes_patch_next;
  logic [1:0] bytes_patch_entry;
  logic [63:0] context_data;
  logic       check_patch;
  logic       check_bad;
  logic [1:0] check_patch_entry;

  for (genvar e = 0; e < SLOTS; e++) begin : g_entry
    logic main_clk;
    logic low_clk;
    logic low_load;

    clock_gate u_main_gate (
      .clk         (clk_core),
      .enable      (entry_push[e]),
      .test_enable (scan_en),
      .gated_clk   (main_clk)
    );

    assign low_load = entry_push[e] || (bytes_patch && bytes_patch_entry == 2'(e));

    clock_gate u_low_gate (
      .clk         (clk_core),
      .enable      (low_load),
      .test_enable (scan_en),
      .gated_clk   (low_clk)
    );

    always_ff @(posedge main_clk or negedge core_rst_n) begin
      if (!core_rst_n) begin
        entry_channel[e]  <= '0;
        entry_protocol[e] <= '0;
        entry_count[e]    <= '0;
        entry_time[e]     <= '0;
        entry_high[e]     <= '0;
      end else begin
        entry_channel[e]  <= finish_channel;
        entry_protocol[e] <= finish_protocol;
        entry_count[e]    <= finish_count[entry_source[e]];
        entry_time[e]     <= finish_time[entry_source[e]];
        entry_high[e]     <= entry_source[e] == 2'd0 && finish_long ? finish_bytes : 64'd0;
      end
    end

    always_ff @(posedge low_clk or negedge core_rst_n) begin
      if (!core_rst_n) begin
        entry_low[e] <= '0;
      end else if (entry_push[e]) begin
        // A CAN frame that ends before its header holds identifier bits, not bytes.
        if (finish_count[entry_source[e]] == 5'd0) begin
          entry_low[e] <= '0;
        end else if (entry_source[e] != 2'd0) begin
          entry_low[e] <= {48'd0, finish_short[entry_source[e]]};
        end else begin
          entry_low[e] <= finish_long ? finish_fill : finish_bytes;
        end
      end else begin
        entry_low[e] <= context_data;
      end
    end

    always_ff @(posedge clk_core or negedge core_rst_n) begin
      if (!core_rst_n) begin
        entry_error[e]      <= '0;
        entry_bytes_wait[e] <= 1'b0;
        entry_check_wait[e] <= 1'b0;
      end else if (entry_push[e]) begin
        entry_error[e]      <= finish_error[entry_source[e]];
        entry_bytes_wait[e] <= entry_source[e] == 2'd0 && finish_bytes_wait;
        entry_check_wait[e] <= entry_source[e] == 2'd0 && finish_check_wait;
      end else begin
        if (bytes_patch && bytes_patch_entry == 2'(e)) begin
          entry_bytes_wait[e] <= 1'b0;
        end
        if (check_patch && check_patch_entry == 2'(e)) begin
          entry_check_wait[e] <= 1'b0;
          if (check_bad) begin
            entry_error[e] <= CHECK;
          end
        end
      end
    end
  end

  assign pop = frame_valid && frame_ready;

  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      head     <= '0;
      tail     <= '0;
      occupied <= '0;
    end else begin
      head     <= head + {1'b0, pop};
      tail     <= tail + pushes[1:0];
      occupied <= occupied + pushes - {2'b00, pop};
    end
  end

  // CONTEXT MEMORY
  logic [63:0] context_read_data;

  sram_1p_64x64 u_context (
    .clk        (clk_core),
    .enable     (context_read || context_write),
    .write      (context_write),
    .addr       ({decode_channel, 3'b000}),
    .write_data (unit_fill_word[0]),
    .read_data  (context_read_data)
  );

  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      bytes_patch_next  <= 1'b0;
      bytes_patch       <= 1'b0;
      bytes_patch_entry <= '0;
    end else begin
      bytes_patch_next  <= context_read;
      bytes_patch       <= bytes_patch_next;
      bytes_patch_entry <= first_slot;
    end
  end

  logic context_clk;

  clock_gate u_context_gate (
    .clk         (clk_core),
    .enable      (bytes_patch_next),
    .test_enable (scan_en),
    .gated_clk   (context_clk)
  );

  always_ff @(posedge context_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      context_data <= '0;
    end else begin
      context_data <= context_read_data;
    end
  end

  // CAN CRC STAGE
  // The CRC is linear: after n bits it is A^n times the old value plus the CRC of the n
  // bits from zero. This stage forms both terms.
  function automatic logic [14:0] crc_step(input logic [14:0] crc, input logic bit_in);
    logic feedback;
    feedback = bit_in ^ crc[14];
    crc_step = {crc[13:0], 1'b0} ^ (feedback ? 15'h4599 : 15'h0000);
  endfunction

  function automatic logic [14:0][14:0] crc_power(input int steps);
    logic [14:0] column;
    for (int i = 0; i < 15; i++) begin
      column = 15'd1 << i;
      for (int k = 0; k < steps; k++) begin
        column = crc_step(column, 1'b0);
      end
      for (int b = 0; b < 15; b++) begin
        crc_power[b][i] = column[b];
      end
    end
  endfunction

  function automatic logic [14:0] crc_apply(input logic [14:0][14:0] matrix, input logic [14:0] value);
    for (int b = 0; b < 15; b++) begin
      crc_apply[b] = ^(matrix[b] & value);
    end
  endfunction

  localparam logic [14:0][14:0] POWER_1  = crc_power(1);
  localparam logic [14:0][14:0] POWER_2  = crc_power(2);
  localparam logic [14:0][14:0] POWER_4  = crc_power(4);
  localparam logic [14:0][14:0] POWER_8  = crc_power(8);
  localparam logic [14:0][14:0] POWER_16 = crc_power(16);

  // A CRC from zero does not change over leading zeros, so the n bits are moved to the
  // end of a 16-bit window, whose CRC is a fixed XOR of its bits. The bits past n leave
  // the window in that shift.
  function automatic logic [14:0][15:0] crc_window();
    logic [14:0] column;
    for (int p = 0; p < 16; p++) begin
      column = '0;
      for (int k = 0; k < 16; k++) begin
        column = crc_step(column, k == p);
      end
      for (int b = 0; b < 15; b++) begin
        crc_window[b][p] = column[b];
      end
    end
  endfunction

  localparam logic [14:0][15:0] WINDOW = crc_window();

  function automatic logic [14:0] crc_of_bits(input logic [15:0] bits, input logic [4:0] length);
    logic [15:0] aligned;
    aligned = bits << (5'd16 - length);
    for (int b = 0; b < 15; b++) begin
      crc_of_bits[b] = ^(WINDOW[b] & aligned);
    end
  endfunction

  logic        crc_valid;
  logic [2:0]  crc_channel;
  logic        crc_continue;
  logic [15:0] crc_first_bits;
  logic [4:0]  crc_first_length;
  logic        crc_first_closed;
  logic        crc_fresh;
  logic [15:0] crc_fresh_bits;
  logic [4:0]  crc_fresh_length;
  logic [14:0] crc_first_part;
  logic [14:0] crc_fresh_part;
  logic        crc_patch;
  logic        crc_stage_clk;
  logic        crc_load;
  logic [14:0] crc_current;          // the channel's CRC state before this chunk
  logic        crc_current_bad;
  logic        crc_follow;
  logic [14:0] crc_next;
  logic        crc_next_bad;
  logic [7:0][14:0] crc_state;
  logic [7:0]       crc_bad;

  assign crc_load = decode_go && protocol == 3'd4;

  clock_gate u_crc_stage_gate (
    .clk         (clk_core),
    .enable      (crc_load),
    .test_enable (scan_en),
    .gated_clk   (crc_stage_clk)
  );

  always_ff @(posedge crc_stage_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      crc_channel      <= '0;
      crc_continue     <= 1'b0;
      crc_first_bits   <= '0;
      crc_first_length <= '0;
      crc_first_closed <= 1'b0;
      crc_fresh        <= 1'b0;
      crc_fresh_bits   <= '0;
      crc_fresh_length <= '0;
      crc_patch        <= 1'b0;
      crc_current      <= '0;
      crc_current_bad  <= 1'b0;
    end else begin
      crc_channel      <= decode_channel;
      crc_continue     <= decode_open;
      crc_first_bits   <= unit_crc_bits[0];
      crc_first_length <= unit_crc_length[0];
      crc_first_closed <= unit_crc_closed[0];
      crc_fresh        <= last != 2'd0 && decode_fresh[last];
      crc_fresh_bits   <= unit_crc_bits[last];
      crc_fresh_length <= unit_crc_length[last];
      crc_patch        <= check_wait;
      crc_current      <= crc_follow ? crc_next : crc_state[decode_channel];
      crc_current_bad  <= crc_follow ? crc_next_bad : crc_bad[decode_channel];
    end
  end

  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      crc_valid <= 1'b0;
    end else begin
      crc_valid <= crc_load;
    end
  end

  logic [14:0]      crc_first;
  logic             crc_mismatch;

  assign crc_first_part = crc_of_bits(crc_first_bits, crc_first_length);
  assign crc_fresh_part = crc_of_bits(crc_fresh_bits, crc_fresh_length);

  always_comb begin
    logic [14:0] shifted;
    shifted = crc_current;
    if (crc_first_length[0]) begin
      shifted = crc_apply(POWER_1, shifted);
    end
    if (crc_first_length[1]) begin
      shifted = crc_apply(POWER_2, shifted);
    end
    if (crc_first_length[2]) begin
      shifted = crc_apply(POWER_4, shifted);
    end
    if (crc_first_length[3]) begin
      shifted = crc_apply(POWER_8, shifted);
    end
    if (crc_first_length[4]) begin
      shifted = crc_apply(POWER_16, shifted);
    end
    crc_first = shifted ^ crc_first_part;
  end

  assign crc_mismatch = crc_first_closed && crc_first != 15'd0;

  // The state is picked while the chunk is in the decode stage. A chunk of the same
  // channel in this stage in that cycle is followed through its result.
  assign crc_follow   = crc_valid && crc_channel == decode_channel && (crc_fresh || crc_continue);
  assign crc_next     = crc_fresh ? crc_fresh_part : crc_first;
  assign crc_next_bad = !crc_fresh && (crc_current_bad || crc_mismatch);

  // The verdict reaches the queue one cycle after the frame entered it.
  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      check_patch       <= 1'b0;
      check_patch_entry <= '0;
      check_bad         <= 1'b0;
    end else begin
      check_patch       <= crc_valid && crc_patch;
      check_patch_entry <= first_slot;
      check_bad         <= crc_mismatch || crc_current_bad;
    end
  end

  for (genvar c = 0; c < 8; c++) begin : g_crc
    logic crc_clk;
    logic crc_update;

    assign crc_update = crc_valid && crc_channel == 3'(c) && (crc_fresh || crc_continue);

    clock_gate u_crc_gate (
      .clk         (clk_core),
      .enable      (crc_update),
      .test_enable (scan_en),
      .gated_clk   (crc_clk)
    );

    always_ff @(posedge crc_clk or negedge core_rst_n) begin
      if (!core_rst_n) begin
        crc_state[c] <= '0;
        crc_bad[c]   <= 1'b0;
      end else begin
        crc_state[c] <= crc_next;
        crc_bad[c]   <= crc_next_bad;
      end
    end
  end

  // FRAME OUTPUT
  assign frame_valid    = occupied != 3'd0 && !entry_bytes_wait[head] && !entry_check_wait[head];
  assign frame_channel  = entry_channel[head];
  assign frame_protocol = entry_protocol[head];
  assign frame_count    = entry_count[head];
  assign frame_error    = entry_error[head];
  assign frame_time     = entry_time[head];
  assign frame_bytes    = {entry_high[head], entry_low[head]};

  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      frame_ended   <= '0;
      frame_errored <= '0;
    end else begin
      frame_ended   <= pop ? 8'd1 << frame_channel : 8'd0;
      frame_errored <= (pop && frame_error != 3'd0) ? 8'd1 << frame_channel : 8'd0;
    end
  end

endmodule
