module decode_pod (clk_bit, clk_core, rst_n, s_rec, pkt);
  input clk_bit;
  input clk_core;
  input rst_n;
  input s_rec;
  output pkt;

  wire bit_leaf;
  wire core_leaf;
  wire rec_buffered;
  wire rec_q;
  wire bit_q;

  sg13g2_buf_4 clkbuf_bit (.A(clk_bit), .X(bit_leaf));
  sg13g2_buf_4 clkbuf_core (.A(clk_core), .X(core_leaf));
  sg13g2_buf_1 input_s_rec (.A(s_rec), .X(rec_buffered));
  sg13g2_dfrbpq_1 rec_reg (.CLK(core_leaf), .D(rec_buffered), .RESET_B(rst_n), .Q(rec_q));
  sg13g2_dfrbpq_1 bit_reg (.CLK(bit_leaf), .D(rec_q), .RESET_B(rst_n), .Q(bit_q));
  sg13g2_dfrbpq_1 pkt_reg (.CLK(core_leaf), .D(bit_q), .RESET_B(rst_n), .Q(pkt));
endmodule
