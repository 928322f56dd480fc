# The small partition for the static timing cases, placed along its port edge.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN tiny_part ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 3000000 40000 ) ;
ROW ROW_0 CoreSite 0 0 N DO 6250 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 0 3780 FS DO 6250 BY 1 STEP 480 0 ;
ROW ROW_2 CoreSite 0 7560 N DO 6250 BY 1 STEP 480 0 ;
ROW ROW_3 CoreSite 0 11340 FS DO 6250 BY 1 STEP 480 0 ;
ROW ROW_4 CoreSite 0 15120 N DO 6250 BY 1 STEP 480 0 ;
ROW ROW_5 CoreSite 0 18900 FS DO 6250 BY 1 STEP 480 0 ;
ROW ROW_6 CoreSite 0 22680 N DO 6250 BY 1 STEP 480 0 ;
ROW ROW_7 CoreSite 0 26460 FS DO 6250 BY 1 STEP 480 0 ;
ROW ROW_8 CoreSite 0 30240 N DO 6250 BY 1 STEP 480 0 ;
ROW ROW_9 CoreSite 0 34020 FS DO 6250 BY 1 STEP 480 0 ;
COMPONENTS 11 ;
    - cb_bf sg13g2_buf_4 + PLACED ( 2000 20000 ) N ;
    - cb_qtr sg13g2_buf_4 + PLACED ( 16000 20000 ) N ;
    - u_part_ctrl.g_bank\[0\].u_gate.u_cell sg13g2_slgcp_1 + PLACED ( 30000 20000 ) N ;
    - u_part_write.elem_reg sg13g2_dfrbpq_1 + PLACED ( 44000 20000 ) N ;
    - b1 sg13g2_buf_1 + PLACED ( 58000 20000 ) N ;
    - b2 sg13g2_buf_1 + PLACED ( 72000 20000 ) N ;
    - b3 sg13g2_buf_1 + PLACED ( 86000 20000 ) N ;
    - u_elem_sum.part_reg sg13g2_dfrbpq_1 + PLACED ( 100000 20000 ) N ;
    - u_part_ctrl.reload_reg sg13g2_dfrbpq_1 + PLACED ( 114000 20000 ) N ;
    - u_part_ctrl.bank_reg sg13g2_dfrbpq_1 + PLACED ( 128000 20000 ) N ;
    - u_part_write.qtr_reg sg13g2_dfrbpq_1 + PLACED ( 142000 20000 ) N ;
END COMPONENTS
PINS 6 ;
    - clk_bf + NET clk_bf + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER Metal3 ( 0 -250 ) ( 500 250 ) + PLACED ( 0 2000 ) N ;
    - clk_qtr + NET clk_qtr + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER Metal3 ( 0 -250 ) ( 500 250 ) + PLACED ( 0 6000 ) N ;
    - rst_n + NET rst_n + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER Metal3 ( 0 -250 ) ( 500 250 ) + PLACED ( 0 10000 ) N ;
    - elem_data + NET elem_data + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER Metal3 ( 0 -250 ) ( 500 250 ) + PLACED ( 0 14000 ) N ;
    - reload_data + NET reload_data + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER Metal3 ( 0 -250 ) ( 500 250 ) + PLACED ( 0 18000 ) N ;
    - part_data + NET part_data + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER Metal3 ( 0 -250 ) ( 500 250 ) + PLACED ( 0 22000 ) N ;
END PINS
NETS 16 ;
    - clk_bf ( cb_bf A ) ( PIN clk_bf ) + USE SIGNAL ;
    - clk_bf_leaf ( cb_bf X ) ( u_part_ctrl.g_bank\[0\].u_gate.u_cell CLK ) ( u_elem_sum.part_reg CLK ) ( u_part_ctrl.reload_reg CLK ) + USE SIGNAL ;
    - clk_qtr ( cb_qtr A ) ( PIN clk_qtr ) + USE SIGNAL ;
    - clk_qtr_leaf ( cb_qtr X ) ( u_part_write.elem_reg CLK ) ( u_part_write.qtr_reg CLK ) + USE SIGNAL ;
    - reload_q ( u_part_ctrl.g_bank\[0\].u_gate.u_cell GATE ) ( u_part_ctrl.reload_reg Q ) ( u_part_write.qtr_reg D ) + USE SIGNAL ;
    - rst_n ( u_part_ctrl.g_bank\[0\].u_gate.u_cell SCE ) ( u_part_write.elem_reg RESET_B ) ( u_elem_sum.part_reg RESET_B ) ( u_part_ctrl.reload_reg RESET_B ) ( u_part_ctrl.bank_reg RESET_B ) ( u_part_write.qtr_reg RESET_B ) ( PIN rst_n ) + USE SIGNAL ;
    - clk_bank ( u_part_ctrl.g_bank\[0\].u_gate.u_cell GCLK ) ( u_part_ctrl.bank_reg CLK ) + USE SIGNAL ;
    - elem_data ( u_part_write.elem_reg D ) ( PIN elem_data ) + USE SIGNAL ;
    - elem_q ( u_part_write.elem_reg Q ) ( b1 A ) + USE SIGNAL ;
    - elem_d1 ( b1 X ) ( b2 A ) + USE SIGNAL ;
    - elem_d2 ( b2 X ) ( b3 A ) ( u_part_ctrl.bank_reg D ) + USE SIGNAL ;
    - elem_d3 ( b3 X ) ( u_elem_sum.part_reg D ) + USE SIGNAL ;
    - part_data ( u_elem_sum.part_reg Q ) ( PIN part_data ) + USE SIGNAL ;
    - reload_data ( u_part_ctrl.reload_reg D ) ( PIN reload_data ) + USE SIGNAL ;
    - bank_q ( u_part_ctrl.bank_reg Q ) + USE SIGNAL ;
    - qtr_q ( u_part_write.qtr_reg Q ) + USE SIGNAL ;
END NETS
END DESIGN
