// A small partition for the static timing cases: clk_bf and clk_qtr leaf buffers, a gated bank,
// and a register on each side of every crossing that a partition holds.
module tiny_part (clk_bf, clk_qtr, rst_n, elem_data, reload_data, part_data);
  input clk_bf;
  input clk_qtr;
  input rst_n;
  input elem_data;
  input reload_data;
  output part_data;

  wire clk_bf_leaf;
  wire clk_qtr_leaf;
  wire clk_bank;
  wire elem_q;
  wire elem_d1;
  wire elem_d2;
  wire elem_d3;
  wire reload_q;
  wire bank_q;
  wire qtr_q;

  sg13g2_buf_4 cb_bf (.A(clk_bf), .X(clk_bf_leaf));
  sg13g2_buf_4 cb_qtr (.A(clk_qtr), .X(clk_qtr_leaf));
  sg13g2_slgcp_1 \u_part_ctrl.g_bank[0].u_gate.u_cell  (.CLK(clk_bf_leaf), .GATE(reload_q), .SCE(rst_n), .GCLK(clk_bank));

  sg13g2_dfrbpq_1 \u_part_write.elem_reg  (.CLK(clk_qtr_leaf), .D(elem_data), .RESET_B(rst_n), .Q(elem_q));
  sg13g2_buf_1 b1 (.A(elem_q), .X(elem_d1));
  sg13g2_buf_1 b2 (.A(elem_d1), .X(elem_d2));
  sg13g2_buf_1 b3 (.A(elem_d2), .X(elem_d3));
  sg13g2_dfrbpq_1 \u_elem_sum.part_reg  (.CLK(clk_bf_leaf), .D(elem_d3), .RESET_B(rst_n), .Q(part_data));
  sg13g2_dfrbpq_1 \u_part_ctrl.reload_reg  (.CLK(clk_bf_leaf), .D(reload_data), .RESET_B(rst_n), .Q(reload_q));
  sg13g2_dfrbpq_1 \u_part_ctrl.bank_reg  (.CLK(clk_bank), .D(elem_d2), .RESET_B(rst_n), .Q(bank_q));
  sg13g2_dfrbpq_1 \u_part_write.qtr_reg  (.CLK(clk_qtr_leaf), .D(reload_q), .RESET_B(rst_n), .Q(qtr_q));
endmodule
