// Self-checking testbench for the frame decoder and the packet writer.
`timescale 1ns/1ps

module frame_decoder_tb;

  localparam int ROUNDS = 3;

  localparam bit [1:0] START = 2'd1;
  localparam bit [1:0] STOP  = 2'd2;
  localparam bit [1:0] IDLE  = 2'd3;

  localparam bit [2:0] OK        = 3'd0;
  localparam bit [2:0] FRAMING   = 3'd1;
  localparam bit [2:0] CHECK     = 3'd2;
  localparam bit [2:0] STUFF     = 3'd3;
  localparam bit [2:0] TRUNCATED = 3'd4;
  localparam bit [2:0] OVERLONG  = 3'd5;
  localparam bit [2:0] NACK      = 3'd6;

  // CLOCK, RESET AND DEVICE
  logic clk_core = 1'b0;
  logic core_rst_n = 1'b1;

  always #5 clk_core = !clk_core;

  logic [7:0][17:0] taken_control;    // CH_CONTROL as bit recovery's restarts took it
  logic             drop_open_frames;

  logic          chunk_valid;
  logic          chunk_ready;
  logic [2:0]    chunk_channel;
  logic [4:0]    chunk_count;
  logic [15:0]   chunk_bits;
  logic [5:0]    chunk_marker_kind;
  logic [14:0]   chunk_marker_pos;
  logic [119:0]  chunk_marker_time;
  logic          chunk_restart;
  logic [7:0]    chunk_setting;

  logic          frame_valid;
  logic          frame_ready;
  logic [2:0]    frame_channel;
  logic [2:0]    frame_protocol;
  logic [4:0]    frame_count;
  logic [2:0]    frame_error;
  logic [39:0]   frame_time;
  logic [127:0]  frame_bytes;
  logic [7:0]    frame_ended;
  logic [7:0]    frame_errored;

  logic [31:0]   pkt_tdata;
  logic          pkt_tlast;
  logic          pkt_tvalid;
  logic          pkt_tready;

  frame_decoder u_decoder (
    .clk_core          (clk_core),
    .core_rst_n        (core_rst_n),
    .scan_en           (1'b0),
    .drop_open_frames  (drop_open_frames),
    .chunk_valid       (chunk_valid),
    .chunk_ready       (chunk_ready),
    .chunk_channel     (chunk_channel),
    .chunk_count       (chunk_count),
    .chunk_bits        (chunk_bits),
    .chunk_marker_kind (chunk_marker_kind),
    .chunk_marker_pos  (chunk_marker_pos),
    .chunk_marker_time (chunk_marker_time),
    .chunk_restart     (chunk_restart),
    .chunk_setting     (chunk_setting),
    .frame_valid       (frame_valid),
    .frame_ready       (frame_ready),
    .frame_channel     (frame_channel),
    .frame_protocol    (frame_protocol),
    .frame_count       (frame_count),
    .frame_error       (frame_error),
    .frame_time        (frame_time),
    .frame_bytes       (frame_bytes),
    .frame_ended       (frame_ended),
    .frame_errored     (frame_errored)
  );

  packet_writer u_writer (
    .clk_core       (clk_core),
    .core_rst_n     (core_rst_n),
    .scan_en        (1'b0),
    .frame_valid    (frame_valid),
    .frame_ready    (frame_ready),
    .frame_channel  (frame_channel),
    .frame_protocol (frame_protocol),
    .frame_count    (frame_count),
    .frame_error    (frame_error),
    .frame_time     (frame_time),
    .frame_bytes    (frame_bytes),
    .pkt_tdata      (pkt_tdata),
    .pkt_tlast      (pkt_tlast),
    .pkt_tvalid     (pkt_tvalid),
    .pkt_tready     (pkt_tready)
  );

  // STIMULUS AND EXPECTATION QUEUES
  typedef struct packed {
    bit        marker;
    bit [1:0]  kind;
    bit        value;
    bit [39:0] stamp;
  } event_t;

  typedef struct packed {
    bit         restart;
    bit [4:0]   count;
    bit [15:0]  bits;
    bit [5:0]   kind;
    bit [14:0]  pos;
    bit [119:0] stamp;
  } chunk_t;

  typedef struct packed {
    bit [2:0]   protocol;
    bit [4:0]   count;
    bit [2:0]   error;
    bit [39:0]  stamp;
    bit [127:0] bytes;
  } frame_t;

  event_t events [8][$];
  chunk_t chunks [8][$];
  frame_t expected [8][$];
  int     expected_total [8];
  int     ended_total [8];
  int     errored_expected [8];
  int     errored_total [8];
  int     errors = 0;
  int     frames_checked = 0;
  longint cycle = 0;
  bit [39:0] stamp_next = 40'h12_3456_7000;

  longint accept_cycle = 0;

  always @(posedge clk_core) begin
    cycle <= cycle + 1;
  end

  function automatic bit [39:0] next_stamp();
    stamp_next = stamp_next + 40'd1000 + 40'($urandom_range(0, 999));
    return stamp_next;
  endfunction

  task automatic put_bit(int ch, bit value);
    event_t e;
    e = '{marker: 1'b0, kind: 2'd0, value: value, stamp: 40'd0};
    events[ch].push_back(e);
  endtask

  task automatic put_marker(int ch, bit [1:0] kind, bit [39:0] stamp);
    event_t e;
    e = '{marker: 1'b1, kind: kind, value: 1'b0, stamp: stamp};
    events[ch].push_back(e);
  endtask

  task automatic expect_frame(int ch, bit [2:0] protocol, int count, bit [2:0] error,
                              bit [39:0] stamp, bit [127:0] bytes);
    frame_t f;
    f.protocol = protocol;
    f.count    = 5'(count);
    f.error    = error;
    f.stamp    = stamp;
    f.bytes    = bytes;
    expected[ch].push_back(f);
    expected_total[ch]++;
    if (error != OK) begin
      errored_expected[ch]++;
    end
  endtask

  // UART
  task automatic uart_char(int ch, int data_bits, int parity, int stops, bit [7:0] value,
                           bit bad_parity, bit bad_stop);
    bit [39:0] stamp;
    bit        p;
    bit [7:0]  data;
    bit [2:0]  error;
    stamp = next_stamp();
    data  = value & 8'((1 << data_bits) - 1);
    put_marker(ch, START, stamp);
    put_bit(ch, 1'b0);
    for (int i = 0; i < data_bits; i++) begin
      put_bit(ch, data[i]);
    end
    p = ^data;
    if (parity == 2) begin
      p = !p;
    end
    if (parity != 0) begin
      put_bit(ch, p ^ bad_parity);
    end
    for (int i = 0; i < stops; i++) begin
      put_bit(ch, !(bad_stop && i == stops - 1));
    end
    error = bad_stop ? FRAMING : (bad_parity && parity != 0) ? CHECK : OK;
    expect_frame(ch, 3'd1, 1, error, stamp, {120'd0, data});
  endtask

  task automatic uart_truncated(int ch, int bits_sent);
    bit [39:0] stamp;
    stamp = next_stamp();
    put_marker(ch, START, stamp);
    put_bit(ch, 1'b0);
    for (int i = 1; i < bits_sent; i++) begin
      put_bit(ch, 1'b1);
    end
    put_marker(ch, IDLE, 40'd0);
    expect_frame(ch, 3'd1, 0, TRUNCATED, stamp, '0);
  endtask

  // SPI
  task automatic spi_frame(int ch, int bytes_sent, int extra_bits, bit [1:0] closing);
    bit [39:0]  stamp;
    bit [127:0] kept;
    bit [7:0]   value;
    bit [2:0]   error;
    int         count;
    stamp = next_stamp();
    kept  = '0;
    put_marker(ch, START, stamp);
    for (int n = 0; n < bytes_sent; n++) begin
      value = 8'($urandom);
      if (n < 16) begin
        kept[8*n +: 8] = value;
      end
      for (int i = 7; i >= 0; i--) begin
        put_bit(ch, value[i]);
      end
    end
    for (int i = 0; i < extra_bits; i++) begin
      put_bit(ch, 1'($urandom));
    end
    put_marker(ch, closing, 40'd0);
    count = bytes_sent > 16 ? 16 : bytes_sent;
    if (bytes_sent > 16) begin
      error = OVERLONG;
    end else if (extra_bits != 0 || closing == IDLE) begin
      error = TRUNCATED;
    end else begin
      error = OK;
    end
    expect_frame(ch, 3'd2, count, error, stamp, kept);
  endtask

  // I2C, where a closing START is left to the frame that follows
  task automatic i2c_frame(int ch, int bytes_sent, bit first_nack, int extra_bits, bit [1:0] closing);
    bit [39:0]  stamp;
    bit [127:0] kept;
    bit [7:0]   value;
    bit [2:0]   error;
    bit         truncated;
    stamp = next_stamp();
    kept  = '0;
    put_marker(ch, START, stamp);
    for (int n = 0; n < bytes_sent; n++) begin
      value = 8'($urandom);
      if (n < 16) begin
        kept[8*n +: 8] = value;
      end
      for (int i = 7; i >= 0; i--) begin
        put_bit(ch, value[i]);
      end
      put_bit(ch, n == 0 ? first_nack : 1'b0);
    end
    for (int i = 0; i < extra_bits; i++) begin
      put_bit(ch, 1'($urandom));
    end
    if (closing != START) begin
      put_marker(ch, closing, 40'd0);
    end
    truncated = extra_bits != 0 || closing == IDLE;
    if (truncated) begin
      error = TRUNCATED;
    end else if (first_nack && bytes_sent > 0) begin
      error = NACK;
    end else if (bytes_sent > 16) begin
      error = OVERLONG;
    end else begin
      error = OK;
    end
    expect_frame(ch, 3'd3, bytes_sent > 16 ? 16 : bytes_sent, error, stamp, kept);
  endtask

  // CAN
  localparam int CAN_CLEAN     = 0;
  localparam int CAN_CRC       = 1;
  localparam int CAN_STUFF     = 2;
  localparam int CAN_TRUNCATE  = 3;
  localparam int CAN_NACK      = 4;
  localparam int CAN_FORM      = 5;   // ACK delimiter dominant
  localparam int CAN_RESTART   = 6;   // cut short by the next start of frame
  localparam int CAN_FORM_CRC  = 7;   // CRC delimiter dominant
  localparam int CAN_CRC_NACK  = 8;
  localparam int CAN_NACK_FORM = 9;   // the frame ends on its ACK slot
  localparam int CAN_EOF_LOW   = 10;  // third end-of-frame bit dominant
  localparam int CAN_CRC_FORM  = 11;  // a form error wins over the CRC error
  localparam int CAN_CRC_CUT   = 12;  // cut short in the ACK slot after a CRC error
  localparam int CAN_EOF_LAST  = 13;  // seventh end-of-frame bit dominant
  localparam int CAN_NACK_FLAG = 14;  // error flag from the ACK delimiter on
  localparam int CAN_CRC_EOF   = 15;  // error flag from the first end-of-frame bit
  localparam int CAN_EOF_CUT   = 16;  // cut short after the fifth end-of-frame bit

  function automatic bit [14:0] can_crc(bit stream [$]);
    bit [14:0] crc;
    bit        feedback;
    crc = '0;
    foreach (stream[i]) begin
      feedback = stream[i] ^ crc[14];
      crc      = {crc[13:0], 1'b0};
      if (feedback) begin
        crc = crc ^ 15'h4599;
      end
    end
    return crc;
  endfunction

  // Builds the destuffed bits up to the end of the data field.
  task automatic can_fields(bit ext, bit [28:0] id, bit rtr, bit [3:0] dlc, bit [63:0] data,
                            ref bit stream [$]);
    int data_count;
    stream.delete();
    stream.push_back(1'b0);
    if (ext) begin
      for (int i = 28; i >= 18; i--) begin
        stream.push_back(id[i]);
      end
      stream.push_back(1'b1);
      stream.push_back(1'b1);
      for (int i = 17; i >= 0; i--) begin
        stream.push_back(id[i]);
      end
      stream.push_back(rtr);
      stream.push_back(1'b0);
      stream.push_back(1'b0);
    end else begin
      for (int i = 10; i >= 0; i--) begin
        stream.push_back(id[i]);
      end
      stream.push_back(rtr);
      stream.push_back(1'b0);
      stream.push_back(1'b0);
    end
    for (int i = 3; i >= 0; i--) begin
      stream.push_back(dlc[i]);
    end
    data_count = rtr ? 0 : (dlc > 8 ? 8 : int'(dlc));
    for (int n = 0; n < data_count; n++) begin
      for (int i = 7; i >= 0; i--) begin
        stream.push_back(data[8*n+i]);
      end
    end
  endtask

  function automatic int can_count(bit ext, bit rtr, bit [3:0] dlc, int seen);
    int base;
    int data_count;
    base       = ext ? 39 : 19;
    data_count = rtr ? 0 : (dlc > 8 ? 8 : int'(dlc));
    if (seen < base) begin
      return 0;
    end
    return (ext ? 5 : 3) + ((seen - base) / 8 > data_count ? data_count : (seen - base) / 8);
  endfunction

  int can_tail = 11;   // bits sent after the ACK slot

  task automatic can_frame(int ch, bit ext, bit [28:0] id, bit rtr, bit [3:0] dlc,
                           bit [63:0] data, int fault, int fault_at, bit [14:0] known_crc,
                           bit use_known);
    bit        stream [$];
    bit        raw [$];
    int        seen_at [$];
    bit [14:0] crc;
    bit [39:0] stamp;
    bit [127:0] bytes;
    bit [2:0]  error;
    int        count;
    int        data_count;
    int        run;
    bit        last;
    int        stuffs_seen;
    int        cut;
    int        header;
    bit        bit_flip;
    bit        no_ack;
    bit        form_ack;
    bit        flag;
    int        flag_from;

    can_fields(ext, id, rtr, dlc, data, stream);
    crc = can_crc(stream);
    if (use_known && crc != known_crc) begin
      $display("FAIL: CAN CRC of the reference frame is %h, expected %h", crc, known_crc);
      errors++;
    end
    bit_flip   = fault == CAN_CRC || fault == CAN_CRC_NACK || fault == CAN_CRC_FORM || fault == CAN_CRC_CUT
              || fault == CAN_CRC_EOF;
    no_ack     = fault == CAN_NACK || fault == CAN_CRC_NACK || fault == CAN_NACK_FORM || fault == CAN_NACK_FLAG;
    form_ack   = fault == CAN_FORM || fault == CAN_NACK_FORM || fault == CAN_CRC_FORM;
    flag       = fault == CAN_NACK_FLAG || fault == CAN_CRC_EOF;
    flag_from  = fault == CAN_CRC_EOF ? 1 : 0;
    if (bit_flip) begin
      stream[fault_at] = !stream[fault_at];
      data[8*((fault_at - (ext ? 39 : 19)) / 8) + 7 - (fault_at - (ext ? 39 : 19)) % 8] =
        stream[fault_at];
    end
    for (int i = 14; i >= 0; i--) begin
      stream.push_back(crc[i]);
    end

    // stuffing, with the destuffed count in front of every raw bit
    run  = 0;
    last = 1'b0;
    foreach (stream[i]) begin
      raw.push_back(stream[i]);
      seen_at.push_back(i);
      if (i > 0 && stream[i] == last) begin
        run++;
      end else begin
        run = 1;
      end
      last = stream[i];
      if (run == 5) begin
        raw.push_back(!last);
        seen_at.push_back(-(i + 1));
        last = !last;
        run  = 1;
      end
    end
    raw.push_back(fault != CAN_FORM_CRC);
    seen_at.push_back(stream.size());
    raw.push_back(no_ack);
    seen_at.push_back(stream.size() + 1);
    for (int i = 0; i < can_tail; i++) begin
      raw.push_back(!((form_ack && i == 0) || (fault == CAN_EOF_LOW && i == 3)
                      || (fault == CAN_EOF_LAST && i == 7)
                      || (flag && i >= flag_from && i < flag_from + 6)));
      seen_at.push_back(stream.size() + 2 + i);
    end

    data_count = rtr ? 0 : (dlc > 8 ? 8 : int'(dlc));
    header     = ext ? 5 : 3;
    bytes      = '0;
    bytes[7:0] = {ext, rtr, 2'b00, dlc};
    if (ext) begin
      bytes[15:8]  = {3'b000, id[28:24]};
      bytes[23:16] = id[23:16];
      bytes[31:24] = id[15:8];
      bytes[39:32] = id[7:0];
    end else begin
      bytes[15:8]  = {5'b00000, id[10:8]};
      bytes[23:16] = id[7:0];
    end
    for (int n = 0; n < data_count; n++) begin
      bytes[8*(header+n) +: 8] = data[8*n +: 8];
    end
    count = header + data_count;
    error = OK;
    cut   = raw.size();

    if (fault == CAN_TRUNCATE || fault == CAN_RESTART || fault == CAN_CRC_CUT || fault == CAN_EOF_CUT) begin
      if (fault_at < 0 || fault == CAN_CRC_CUT) begin
        fault_at = stream.size() + 1;
      end
      if (fault == CAN_EOF_CUT) begin
        fault_at = stream.size() + 8;
      end
      foreach (raw[i]) begin
        if (seen_at[i] == fault_at) begin
          cut = i;
          break;
        end
      end
      count = can_count(ext, rtr, dlc, fault_at);
      error = TRUNCATED;
    end else if (fault == CAN_STUFF) begin
      // the fault_at-th stuff bit repeats the five bits before it
      stuffs_seen = 0;
      foreach (raw[i]) begin
        if (seen_at[i] < 0) begin
          if (stuffs_seen == fault_at) begin
            raw[i] = !raw[i];
            count  = can_count(ext, rtr, dlc, -seen_at[i]);
            break;
          end
          stuffs_seen++;
        end
      end
      error = STUFF;
    end else if (fault == CAN_FORM_CRC || (!no_ack && (form_ack || fault == CAN_EOF_LOW
                                                        || fault == CAN_EOF_LAST || flag))) begin
      error = FRAMING;
    end else if (bit_flip) begin
      error = CHECK;
    end else if (no_ack) begin
      error = NACK;
    end
    for (int n = count; n < 16; n++) begin
      bytes[8*n +: 8] = 8'd0;
    end

    stamp = next_stamp();
    put_marker(ch, START, stamp);
    for (int i = 0; i < cut; i++) begin
      put_bit(ch, raw[i]);
    end
    if (fault == CAN_TRUNCATE || fault == CAN_CRC_CUT || fault == CAN_EOF_CUT) begin
      put_marker(ch, IDLE, 40'd0);
    end
    expect_frame(ch, 3'd4, count, error, stamp, bytes);
  endtask

  // CHUNKING
  task automatic make_chunks(int ch, int fixed_size);
    chunk_t c;
    int     limit;
    int     markers;
    bit     open;
    open    = 1'b0;
    markers = 0;
    limit   = 16;
    c       = '0;
    while (events[ch].size() != 0) begin
      event_t e;
      e = events[ch].pop_front();
      if (!open) begin
        c       = '0;
        markers = 0;
        limit   = fixed_size != 0 ? fixed_size : $urandom_range(1, 16);
        open    = 1'b1;
      end
      if (e.marker) begin
        if (markers == 3) begin
          chunks[ch].push_back(c);
          c       = '0;
          markers = 0;
          limit   = fixed_size != 0 ? fixed_size : $urandom_range(1, 16);
        end
        c.kind[2*markers +: 2]   = e.kind;
        c.pos[5*markers +: 5]    = c.count;
        c.stamp[40*markers +: 40] = e.stamp;
        markers++;
      end else begin
        if (int'(c.count) == limit) begin
          chunks[ch].push_back(c);
          c       = '0;
          markers = 0;
          limit   = fixed_size != 0 ? fixed_size : $urandom_range(1, 16);
        end
        c.bits[c.count] = e.value;
        c.count++;
      end
    end
    if (open) begin
      chunks[ch].push_back(c);
    end
  endtask

  // DRIVER
  int  gap_percent = 10;
  bit  driving = 1'b0;

  function automatic bit chunks_left();
    for (int ch = 0; ch < 8; ch++) begin
      if (chunks[ch].size() != 0) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // Bit recovery restarts every channel at its first slot load after reset, so the first
  // chunk of each channel carries the restart flag that loads the decoder's settings.
  bit [7:0] flagged = 8'd0;

  // Inputs change and outputs are sampled at the falling edge, clear of the gated clocks.
  task automatic send_chunk(int ch, chunk_t c);
    if (!flagged[ch]) begin
      c.restart = 1'b1;
      flagged[ch] = 1'b1;
    end
    chunk_valid       = 1'b1;
    chunk_channel     = 3'(ch);
    chunk_count       = c.count;
    chunk_bits        = c.bits;
    chunk_marker_kind = c.kind;
    chunk_marker_pos  = c.pos;
    chunk_marker_time = c.stamp;
    chunk_restart     = c.restart;
    // every chunk brings the channel's current setting, which only a flagged one may load
    chunk_setting     = {taken_control[ch][16:12], taken_control[ch][2:0]};
    #1;
    while (!chunk_ready) begin
      @(negedge clk_core);
      #1;
    end
    accept_cycle = cycle;
    @(negedge clk_core);
    chunk_valid = 1'b0;
  endtask

  task automatic drive_chunks();
    int ch;
    driving = 1'b1;
    @(negedge clk_core);
    while (chunks_left()) begin
      if ($urandom_range(0, 99) < gap_percent) begin
        @(negedge clk_core);
        continue;
      end
      do begin
        ch = $urandom_range(0, 7);
      end while (chunks[ch].size() == 0);
      send_chunk(ch, chunks[ch].pop_front());
    end
    driving = 1'b0;
  endtask

  // MONITOR
  int          ready_percent = 100;
  logic [31:0] words [$];
  longint      first_word_cycle = -1;

  always @(negedge clk_core) begin
    pkt_tready = $urandom_range(0, 99) < ready_percent;
  end

  function automatic int word_count(int count);
    return count <= 1 ? 2 : 2 + (count + 2) / 4;
  endfunction

  task automatic check_frame();
    frame_t       f;
    int           ch;
    bit [135:0]   payload;
    logic [31:0]  want;
    ch = int'(words[0][29:27]);
    if (words[0][31:30] != 2'b00) begin
      $display("FAIL: channel field %h out of range", words[0][31:27]);
      errors++;
      return;
    end
    if (expected[ch].size() == 0) begin
      $display("FAIL: unexpected frame on channel %0d: %h", ch, words[0]);
      errors++;
      return;
    end
    f = expected[ch].pop_front();
    if (words.size() != word_count(int'(f.count))) begin
      $display("FAIL: channel %0d frame has %0d words, expected %0d", ch, words.size(),
               word_count(int'(f.count)));
      errors++;
    end
    payload = {8'd0, f.bytes};
    for (int w = 0; w < words.size(); w++) begin
      if (w == 0) begin
        want = {2'b00, 3'(ch), f.protocol, f.count, f.error, f.bytes[7:0], f.stamp[39:32]};
      end else if (w == 1) begin
        want = f.stamp[31:0];
      end else begin
        want = payload[8 + 32*(w-2) +: 32];
      end
      if (words[w] !== want) begin
        $display("FAIL: channel %0d word %0d is %h, expected %h (protocol %0d count %0d error %0d)",
                 ch, w, words[w], want, f.protocol, f.count, f.error);
        errors++;
      end
    end
    frames_checked++;
  endtask

  always @(negedge clk_core) begin
    #2;
    if (core_rst_n && pkt_tvalid && first_word_cycle < 0) begin
      first_word_cycle = cycle;
    end
    if (u_writer.used > 10'd512) begin
      $display("FAIL: packet buffer overfilled to %0d words", u_writer.used);
      errors++;
    end
    if (core_rst_n && pkt_tvalid && pkt_tready) begin
      words.push_back(pkt_tdata);
      if (pkt_tlast) begin
        check_frame();
        words.delete();
      end else if (words.size() >= 6) begin
        $display("FAIL: frame longer than six words");
        errors++;
        words.delete();
      end
    end
    for (int ch = 0; ch < 8; ch++) begin
      ended_total[ch]   += int'(frame_ended[ch]);
      errored_total[ch] += int'(frame_errored[ch]);
    end
  end

  // CHANNEL SETTINGS
  function automatic bit [17:0] uart_control(int data_bits, int parity, int stops);
    return {1'b0, stops == 2, 2'(parity), 2'(data_bits - 5), 12'h001};
  endfunction

  task automatic build_traffic(int round);
    bit [63:0] data;
    // UART 8N1 and a character cut by idle
    uart_char(0, 8, 0, 1, 8'h55, 0, 0);
    uart_char(0, 8, 0, 1, 8'hA3, 0, 0);
    uart_truncated(0, 5);
    uart_char(0, 8, 0, 1, 8'h00, 0, 0);
    uart_char(0, 8, 0, 1, 8'hFF, 0, 0);
    // UART 7E1 with a parity error
    uart_char(1, 7, 1, 1, 8'h35, 0, 0);
    uart_char(1, 7, 1, 1, 8'h41, 1, 0);
    uart_char(1, 7, 1, 1, 8'h7E, 0, 0);
    // UART 8N2 with a framing error
    uart_char(2, 8, 0, 2, 8'h3C, 0, 0);
    uart_char(2, 8, 0, 2, 8'h81, 0, 1);
    uart_char(2, 8, 0, 2, 8'h99, 1, 0);
    // UART 5N1, several characters in one 16-bit chunk
    for (int i = 0; i < 9; i++) begin
      uart_char(3, 5, 0, 1, 8'($urandom), 0, 0);
    end
    // CAN
    can_frame(4, 0, 29'h123, 0, 4'd2, 64'h2211, CAN_CLEAN, 0, 15'h04B7, 1);
    can_frame(4, 1, 29'h1ABC_DE12, 0, 4'd8, 64'h8877_6655_4433_2211, CAN_CLEAN, 0, 0, 0);
    can_frame(4, 0, 29'h7FF, 0, 4'd3, 64'h00_0000, CAN_CRC, 21, 0, 0);
    can_frame(4, 0, 29'h000, 0, 4'd1, 64'hFF, CAN_STUFF, 0, 0, 0);
    can_frame(4, 1, 29'h0000_00F0, 0, 4'd4, 64'h0F0F_0000, CAN_STUFF, 3, 0, 0);
    can_frame(4, 0, 29'h555, 0, 4'd4, 64'hDEAD_BEEF, CAN_TRUNCATE, 35, 0, 0);
    can_frame(4, 0, 29'h2AA, 0, 4'd1, 64'h5A, CAN_TRUNCATE, 10, 0, 0);
    can_frame(4, 1, 29'h0ABC_0123, 0, 4'd6, 64'h6655_4433_2211, CAN_RESTART, 70, 0, 0);
    can_frame(4, 0, 29'h321, 0, 4'd1, 64'hC3, CAN_NACK, 0, 0, 0);
    can_frame(4, 1, 29'h1555_5555, 1, 4'd8, 64'h0, CAN_CLEAN, 0, 0, 0);
    can_frame(4, 0, 29'h0F0, 0, 4'd2, 64'h0000, CAN_FORM, 0, 0, 0);
    can_frame(4, 0, 29'h0F1, 0, 4'd1, 64'h80, CAN_FORM_CRC, 0, 0, 0);
    can_frame(4, 1, 29'h00F1_0F00, 0, 4'd3, 64'h12_3456, CAN_CRC_NACK, 45, 0, 0);
    can_frame(4, 0, 29'h3F1, 0, 4'd0, 64'h0, CAN_NACK_FORM, 0, 0, 0);
    can_frame(4, 0, 29'h4F1, 0, 4'd2, 64'hAAAA, CAN_EOF_LOW, 0, 0, 0);
    can_frame(4, 0, 29'h5F1, 0, 4'd2, 64'h5555, CAN_TRUNCATE, -1, 0, 0);
    can_frame(4, 0, 29'h6F1, 0, 4'd2, 64'h5555, CAN_CRC_FORM, 20, 0, 0);
    can_frame(4, 1, 29'h06F1_0000, 0, 4'd1, 64'h01, CAN_CRC_CUT, 40, 0, 0);
    can_frame(4, 1, 29'h0000_0000, 0, 4'd8, 64'h0, CAN_CLEAN, 0, 0, 0);
    can_frame(4, 0, 29'h1E1, 0, 4'd1, 64'h44, CAN_EOF_LAST, 0, 0, 0);
    can_frame(4, 0, 29'h2C1, 0, 4'd1, 64'h77, CAN_NACK_FLAG, 0, 0, 0);
    can_frame(4, 1, 29'h0C3_0C3C, 0, 4'd2, 64'h4321, CAN_CRC_EOF, 40, 0, 0);
    can_frame(4, 0, 29'h2F0, 0, 4'd5, 64'h55_4433_2211, CAN_EOF_CUT, 0, 0, 0);
    can_frame(4, 0, 29'h7FF, 0, 4'd8, 64'hFFFF_FFFF_FFFF_FFFF, CAN_CLEAN, 0, 0, 0);
    for (int i = 0; i < 60; i++) begin
      data = {$urandom, $urandom};
      if (i % 4 == 0) begin
        data = 64'h0;
      end
      can_frame(7, 1'($urandom), 29'($urandom), 1'($urandom_range(0, 5) == 0),
                4'($urandom_range(0, 15)), data, CAN_CLEAN, 0, 0, 0);
    end
    // SPI, with a long frame followed by a short one
    spi_frame(5, 3, 0, STOP);
    spi_frame(5, 2, 4, STOP);
    spi_frame(5, 17, 0, STOP);
    spi_frame(5, 12, 0, STOP);
    spi_frame(5, 2, 0, STOP);
    spi_frame(5, 8, 0, STOP);
    spi_frame(5, 9, 3, IDLE);
    spi_frame(5, 1, 0, STOP);
    // I2C
    i2c_frame(6, 2, 1, 0, STOP);
    i2c_frame(6, 2, 0, 0, START);
    i2c_frame(6, 1, 0, 0, STOP);
    i2c_frame(6, 16, 0, 0, STOP);
    i2c_frame(6, 0, 0, 0, STOP);
    i2c_frame(6, 3, 1, 4, STOP);
    i2c_frame(6, 18, 0, 0, STOP);
    i2c_frame(6, 17, 0, 5, STOP);
    i2c_frame(6, 1, 0, 0, STOP);
    for (int ch = 0; ch < 8; ch++) begin
      make_chunks(ch, (ch == 3 || round == 2) ? 16 : 0);
    end
  endtask

  // Frames of channels 0 and 4 run back to back, and a restart chunk follows the chunk
  // that holds the start of an open frame, or a chunk boundary between frames. The
  // frames complete before it must all come out, the open one never, and the frames
  // after it as after reset. Channels 1 and 6 carry traffic of their own beside them.
  task automatic restart_traffic(bit others, bit between);
    int first [8];
    int kept;
    for (int i = 0; i < 6; i++) begin
      uart_char(0, 8, 0, 1, 8'($urandom), 0, 0);
    end
    can_frame(4, 0, 29'h123, 0, 4'd2, 64'h2211, CAN_CLEAN, 0, 15'h04B7, 1);
    can_frame(4, 1, 29'h0ABC_0123, 0, 4'd6, 64'h6655_4433_2211, CAN_CLEAN, 0, 0, 0);
    if (!between) begin
      uart_char(0, 8, 0, 1, 8'h00, 0, 0);
      void'(expected[0].pop_back());
      expected_total[0]--;
      kept = events[0].size() - 5;
      while (events[0].size() > kept) begin
        void'(events[0].pop_back());
      end
      can_frame(4, 0, 29'h555, 0, 4'd4, 64'hDEAD_BEEF, CAN_CLEAN, 0, 0, 0);
      void'(expected[4].pop_back());
      expected_total[4]--;
      kept = events[4].size() - 40;
      while (events[4].size() > kept) begin
        void'(events[4].pop_back());
      end
    end
    make_chunks(0, 0);
    make_chunks(4, 0);
    first[0] = chunks[0].size();
    first[4] = chunks[4].size();
    for (int i = 0; i < 5; i++) begin
      uart_char(0, 8, 0, 1, 8'($urandom), 0, 0);
    end
    can_frame(4, 0, 29'h123, 0, 4'd2, 64'h2211, CAN_CLEAN, 0, 15'h04B7, 1);
    can_frame(4, 0, 29'h7FF, 0, 4'd3, 64'h00_0000, CAN_CRC, 21, 0, 0);
    make_chunks(0, 0);
    make_chunks(4, 0);
    chunks[0][first[0]].restart = 1'b1;
    chunks[4][first[4]].restart = 1'b1;
    if (others) begin
      uart_char(1, 7, 1, 1, 8'h35, 0, 0);
      uart_char(1, 7, 1, 1, 8'h41, 1, 0);
      i2c_frame(6, 2, 1, 0, STOP);
      i2c_frame(6, 3, 0, 0, STOP);
      make_chunks(1, 0);
      make_chunks(6, 0);
    end
  endtask

  task automatic wait_drained(int limit);
    int waited;
    waited = 0;
    while (waited < limit) begin
      bit pending;
      pending = driving || words.size() != 0;
      for (int ch = 0; ch < 8; ch++) begin
        if (expected[ch].size() != 0) begin
          pending = 1'b1;
        end
      end
      if (!pending) begin
        break;
      end
      @(posedge clk_core);
      waited++;
    end
    repeat (20) @(posedge clk_core);
  endtask

  // LATENCY
  task automatic measure_latency(string name, int ch);
    longint accepted;
    chunk_t c;
    first_word_cycle = -1;
    @(negedge clk_core);
    while (chunks[ch].size() != 0) begin
      send_chunk(ch, chunks[ch].pop_front());
    end
    wait_drained(200);
    accepted = accept_cycle;
    $display("latency %s: first packet word valid %0d cycles after the cycle that accepted the last chunk",
             name, first_word_cycle - accepted);
    if (first_word_cycle - accepted > 6) begin
      $display("FAIL: latency above six cycles");
      errors++;
    end
  endtask

  // SEQUENCE
  initial begin
    chunk_valid       = 1'b0;
    chunk_channel     = '0;
    chunk_count       = '0;
    chunk_bits        = '0;
    chunk_marker_kind = '0;
    chunk_marker_pos  = '0;
    chunk_marker_time = '0;
    chunk_restart     = 1'b0;
    chunk_setting     = '0;
    drop_open_frames  = 1'b0;
    taken_control[0] = uart_control(8, 0, 1);
    taken_control[1] = uart_control(7, 1, 1);
    taken_control[2] = uart_control(8, 0, 2);
    taken_control[3] = uart_control(5, 0, 1);
    taken_control[4] = 18'd4;
    taken_control[5] = 18'd2;
    taken_control[6] = 18'd3;
    taken_control[7] = 18'd4;
    // a falling edge clears the flops behind gated clocks too
    #1;
    core_rst_n = 1'b0;
    repeat (5) @(negedge clk_core);
    core_rst_n = 1'b1;
    repeat (5) @(posedge clk_core);

    uart_char(0, 8, 0, 1, 8'h5A, 0, 0);
    make_chunks(0, 16);
    measure_latency("UART character", 0);
    spi_frame(5, 12, 0, STOP);
    make_chunks(5, 16);
    measure_latency("SPI 12 bytes", 5);

    // the last chunk ends on the last end-of-frame bit
    can_tail = 8;
    can_frame(4, 0, 29'h123, 0, 4'd2, 64'h2211, CAN_CLEAN, 0, 15'h04B7, 1);
    can_tail = 11;
    make_chunks(4, 16);
    measure_latency("CAN standard frame", 4);

    // dropping open frames keeps the frames already complete
    spi_frame(5, 2, 0, STOP);
    spi_frame(6, 3, 0, STOP);
    void'(expected[6].pop_back());
    expected_total[6]--;
    make_chunks(5, 16);
    make_chunks(6, 16);
    void'(chunks[6].pop_back());
    drive_chunks();
    repeat (2) @(negedge clk_core);
    drop_open_frames = 1'b1;
    repeat (3) @(negedge clk_core);
    drop_open_frames = 1'b0;
    i2c_frame(6, 1, 0, 0, STOP);
    make_chunks(6, 16);
    drive_chunks();
    wait_drained(500);

    // a restarted channel drops its open frame
    spi_frame(5, 4, 0, STOP);
    void'(expected[5].pop_back());
    expected_total[5]--;
    make_chunks(5, 16);
    begin
      chunk_t c;
      c = chunks[5].pop_front();
      c.kind = 6'd1;
      c.count = 5'd16;
      chunks[5].delete();
      chunks[5].push_back(c);
    end
    spi_frame(5, 1, 0, STOP);
    make_chunks(5, 16);
    chunks[5][1].restart = 1'b1;
    drive_chunks();
    wait_drained(500);

    // Chunks framed before a restart keep the setting they were framed with, although
    // the setting sent with the chunks changes ahead of them: channel 2 goes from
    // 8N2 to 7E1, and the chunk with the flag brings the new setting. The first
    // character loads the channel's setting.
    uart_char(2, 8, 0, 2, 8'h3C, 0, 0);
    make_chunks(2, 0);
    drive_chunks();
    wait_drained(500);
    for (int i = 0; i < 3; i++) begin
      uart_char(2, 8, 0, 2, 8'($urandom), 0, 0);
    end
    uart_char(2, 8, 0, 2, 8'h0E, 0, 0);
    make_chunks(2, 0);
    taken_control[2] = uart_control(7, 1, 1);
    drive_chunks();
    wait_drained(500);
    begin
      int first;
      first = chunks[2].size();
      uart_char(2, 7, 1, 1, 8'h35, 0, 0);
      uart_char(2, 7, 1, 1, 8'h41, 1, 0);
      uart_char(2, 7, 1, 1, 8'h6B, 0, 0);
      make_chunks(2, 0);
      chunks[2][first].restart = 1'b1;
    end
    drive_chunks();
    wait_drained(500);
    taken_control[2] = uart_control(8, 0, 2);
    uart_char(2, 8, 0, 2, 8'hEB, 0, 0);
    make_chunks(2, 0);
    chunks[2][0].restart = 1'b1;
    drive_chunks();
    wait_drained(500);

    // RESTART IN BACK-TO-BACK TRAFFIC
    gap_percent = 0;
    for (int run = 0; run < 4; run++) begin
      restart_traffic(run >= 2, run % 2 == 1);
      drive_chunks();
      wait_drained(5000);
    end
    gap_percent = 10;

    for (int round = 0; round < ROUNDS; round++) begin
      ready_percent = round == 1 ? 40 : 100;
      gap_percent   = round == 1 ? 30 : 5;
      build_traffic(round);
      drive_chunks();
      wait_drained(20000);
    end

    // the packet stream stalls until the buffer is full and the framer has stopped
    ready_percent = 0;
    gap_percent   = 0;
    build_traffic(0);
    build_traffic(1);
    fork
      drive_chunks();
    join_none
    while (u_writer.used < 10'd500) begin
      @(negedge clk_core);
    end
    repeat (200) @(negedge clk_core);
    $display("buffer held %0d words, chunk input %s", u_writer.used,
             chunk_ready ? "open" : "stalled");
    if (chunk_ready || !driving) begin
      $display("FAIL: the framer did not stall behind a full packet buffer");
      errors++;
    end
    ready_percent = 100;
    wait (!driving);
    wait_drained(20000);

    for (int ch = 0; ch < 8; ch++) begin
      if (expected[ch].size() != 0) begin
        $display("FAIL: channel %0d still expects %0d frames", ch, expected[ch].size());
        errors++;
      end
      if (ended_total[ch] != expected_total[ch]) begin
        $display("FAIL: channel %0d ended pulses %0d, frames %0d", ch, ended_total[ch],
                 expected_total[ch]);
        errors++;
      end
      if (errored_total[ch] != errored_expected[ch]) begin
        $display("FAIL: channel %0d errored pulses %0d, expected %0d", ch, errored_total[ch],
                 errored_expected[ch]);
        errors++;
      end
    end
    $display("%0d frames checked, %0d errors", frames_checked, errors);
    if (errors == 0 && frames_checked > 0) begin
      $display("PASS");
    end else begin
      $fatal(1, "FAIL");
    end
    $finish;
  end

  initial begin
    #5000000;
    $fatal(1, "FAIL: timeout");
  end

endmodule
