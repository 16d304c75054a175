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
  // Each kept bit moves down by the candidates before it, one power of two per stage
  // from the lowest. Two kept bits never meet in a stage, because those distances grow
  // by at most one from one kept bit to the next.
  always_comb begin
    logic [15:0]      errors;
    logic [15:0]      present;
    logic [15:0]      value;
    logic [15:0][3:0] distance;
    logic [15:0]      next_present;
    logic [15:0]      next_value;
    logic [15:0][3:0] next_distance;
    for (int i = 0; i < 16; i++) begin
      present[i]  = in_segment[i] && !candidate[i];
      value[i]    = bits[i];
      distance[i] = 4'(5'(i) - plain[i]);
    end
    for (int b = 0; b < 4; b++) begin
      for (int p = 0; p < 16; p++) begin
        if (p + (1 << b) < 16 && present[p + (1 << b)] && distance[p + (1 << b)][b]) begin
          next_present[p]  = 1'b1;
          next_value[p]    = value[p + (1 << b)];
          next_distance[p] = distance[p + (1 << b)];
        end else begin
          next_present[p]  = present[p] && !distance[p][b];
          next_value[p]    = value[p];
          next_distance[p] = distance[p];
        end
      end
      present  = next_present;
      value    = next_value;
      distance = next_distance;
    end
    destuffed = present & value;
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
