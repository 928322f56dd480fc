// A small top for the static timing cases: two instances of tiny_part, root buffers standing in
// for the root gates, a buffer for each branch, the registers of cnv_in, steer, beam_sum and
// beam_out, and the two forwarded clocks.
module tiny_top (clk_bf, rst_n, d_in, cnv_clk, beam_clk, q_out);
  input clk_bf;
  input rst_n;
  input d_in;
  output cnv_clk;
  output beam_clk;
  output q_out;

  wire clk_root;
  wire clk_bf_gated;
  wire clk_half_gated;
  wire clk_qtr_gated;
  wire clk_bf_top;
  wire clk_half_top;
  wire clk_qtr_top;
  wire clk_bf_p0;
  wire clk_bf_p1;
  wire clk_qtr_p0;
  wire clk_qtr_p1;
  wire cnv_q;
  wire \u_steer.load_en ;
  wire load_en_n;
  wire reload_d;
  wire reload;
  wire part0_data;
  wire part1_data;
  wire sum_d;
  wire sum_q;
  wire beam_q;
  wire valid_q;
  wire cnv_clk_q;
  wire cnv_clk_n;
  wire beam_clk_q;
  wire beam_clk_n;

  sg13g2_buf_4 \u_clk_rst.root  (.A(clk_bf), .X(clk_root));
  sg13g2_buf_4 \u_clk_rst.g_bf.u_cell  (.A(clk_root), .X(clk_bf_gated));
  sg13g2_buf_4 \u_clk_rst.g_half.u_cell  (.A(clk_root), .X(clk_half_gated));
  sg13g2_buf_4 \u_clk_rst.g_qtr.u_cell  (.A(clk_root), .X(clk_qtr_gated));
  sg13g2_buf_4 cb_bf_top (.A(clk_bf_gated), .X(clk_bf_top));
  sg13g2_buf_4 cb_bf_p0 (.A(clk_bf_gated), .X(clk_bf_p0));
  sg13g2_buf_4 cb_bf_p1 (.A(clk_bf_gated), .X(clk_bf_p1));
  sg13g2_buf_4 cb_half_top (.A(clk_half_gated), .X(clk_half_top));
  sg13g2_buf_4 cb_qtr_top (.A(clk_qtr_gated), .X(clk_qtr_top));
  sg13g2_buf_4 cb_qtr_p0 (.A(clk_qtr_gated), .X(clk_qtr_p0));
  sg13g2_buf_4 cb_qtr_p1 (.A(clk_qtr_gated), .X(clk_qtr_p1));

  sg13g2_dfrbpq_1 \u_cnv_in.data_reg  (.CLK(clk_qtr_top), .D(d_in), .RESET_B(rst_n), .Q(cnv_q));
  sg13g2_dfrbpq_1 \u_cnv_in.valid_reg  (.CLK(clk_qtr_top), .D(reload), .RESET_B(rst_n), .Q(valid_q));
  sg13g2_dfrbpq_1 \u_steer.load_en_reg  (.CLK(clk_half_top), .D(load_en_n), .RESET_B(rst_n), .Q(\u_steer.load_en ));
  sg13g2_inv_1 \u_steer.load_en_inv  (.A(\u_steer.load_en ), .Y(load_en_n));
  sg13g2_mux2_1 \u_steer.reload_mux  (.A0(reload), .A1(cnv_q), .S(\u_steer.load_en ), .X(reload_d));
  sg13g2_dfrbpq_1 \u_steer.reload_reg  (.CLK(clk_half_top), .D(reload_d), .RESET_B(rst_n), .Q(reload));
  sg13g2_xor2_1 \u_beam_sum.add  (.A(part0_data), .B(part1_data), .X(sum_d));
  sg13g2_dfrbpq_1 \u_beam_sum.sum_reg  (.CLK(clk_bf_top), .D(sum_d), .RESET_B(rst_n), .Q(sum_q));
  sg13g2_dfrbpq_1 \u_beam_out.data_reg  (.CLK(clk_half_top), .D(sum_q), .RESET_B(rst_n), .Q(beam_q));
  sg13g2_buf_4 \u_beam_out.port_buf  (.A(beam_q), .X(q_out));

  sg13g2_dfrbpq_1 \u_clk_rst.cnv_clk_reg  (.CLK(clk_bf_top), .D(cnv_clk_n), .RESET_B(rst_n), .Q(cnv_clk_q));
  sg13g2_inv_1 \u_clk_rst.cnv_clk_inv  (.A(cnv_clk_q), .Y(cnv_clk_n));
  sg13g2_buf_4 \u_clk_rst.cnv_clk_buf  (.A(cnv_clk_q), .X(cnv_clk));
  sg13g2_dfrbpq_1 \u_clk_rst.beam_clk_reg  (.CLK(clk_bf_top), .D(beam_clk_n), .RESET_B(rst_n), .Q(beam_clk_q));
  sg13g2_inv_1 \u_clk_rst.beam_clk_inv  (.A(beam_clk_q), .Y(beam_clk_n));
  sg13g2_buf_4 \u_clk_rst.beam_clk_buf  (.A(beam_clk_q), .X(beam_clk));

  tiny_part u_part0 (.clk_bf(clk_bf_p0), .clk_qtr(clk_qtr_p0), .rst_n(rst_n), .elem_data(cnv_q),
    .reload_data(reload), .part_data(part0_data));
  tiny_part u_part1 (.clk_bf(clk_bf_p1), .clk_qtr(clk_qtr_p1), .rst_n(rst_n), .elem_data(cnv_q),
    .reload_data(reload), .part_data(part1_data));
endmodule
