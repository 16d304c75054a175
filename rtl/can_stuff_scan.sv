// Finds the CAN stuff-bit candidates of a segment from its raw bits alone.
module can_stuff_scan (
  input  logic [15:0]      bits,
  input  logic [4:0]       length,
  input  logic [4:0]       raw_in,          // bit 4 newest
  input  logic [2:0]       raw_count_in,
  output logic [15:0]      candidate,       // the five raw bits before are equal
  output logic [15:0]      repeats,         // the bit equals the one before it
  output logic [15:0][4:0] plain,           // non-candidates before the bit
  output logic [15:0]      destuffed,       // non-candidates in order
  output logic [4:0]       kept,            // non-candidates up to the first stuff error
  output logic             failed,          // a candidate repeats the bit before it
  output logic [4:0]       raw_out,
  output logic [2:0]       raw_count_out
);

  function automatic logic [4:0] ones16(input logic [15:0] value);
    logic [1:0] pair [8];
    logic [2:0] quad [4];
    logic [3:0] octet [2];
    for (int i = 0; i < 8; i++) begin
      pair[i] = {1'b0, value[2*i]} + {1'b0, value[2*i+1]};
    end
    for (int i = 0; i < 4; i++) begin
      quad[i] = {1'b0, pair[2*i]} + {1'b0, pair[2*i+1]};
    end
    for (int i = 0; i < 2; i++) begin
      octet[i] = {1'b0, quad[2*i]} + {1'b0, quad[2*i+1]};
    end
    return {1'b0, octet[0]} + {1'b0, octet[1]};
  endfunction

  logic [20:0] history;
  logic [15:0] in_segment;

  assign history = {bits, raw_in};

  always_comb begin
    for (int i = 0; i < 16; i++) begin
      in_segment[i] = i < length;
      candidate[i]  = in_segment[i] && (i + int'(raw_count_in) >= 5)
                    && (history[i +: 5] == 5'b11111 || history[i +: 5] == 5'b00000);
      repeats[i]    = history[i+5] == history[i+4];
    end
    for (int i = 0; i < 16; i++) begin
      plain[i] = ones16(~candidate & in_segment & ((16'd1 << i) - 16'd1));
    end
  end

  // Compaction as if every candidate were a stuff bit, which holds up to the end of the
  // CRC field. The decode stage corrects the chunk in which that field ends.
  always_comb begin
    logic [15:0] errors;
    destuffed = '0;
    for (int i = 0; i < 16; i++) begin
      for (int k = 0; k < 16; k++) begin
        if (in_segment[i] && !candidate[i] && plain[i] == 5'(k) && bits[i]) begin
          destuffed[k] = 1'b1;
        end
      end
    end
    errors = candidate & repeats;
    failed = errors != 16'd0;
    kept   = ones16(~candidate & in_segment);
    for (int i = 15; i >= 0; i--) begin
      if (errors[i]) begin
        kept = plain[i];
      end
    end
  end

  assign raw_out       = history[length +: 5];
  assign raw_count_out = ({3'b000, raw_count_in} + {1'b0, length} >= 6'd5) ? 3'd5 : raw_count_in + length[2:0];

endmodule
