// level: part
// breaks: mixes clocks clk_bf and clk_qtr at u_c.q$_DFF_PN0_ without a lockup latch
module dbf_part (clk_bf,
    clk_qtr,
    rst_n,
    scan_en,
    elem_valid,
    part_valid,
    scan_in,
    scan_out);
 input clk_bf;
 input clk_qtr;
 input rst_n;
 input scan_en;
 input elem_valid;
 output part_valid;
 input [1:0] scan_in;
 output [1:0] scan_out;

 wire clk_bf_buf;
 wire clk_gated;
 wire enable_low;
 wire a_q;
 wire b_q;
 wire lockup_q;
 wire c_q;
 wire d_q;
 wire e_q;
 wire f_q;
 wire g_q;
 wire g_q_n;
 wire h_q;
 wire link_n;
 wire link_p;
 wire link_g;

 // chain 0: the latch between the clocks is open while clk_bf is high
 sg13g2_buf_2 clk_buf (.A(clk_bf),
    .X(clk_bf_buf));
 sg13g2_sdfrbpq_1 \u_a.q$_DFF_PN0_  (.Q(a_q),
    .CLK(clk_bf_buf),
    .D(elem_valid),
    .RESET_B(rst_n),
    .SCD(scan_in[0]),
    .SCE(scan_en));
 sg13g2_sdfrbpq_1 \u_b.q$_DFF_PN0_  (.Q(b_q),
    .CLK(clk_bf),
    .D(a_q),
    .RESET_B(rst_n),
    .SCD(a_q),
    .SCE(scan_en));
 sg13g2_dlhq_1 lockup_0 (.Q(lockup_q),
    .D(b_q),
    .GATE(clk_bf));
 sg13g2_sdfrbpq_1 \u_c.q$_DFF_PN0_  (.Q(c_q),
    .CLK(clk_qtr),
    .D(b_q),
    .RESET_B(rst_n),
    .SCD(lockup_q),
    .SCE(scan_en));
 sg13g2_sdfrbpq_1 \u_d.q$_DFF_PN0_  (.Q(d_q),
    .CLK(clk_qtr),
    .D(c_q),
    .RESET_B(rst_n),
    .SCD(c_q),
    .SCE(scan_en));
 sg13g2_buf_2 scan_out_buf_0 (.A(d_q),
    .X(scan_out[0]));

 // chain 1: a gated branch, an inverter pair, an inverted output and a gated scan output
 sg13g2_tielo enable_tie (.L_LO(enable_low));
 sg13g2_slgcp_1 clock_gate (.GATE(enable_low),
    .SCE(scan_en),
    .CLK(clk_bf),
    .GCLK(clk_gated));
 sg13g2_sdfrbpq_1 \u_e.q$_DFF_PN0_  (.Q(e_q),
    .CLK(clk_gated),
    .D(d_q),
    .RESET_B(rst_n),
    .SCD(scan_in[1]),
    .SCE(scan_en));
 sg13g2_inv_1 link_inv_0 (.A(e_q),
    .Y(link_n));
 sg13g2_inv_2 link_inv_1 (.A(link_n),
    .Y(link_p));
 sg13g2_sdfrbpq_1 \u_f.q$_DFF_PN0_  (.Q(f_q),
    .CLK(clk_bf_buf),
    .D(e_q),
    .RESET_B(rst_n),
    .SCD(link_p),
    .SCE(scan_en));
 sg13g2_sdfrbp_1 \u_g.q$_DFF_PN0_  (.Q(g_q),
    .Q_N(g_q_n),
    .CLK(clk_gated),
    .D(f_q),
    .RESET_B(rst_n),
    .SCD(f_q),
    .SCE(scan_en));
 sg13g2_inv_1 link_inv_2 (.A(g_q_n),
    .Y(link_g));
 sg13g2_sdfrbpq_1 \u_h.q$_DFF_PN0_  (.Q(h_q),
    .CLK(clk_bf),
    .D(g_q),
    .RESET_B(rst_n),
    .SCD(link_g),
    .SCE(scan_en));
 sg13g2_and2_1 scan_out_gate_1 (.A(h_q),
    .B(scan_en),
    .X(scan_out[1]));
 sg13g2_buf_1 part_valid_buf (.A(h_q),
    .X(part_valid));
endmodule
