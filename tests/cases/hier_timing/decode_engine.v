module decode_engine (clk_bit, rst_n, rec_in, res_out, core_phase);
  input clk_bit;
  input rst_n;
  input rec_in;
  output res_out;
  output core_phase;

  wire bit_clk;
  wire bit_trunk;
  wire core_clk;
  wire core_q;
  wire core_next;
  wire pkt0;
  wire pkt1;
  wire pkt_any;

  sg13g2_buf_4 \u_clock_reset.u_bit_clock_buffer.u_cell (.A(clk_bit), .X(bit_clk));
  sg13g2_dlygate4sd2_1 \u_clock_reset.bit_match (.A(bit_clk), .X(bit_trunk));
  sg13g2_dfrbpq_1 \u_clock_reset.core_divider_q (.CLK(bit_clk), .D(core_next), .RESET_B(rst_n), .Q(core_q));
  sg13g2_inv_1 \u_clock_reset.core_divider_inv (.A(core_q), .Y(core_next));
  sg13g2_buf_4 \u_clock_reset.u_core_clock_buffer.u_cell (.A(core_q), .X(core_clk));
  sg13g2_dfrbpq_1 \u_clock_reset.core_phase_q (.CLK(bit_clk), .D(core_next), .RESET_B(rst_n), .Q(core_phase));
  decode_pod u_pod0 (.clk_bit(bit_trunk), .clk_core(core_clk), .rst_n(rst_n), .s_rec(rec_in), .pkt(pkt0));
  decode_pod u_pod1 (.clk_bit(bit_trunk), .clk_core(core_clk), .rst_n(rst_n), .s_rec(rec_in), .pkt(pkt1));
  sg13g2_xor2_1 result_merge (.A(pkt0), .B(pkt1), .X(pkt_any));
  sg13g2_dfrbpq_1 result_reg (.CLK(core_clk), .D(pkt_any), .RESET_B(rst_n), .Q(res_out));
endmodule
