// Decodes the bits of one frame that lie between two markers of a chunk.
module frame_segment (
  input  logic [2:0]  protocol,
  input  logic [17:0] control,
  input  logic [15:0] bits,           // bit i is the i-th bit in time, zero past the length
  input  logic [4:0]  length,
  input  logic [1:0]  closing,        // marker after the segment: 0 none, 1 START, 2 STOP, 3 IDLE

  input  logic        open_in,
  input  logic [3:0]  phase_in,
  input  logic [11:0] shift_in,
  input  logic [4:0]  count_in,
  input  logic        nack_in,
  input  logic [63:0] bytes_in,       // CAN: the identifier so far, until the header is known
  input  logic [6:0]  index_in,
  input  logic             continued,   // the frame began in an earlier chunk
  input  logic [15:0]      candidate,   // from the stuff scan, continued frames only
  input  logic [15:0]      repeats,
  input  logic [15:0][4:0] plain,
  input  logic [15:0]      scan_destuffed,
  input  logic [4:0]       scan_kept,
  input  logic             scan_failed,
  input  logic        ide_in,
  input  logic        rtr_in,
  input  logic [3:0]  dlc_in,
  input  logic [8:0]  zone_in,        // destuffed bits left in the stuffed part, signed

  output logic        open_out,
  output logic [3:0]  phase_out,
  output logic [11:0] shift_out,
  output logic [4:0]  count_out,
  output logic        nack_out,
  output logic [63:0] bytes_out,
  output logic [6:0]  index_out,
  output logic        ide_out,
  output logic        rtr_out,
  output logic [3:0]  dlc_out,
  output logic [8:0]  zone_out,

  output logic        ended,
  output logic [2:0]  error,          // for CAN, before the CRC verdict
  output logic        filled,         // byte 7 was written, fill_word holds bytes 0 to 7
  output logic [63:0] fill_word,

  output logic [15:0] crc_bits,       // destuffed bits in time order
  output logic [4:0]  crc_length,     // how many of them are CRC input or CRC field
  output logic        crc_closed      // the CRC field ends in this segment
);

  localparam logic [2:0] OK        = 3'd0;
  localparam logic [2:0] FRAMING   = 3'd1;
  localparam logic [2:0] CHECK     = 3'd2;
  localparam logic [2:0] STUFF     = 3'd3;
  localparam logic [2:0] TRUNCATED = 3'd4;
  localparam logic [2:0] OVERLONG  = 3'd5;
  localparam logic [2:0] NACK      = 3'd6;

  localparam logic [1:0] MARK_IDLE = 2'd3;

  function automatic logic [7:0] reverse8(input logic [7:0] value);
    for (int i = 0; i < 8; i++) begin
      reverse8[i] = value[7-i];
    end
  endfunction

  logic is_uart;
  logic is_spi;
  logic is_i2c;
  logic is_can;

  assign is_uart = protocol == 3'd1;
  assign is_spi  = protocol == 3'd2;
  assign is_i2c  = protocol == 3'd3;
  assign is_can  = protocol == 3'd4;

  logic closed_by_marker;

  assign closed_by_marker = closing != 2'd0;

  // UART CHARACTER
  logic [3:0]  data_bits;
  logic        parity_on;
  logic        parity_odd;
  logic [3:0]  char_length;
  logic [27:0] uart_stream;
  logic [5:0]  uart_total;
  logic        uart_done;
  logic [7:0]  uart_data;
  logic        uart_parity;
  logic        uart_stop_low;
  logic [2:0]  uart_error;

  assign data_bits   = 4'd5 + {2'b00, control[13:12]};
  assign parity_on   = control[15:14] == 2'd1 || control[15:14] == 2'd2;
  assign parity_odd  = control[15:14] == 2'd2;
  assign char_length = 4'd2 + data_bits + {3'b000, parity_on} + {3'b000, control[16]};
  assign uart_stream = {16'b0, shift_in} | ({12'b0, bits} << phase_in);
  assign uart_total  = {2'b00, phase_in} + {1'b0, length};
  assign uart_done   = open_in && uart_total >= {2'b00, char_length};

  always_comb begin
    uart_data = '0;
    for (int i = 0; i < 8; i++) begin
      if (i < data_bits) begin
        uart_data[i] = uart_stream[1+i];
      end
    end
    uart_parity   = uart_stream[1 + data_bits];
    uart_stop_low = !uart_stream[1 + data_bits + {3'b000, parity_on}];
    if (control[16] && !uart_stream[2 + data_bits + {3'b000, parity_on}]) begin
      uart_stop_low = 1'b1;
    end
    if (uart_stop_low) begin
      uart_error = FRAMING;
    end else if (parity_on && ((^uart_data) ^ uart_parity ^ parity_odd)) begin
      uart_error = CHECK;
    end else begin
      uart_error = OK;
    end
  end

  // SPI AND I2C GROUPS
  logic [3:0]  group;
  logic [24:0] group_stream;
  logic [4:0]  group_total;
  logic        group_one;
  logic        group_two;
  logic [7:0]  group_byte0;
  logic [7:0]  group_byte1;
  logic [4:0]  group_phase;
  logic [24:0] group_rest;
  logic        group_nack;

  assign group        = is_i2c ? 4'd9 : 4'd8;
  assign group_stream = {16'b0, shift_in[8:0]} | ({9'b0, bits} << phase_in);
  assign group_total  = {1'b0, phase_in} + length;
  assign group_one    = open_in && group_total >= {1'b0, group};
  assign group_two    = open_in && group_total >= {group, 1'b0};
  assign group_byte0  = reverse8(group_stream[7:0]);
  assign group_byte1  = is_i2c ? reverse8(group_stream[16:9]) : reverse8(group_stream[15:8]);
  assign group_nack   = is_i2c && group_one && count_in == 5'd0 && group_stream[8];

  always_comb begin
    if (group_two) begin
      group_phase = group_total - {group, 1'b0};
      group_rest  = group_stream >> {group, 1'b0};
    end else if (group_one) begin
      group_phase = group_total - {1'b0, group};
      group_rest  = group_stream >> group;
    end else begin
      group_phase = group_total;
      group_rest  = group_stream;
    end
  end

  // CAN DESTUFFING
  // The scan stage treated every candidate as a stuff bit. In the chunk where the CRC
  // field ends, the candidates after it are data again, and the bits from the CRC
  // delimiter on are read in raw order.
  logic [15:0] in_segment;
  logic        header_known_in;
  logic [15:0] in_zone;
  logic [15:0] past_zone;
  logic [15:0] stuff_error;
  logic [15:0] first_error;
  logic        zone_reached;
  logic [4:0]  zone_start;
  logic [4:0]  zone_behind;
  logic [4:0]  zone_kept;
  logic [4:0]  error_kept;
  logic [4:0]  kept;
  logic [6:0]  consumed;
  logic [15:0] destuffed;
  logic        stuff_failed;

  assign header_known_in = count_in != 5'd0;
  assign destuffed       = scan_destuffed;

  always_comb begin
    for (int i = 0; i < 16; i++) begin
      in_segment[i]  = i < length;
      in_zone[i]     = $signed({4'b0000, plain[i]}) <= $signed(zone_in);
      past_zone[i]   = continued && in_segment[i]
                     && $signed({4'b0000, plain[i]} + {8'd0, !candidate[i]}) > $signed(zone_in);
      stuff_error[i] = continued && candidate[i] && repeats[i] && in_zone[i];
    end
  end

  assign first_error  = stuff_error & ~(stuff_error - 16'd1);
  assign zone_reached = past_zone != 16'd0;
  assign zone_behind  = zone_in[8] ? 5'(-zone_in) : 5'd0;
  assign zone_kept    = zone_in[8] ? 5'd0 : zone_in[4:0];

  always_comb begin
    zone_start = 5'd0;
    error_kept = 5'd0;
    for (int i = 15; i >= 0; i--) begin
      if (past_zone[i]) begin
        zone_start = 5'(i);
      end
    end
    for (int i = 0; i < 16; i++) begin
      if (first_error[i]) begin
        error_kept = error_kept | plain[i];
      end
    end
  end

  always_comb begin
    if (!continued) begin
      stuff_failed = scan_failed;
      kept         = scan_kept;
    end else if (stuff_error != 16'd0) begin
      stuff_failed = 1'b1;
      kept         = error_kept;
    end else begin
      stuff_failed = 1'b0;
      kept         = zone_reached ? zone_kept : scan_kept;
    end
    consumed = zone_reached ? {2'b00, zone_kept} + {2'b00, length} - {2'b00, zone_start} : {2'b00, kept};
  end

  // CAN FIELDS
  // Header and data bits all lie before the CRC delimiter, where the scan stage's
  // compaction is exact, so they are read without waiting for the correction above.
  function automatic logic [1:0] pick(input int target, input logic [6:0] index,
                                      input logic [4:0] count, input logic [15:0] stream);
    logic [7:0] offset;
    offset = 8'(target) - {1'b0, index};
    pick[1] = !offset[7] && offset < {3'b000, count};
    pick[0] = stream[offset[3:0]];
  endfunction

  logic [28:0] ident_merged;
  logic        ide_merged;
  logic        rtr_merged;
  logic [3:0]  dlc_merged;
  logic        header_event;
  logic [1:0]  field;

  always_comb begin
    ident_merged = bytes_in[28:0];
    ide_merged   = ide_in;
    rtr_merged   = rtr_in;
    dlc_merged   = dlc_in;
    for (int t = 1; t <= 11; t++) begin
      field = pick(t, index_in, scan_kept, destuffed);
      if (field[1]) begin
        ident_merged[29-t] = field[0];
      end
    end
    for (int t = 14; t <= 31; t++) begin
      field = pick(t, index_in, scan_kept, destuffed);
      if (field[1]) begin
        ident_merged[31-t] = field[0];
      end
    end
    field = pick(12, index_in, scan_kept, destuffed);
    if (field[1]) begin
      rtr_merged = field[0];
    end
    field = pick(32, index_in, scan_kept, destuffed);
    if (field[1] && ide_in) begin
      rtr_merged = field[0];
    end
    field = pick(13, index_in, scan_kept, destuffed);
    if (field[1]) begin
      ide_merged = field[0];
    end
    for (int t = 15; t <= 18; t++) begin
      field = pick(t, index_in, scan_kept, destuffed);
      if (field[1]) begin
        dlc_merged[18-t] = field[0];
      end
    end
    for (int t = 35; t <= 38; t++) begin
      field = pick(t, index_in, scan_kept, destuffed);
      if (field[1] && ide_in) begin
        dlc_merged[38-t] = field[0];
      end
    end
    header_event = 1'b0;
    field = pick(18, index_in, scan_kept, destuffed);
    if (field[1] && !ide_merged) begin
      header_event = 1'b1;
    end
    field = pick(38, index_in, scan_kept, destuffed);
    if (field[1] && ide_in) begin
      header_event = 1'b1;
    end
  end

  logic        header_known;
  logic [3:0]  data_count;
  logic [6:0]  data_base;
  logic [7:0]  last_crc;
  logic [39:0] header_bytes;
  logic [2:0]  header_count;

  assign header_known = header_known_in || header_event;
  assign data_count   = rtr_merged ? 4'd0 : (dlc_merged > 4'd8 ? 4'd8 : dlc_merged);
  assign data_base    = ide_merged ? 7'd39 : 7'd19;
  assign last_crc     = header_known ? {1'b0, data_base} + {1'b0, data_count, 3'b000} + 8'd14 : 8'd127;
  assign header_count = ide_merged ? 3'd5 : 3'd3;

  always_comb begin
    header_bytes       = '0;
    header_bytes[7:0]  = {ide_merged, rtr_merged, 2'b00, dlc_merged};
    if (ide_merged) begin
      header_bytes[15:8]  = {3'b000, ident_merged[28:24]};
      header_bytes[23:16] = ident_merged[23:16];
      header_bytes[31:24] = ident_merged[15:8];
      header_bytes[39:32] = ident_merged[7:0];
    end else begin
      header_bytes[15:8]  = {5'b00000, ident_merged[28:26]};
      header_bytes[23:16] = ident_merged[25:18];
    end
  end

  // CAN DATA BYTES AND TAIL
  // Data bytes are found from the header as it stood before the chunk. A chunk that
  // completes the header holds at most the first data byte, which is found on its own
  // below, so the byte ends do not wait for the fields picked in this chunk.
  logic [3:0]  data_count_in;
  logic [23:0] recent;
  logic [15:0] byte_end;
  logic [15:0] form_error;
  logic [15:0] delimiter_error;
  logic [15:0] ack_recessive;
  logic [15:0] last_bit;
  logic [7:0]  can_byte0;
  logic [7:0]  can_byte1;
  logic        can_form;
  logic        can_eof;
  logic        can_nack;

  assign recent = {destuffed, shift_in[7:0]};
  assign data_count_in = rtr_in ? 4'd0 : (dlc_in > 4'd8 ? 4'd8 : dlc_in);

  // Byte ends are found for both data field starts (19 and 39) before the IDE bit picks
  // one, because that bit can lie in this very chunk.
  always_comb begin
    logic [8:0] standard;
    logic [8:0] extended;
    logic       standard_end;
    logic       extended_end;
    logic [5:0] relative;
    for (int k = 0; k < 16; k++) begin
      standard     = {2'b00, index_in} + 9'(k) - 9'd18;
      extended     = {2'b00, index_in} + 9'(k) - 9'd38;
      standard_end = !standard[8] && standard[7:3] != 5'd0 && standard[2:0] == 3'd0
                  && standard[7:3] <= {1'b0, data_count_in};
      extended_end = !extended[8] && extended[7:3] != 5'd0 && extended[2:0] == 3'd0
                  && extended[7:3] <= {1'b0, data_count_in};
      relative     = 6'(k) - {1'b0, zone_start} + {1'b0, zone_behind};
      byte_end[k]      = k < scan_kept && header_known_in && (ide_in ? extended_end : standard_end);
      form_error[k]      = past_zone[k] && !bits[k] && relative != 6'd1 && relative <= 6'd9;
      delimiter_error[k] = past_zone[k] && !bits[k] && relative == 6'd0;
      ack_recessive[k]   = past_zone[k] && bits[k] && relative == 6'd1;
      last_bit[k]        = past_zone[k] && relative == 6'd9;
    end
    can_byte0 = '0;
    can_byte1 = '0;
    for (int k = 0; k < 8; k++) begin
      if (byte_end[k]) begin
        can_byte0 = reverse8(recent[k+1 +: 8]);
      end
      if (byte_end[k+8]) begin
        can_byte1 = reverse8(recent[k+9 +: 8]);
      end
    end
    if (byte_end[7:0] == 8'd0) begin
      can_byte0 = can_byte1;
    end
  end

  // The trailer ends the frame on its first dominant bit other than the ACK slot, on a
  // recessive slot, or on the last end-of-frame bit (relative 9). A slot in an earlier
  // chunk was dominant, or the frame would have ended there.
  assign can_form = delimiter_error != 16'd0 || (form_error != 16'd0 && ack_recessive == 16'd0);
  assign can_eof  = open_in && !stuff_failed && (form_error | ack_recessive | last_bit) != 16'd0;
  assign can_nack = !can_form && ack_recessive != 16'd0;

  assign crc_bits   = destuffed;
  assign crc_length = kept;
  assign crc_closed = open_in && header_known_in && !zone_in[8] && zone_in != 9'd0
                    && zone_in[4:0] == kept && !stuff_failed && zone_in <= 9'd16;

  // HEADER CHUNK
  // The header ends at index 18 (standard) or 38 (extended), so the first data byte ends
  // 8 bits later in the same chunk or not at all.
  logic        header_chunk;
  logic [15:0] first_end;
  logic [7:0]  first_byte;
  logic        first_taken;
  logic [63:0] header_gathered;

  assign header_chunk = is_can && open_in && !header_known_in;

  always_comb begin
    first_byte = '0;
    for (int k = 0; k < 16; k++) begin
      first_end[k] = k < scan_kept && {2'b00, index_in} + 9'(k) == (ide_merged ? 9'd46 : 9'd26);
      if (first_end[k]) begin
        first_byte = reverse8(recent[k+1 +: 8]);
      end
    end
    first_taken = first_end != 16'd0 && data_count != 4'd0;
    header_gathered = {24'b0, header_bytes};
    if (first_taken) begin
      if (ide_merged) begin
        header_gathered[47:40] = first_byte;
      end else begin
        header_gathered[31:24] = first_byte;
      end
    end
  end

  // BYTE GATHERING
  logic [1:0]  new_bytes;
  logic [7:0]  new_byte0;
  logic [7:0]  new_byte1;

  always_comb begin
    new_bytes   = 2'd0;
    new_byte0   = '0;
    new_byte1   = '0;
    if (is_uart) begin
      new_bytes = {1'b0, uart_done};
      new_byte0 = uart_data;
    end else if (is_spi || is_i2c) begin
      new_bytes = {1'b0, group_one} + {1'b0, group_two};
      new_byte0 = group_byte0;
      new_byte1 = group_byte1;
    end else if (is_can && open_in) begin
      new_bytes   = {1'b0, byte_end[7:0] != 8'd0} + {1'b0, byte_end[15:8] != 8'd0};
      new_byte0   = can_byte0;
      new_byte1   = can_byte1;
    end
  end

  always_comb begin
    logic [4:0]  count;
    logic [63:0] gathered;
    logic [7:0]  next_byte;
    count     = count_in;
    gathered  = bytes_in;
    filled    = 1'b0;
    fill_word = gathered;
    for (int k = 0; k < 2; k++) begin
      next_byte = k == 0 ? new_byte0 : new_byte1;
      if (k < new_bytes) begin
        if (count < 5'd16) begin
          for (int lane = 0; lane < 8; lane++) begin
            if (count[2:0] == lane[2:0]) begin
              gathered[8*lane +: 8] = next_byte;
            end
          end
          if (count == 5'd7) begin
            filled    = 1'b1;
            fill_word = gathered;
            gathered  = '0;
          end
        end
        if (count != 5'd17) begin
          count = count + 5'd1;
        end
      end
    end
    count_out = count;
    bytes_out = gathered;
    if (is_can && !header_known) begin
      bytes_out = {35'd0, ident_merged};
    end
    if (header_chunk && header_event) begin
      count_out = {2'b00, header_count} + {4'd0, first_taken};
      bytes_out = header_gathered;
      fill_word = {24'b0, header_bytes};
    end
  end

  // FRAME END
  logic group_truncated;
  logic group_overlong;

  assign group_truncated = group_phase != 5'd0 || closing == MARK_IDLE;
  assign group_overlong  = count_out == 5'd17;

  always_comb begin
    ended = 1'b0;
    error = OK;
    if (is_uart) begin
      ended = uart_done || (open_in && closed_by_marker);
      error = uart_done ? uart_error : TRUNCATED;
    end else if (is_spi) begin
      ended = open_in && closed_by_marker;
      if (group_overlong) begin
        error = OVERLONG;
      end else if (group_truncated) begin
        error = TRUNCATED;
      end
    end else if (is_i2c) begin
      ended = open_in && closed_by_marker;
      if (group_truncated) begin
        error = TRUNCATED;
      end else if (nack_in || group_nack) begin
        error = NACK;
      end else if (group_overlong) begin
        error = OVERLONG;
      end
    end else if (is_can) begin
      ended = open_in && (stuff_failed || can_eof || closed_by_marker);
      if (stuff_failed) begin
        error = STUFF;
      end else if (!can_eof) begin
        error = TRUNCATED;
      end else if (can_form) begin
        error = FRAMING;
      end else if (can_nack) begin
        error = NACK;
      end
    end
  end

  // NEXT STATE
  always_comb begin
    open_out      = open_in && !ended && (is_uart || is_spi || is_i2c || is_can);
    phase_out     = phase_in;
    shift_out     = shift_in;
    nack_out      = nack_in;
    index_out     = index_in + consumed;
    ide_out       = ide_merged;
    rtr_out       = rtr_merged;
    dlc_out       = dlc_merged;
    zone_out      = header_known_in ? zone_in - {2'b00, consumed} : {1'b0, last_crc} + 9'd1 - {2'b00, index_out};
    if (is_uart) begin
      phase_out = uart_total[3:0];
      shift_out = uart_stream[11:0];
    end else if (is_spi || is_i2c) begin
      phase_out = group_phase[3:0];
      shift_out = {3'b000, group_rest[8:0]};
      nack_out  = nack_in || group_nack;
    end else if (is_can) begin
      phase_out = 4'd0;
      shift_out = {4'b0000, recent[kept +: 8]};
    end
  end

endmodule
