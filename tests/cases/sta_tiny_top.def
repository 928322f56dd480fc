# The small top for the static timing cases, with its two partitions east of its own cells.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN tiny_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 3100000 200000 ) ;
COMPONENTS 29 ;
    - u_clk_rst.root sg13g2_buf_4 + PLACED ( 5000 5000 ) N ;
    - u_clk_rst.g_bf.u_cell sg13g2_buf_4 + PLACED ( 20000 5000 ) N ;
    - u_clk_rst.g_half.u_cell sg13g2_buf_4 + PLACED ( 35000 5000 ) N ;
    - u_clk_rst.g_qtr.u_cell sg13g2_buf_4 + PLACED ( 5000 13000 ) N ;
    - cb_bf_top sg13g2_buf_4 + PLACED ( 20000 13000 ) N ;
    - cb_bf_p0 sg13g2_buf_4 + PLACED ( 35000 13000 ) N ;
    - cb_bf_p1 sg13g2_buf_4 + PLACED ( 5000 21000 ) N ;
    - cb_half_top sg13g2_buf_4 + PLACED ( 20000 21000 ) N ;
    - cb_qtr_top sg13g2_buf_4 + PLACED ( 35000 21000 ) N ;
    - cb_qtr_p0 sg13g2_buf_4 + PLACED ( 5000 29000 ) N ;
    - cb_qtr_p1 sg13g2_buf_4 + PLACED ( 20000 29000 ) N ;
    - u_cnv_in.data_reg sg13g2_dfrbpq_1 + PLACED ( 35000 29000 ) N ;
    - u_cnv_in.valid_reg sg13g2_dfrbpq_1 + PLACED ( 5000 37000 ) N ;
    - u_steer.load_en_reg sg13g2_dfrbpq_1 + PLACED ( 20000 37000 ) N ;
    - u_steer.load_en_inv sg13g2_inv_1 + PLACED ( 35000 37000 ) N ;
    - u_steer.reload_mux sg13g2_mux2_1 + PLACED ( 5000 45000 ) N ;
    - u_steer.reload_reg sg13g2_dfrbpq_1 + PLACED ( 20000 45000 ) N ;
    - u_beam_sum.add sg13g2_xor2_1 + PLACED ( 35000 45000 ) N ;
    - u_beam_sum.sum_reg sg13g2_dfrbpq_1 + PLACED ( 5000 53000 ) N ;
    - u_beam_out.data_reg sg13g2_dfrbpq_1 + PLACED ( 20000 53000 ) N ;
    - u_beam_out.port_buf sg13g2_buf_4 + PLACED ( 35000 53000 ) N ;
    - u_clk_rst.cnv_clk_reg sg13g2_dfrbpq_1 + PLACED ( 5000 61000 ) N ;
    - u_clk_rst.cnv_clk_inv sg13g2_inv_1 + PLACED ( 20000 61000 ) N ;
    - u_clk_rst.cnv_clk_buf sg13g2_buf_4 + PLACED ( 35000 61000 ) N ;
    - u_clk_rst.beam_clk_reg sg13g2_dfrbpq_1 + PLACED ( 5000 69000 ) N ;
    - u_clk_rst.beam_clk_inv sg13g2_inv_1 + PLACED ( 20000 69000 ) N ;
    - u_clk_rst.beam_clk_buf sg13g2_buf_4 + PLACED ( 35000 69000 ) N ;
    - u_part0 tiny_part + PLACED ( 60000 60000 ) N ;
    - u_part1 tiny_part + PLACED ( 60000 120000 ) N ;
END COMPONENTS
PINS 6 ;
    - clk_bf + NET clk_bf + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER Metal3 ( 0 -250 ) ( 500 250 ) + PLACED ( 0 2000 ) N ;
    - rst_n + NET rst_n + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER Metal3 ( 0 -250 ) ( 500 250 ) + PLACED ( 0 6000 ) N ;
    - d_in + NET d_in + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER Metal3 ( 0 -250 ) ( 500 250 ) + PLACED ( 0 10000 ) N ;
    - cnv_clk + NET cnv_clk + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER Metal3 ( 0 -250 ) ( 500 250 ) + PLACED ( 0 14000 ) N ;
    - beam_clk + NET beam_clk + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER Metal3 ( 0 -250 ) ( 500 250 ) + PLACED ( 0 18000 ) N ;
    - q_out + NET q_out + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER Metal3 ( 0 -250 ) ( 500 250 ) + PLACED ( 0 22000 ) N ;
