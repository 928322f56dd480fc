# breaks: hold buffers
# A partition stage in which two delay cells from hold repair take 5.5% of the cell area.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN dbf_part ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 144000 15120 ) ;
ROW ROW_0 CoreSite 0 0 N DO 300 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 0 3780 FS DO 300 BY 1 STEP 480 0 ;
ROW ROW_2 CoreSite 0 7560 N DO 300 BY 1 STEP 480 0 ;
ROW ROW_3 CoreSite 0 11340 FS DO 300 BY 1 STEP 480 0 ;
COMPONENTS 27 ;
    - u_delay_acc.state_reg_0 sg13g2_dfrbpq_1 + PLACED ( 0 0 ) N ;
    - u_delay_acc.state_reg_1 sg13g2_dfrbpq_1 + PLACED ( 12960 0 ) N ;
    - u_delay_acc.state_reg_2 sg13g2_dfrbpq_1 + PLACED ( 25920 0 ) N ;
    - u_delay_acc.state_reg_3 sg13g2_dfrbpq_1 + PLACED ( 38880 0 ) N ;
    - u_delay_acc.state_reg_4 sg13g2_dfrbpq_1 + PLACED ( 51840 0 ) N ;
    - u_delay_acc.state_reg_5 sg13g2_dfrbpq_1 + PLACED ( 64800 0 ) N ;
    - u_delay_acc.state_reg_6 sg13g2_dfrbpq_1 + PLACED ( 77760 0 ) N ;
    - u_delay_acc.state_reg_7 sg13g2_dfrbpq_1 + PLACED ( 90720 0 ) N ;
    - u_delay_acc.state_reg_8 sg13g2_dfrbpq_1 + PLACED ( 103680 0 ) N ;
    - u_delay_acc.state_reg_9 sg13g2_dfrbpq_1 + PLACED ( 116640 0 ) N ;
    - _100_ sg13g2_nand2_1 + PLACED ( 0 3780 ) N ;
    - _101_ sg13g2_nand2_1 + PLACED ( 1920 3780 ) N ;
    - _102_ sg13g2_nand2_1 + PLACED ( 3840 3780 ) N ;
    - _103_ sg13g2_nand2_1 + PLACED ( 5760 3780 ) N ;
    - _104_ sg13g2_nand2_1 + PLACED ( 7680 3780 ) N ;
    - _105_ sg13g2_nand2_1 + PLACED ( 9600 3780 ) N ;
    - _106_ sg13g2_nand2_1 + PLACED ( 11520 3780 ) N ;
    - _107_ sg13g2_nand2_1 + PLACED ( 13440 3780 ) N ;
    - _108_ sg13g2_nand2_1 + PLACED ( 15360 3780 ) N ;
    - _109_ sg13g2_nand2_1 + PLACED ( 17280 3780 ) N ;
    - hold1 sg13g2_dlygate4sd3_1 + PLACED ( 19200 3780 ) N ;
    - hold2 sg13g2_dlygate4sd3_1 + PLACED ( 23520 3780 ) N ;
    - FILLER_0 sg13g2_fill_2 + PLACED ( 27840 3780 ) N ;
    - FILLER_1 sg13g2_fill_2 + PLACED ( 28800 3780 ) N ;
    - FILLER_2 sg13g2_fill_2 + PLACED ( 29760 3780 ) N ;
    - FILLER_3 sg13g2_fill_2 + PLACED ( 30720 3780 ) N ;
    - FILLER_4 sg13g2_fill_2 + PLACED ( 31680 3780 ) N ;
END COMPONENTS
END DESIGN