END PINS
NETS 32 ;
    - clk_bf ( u_clk_rst.root A ) ( PIN clk_bf ) + USE SIGNAL ;
    - clk_root ( u_clk_rst.root X ) ( u_clk_rst.g_bf.u_cell A ) ( u_clk_rst.g_half.u_cell A ) ( u_clk_rst.g_qtr.u_cell A ) + USE SIGNAL ;
    - clk_bf_gated ( u_clk_rst.g_bf.u_cell X ) ( cb_bf_top A ) ( cb_bf_p0 A ) ( cb_bf_p1 A ) + USE SIGNAL ;
    - clk_half_gated ( u_clk_rst.g_half.u_cell X ) ( cb_half_top A ) + USE SIGNAL ;
    - clk_qtr_gated ( u_clk_rst.g_qtr.u_cell X ) ( cb_qtr_top A ) ( cb_qtr_p0 A ) ( cb_qtr_p1 A ) + USE SIGNAL ;
    - clk_bf_top ( cb_bf_top X ) ( u_beam_sum.sum_reg CLK ) ( u_clk_rst.cnv_clk_reg CLK ) ( u_clk_rst.beam_clk_reg CLK ) + USE SIGNAL ;
    - clk_bf_p0 ( cb_bf_p0 X ) ( u_part0 clk_bf ) + USE SIGNAL ;
    - clk_bf_p1 ( cb_bf_p1 X ) ( u_part1 clk_bf ) + USE SIGNAL ;
    - clk_half_top ( cb_half_top X ) ( u_steer.load_en_reg CLK ) ( u_steer.reload_reg CLK ) ( u_beam_out.data_reg CLK ) + USE SIGNAL ;
    - clk_qtr_top ( cb_qtr_top X ) ( u_cnv_in.data_reg CLK ) ( u_cnv_in.valid_reg CLK ) + USE SIGNAL ;
    - clk_qtr_p0 ( cb_qtr_p0 X ) ( u_part0 clk_qtr ) + USE SIGNAL ;
    - clk_qtr_p1 ( cb_qtr_p1 X ) ( u_part1 clk_qtr ) + USE SIGNAL ;
    - d_in ( u_cnv_in.data_reg D ) ( PIN d_in ) + USE SIGNAL ;
    - rst_n ( u_cnv_in.data_reg RESET_B ) ( u_cnv_in.valid_reg RESET_B ) ( u_steer.load_en_reg RESET_B ) ( u_steer.reload_reg RESET_B ) ( u_beam_sum.sum_reg RESET_B ) ( u_beam_out.data_reg RESET_B ) ( u_clk_rst.cnv_clk_reg RESET_B ) ( u_clk_rst.beam_clk_reg RESET_B ) ( u_part0 rst_n ) ( u_part1 rst_n ) ( PIN rst_n ) + USE SIGNAL ;
    - cnv_q ( u_cnv_in.data_reg Q ) ( u_steer.reload_mux A1 ) ( u_part0 elem_data ) ( u_part1 elem_data ) + USE SIGNAL ;
    - reload ( u_cnv_in.valid_reg D ) ( u_steer.reload_mux A0 ) ( u_steer.reload_reg Q ) ( u_part0 reload_data ) ( u_part1 reload_data ) + USE SIGNAL ;
    - valid_q ( u_cnv_in.valid_reg Q ) + USE SIGNAL ;
    - load_en_n ( u_steer.load_en_reg D ) ( u_steer.load_en_inv Y ) + USE SIGNAL ;
    - u_steer.load_en ( u_steer.load_en_reg Q ) ( u_steer.load_en_inv A ) ( u_steer.reload_mux S ) + USE SIGNAL ;
    - reload_d ( u_steer.reload_mux X ) ( u_steer.reload_reg D ) + USE SIGNAL ;
    - part0_data ( u_beam_sum.add A ) ( u_part0 part_data ) + USE SIGNAL ;
    - part1_data ( u_beam_sum.add B ) ( u_part1 part_data ) + USE SIGNAL ;
    - sum_d ( u_beam_sum.add X ) ( u_beam_sum.sum_reg D ) + USE SIGNAL ;
    - sum_q ( u_beam_sum.sum_reg Q ) ( u_beam_out.data_reg D ) + USE SIGNAL ;
    - beam_q ( u_beam_out.data_reg Q ) ( u_beam_out.port_buf A ) + USE SIGNAL ;
    - q_out ( u_beam_out.port_buf X ) ( PIN q_out ) + USE SIGNAL ;
    - cnv_clk_n ( u_clk_rst.cnv_clk_reg D ) ( u_clk_rst.cnv_clk_inv Y ) + USE SIGNAL ;
    - cnv_clk_q ( u_clk_rst.cnv_clk_reg Q ) ( u_clk_rst.cnv_clk_inv A ) ( u_clk_rst.cnv_clk_buf A ) + USE SIGNAL ;
    - cnv_clk ( u_clk_rst.cnv_clk_buf X ) ( PIN cnv_clk ) + USE SIGNAL ;
    - beam_clk_n ( u_clk_rst.beam_clk_reg D ) ( u_clk_rst.beam_clk_inv Y ) + USE SIGNAL ;
    - beam_clk_q ( u_clk_rst.beam_clk_reg Q ) ( u_clk_rst.beam_clk_inv A ) ( u_clk_rst.beam_clk_buf A ) + USE SIGNAL ;
    - beam_clk ( u_clk_rst.beam_clk_buf X ) ( PIN beam_clk ) + USE SIGNAL ;
END NETS
END DESIGN
