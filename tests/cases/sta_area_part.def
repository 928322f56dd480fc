# A partition of ten rows whose cells fill 60% of its core, which nine rows would not hold at 62%.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN dbf_part ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 48000 37800 ) ;
ROW ROW_0 CoreSite 0 0 N DO 100 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 0 3780 FS DO 100 BY 1 STEP 480 0 ;
ROW ROW_2 CoreSite 0 7560 N DO 100 BY 1 STEP 480 0 ;
ROW ROW_3 CoreSite 0 11340 FS DO 100 BY 1 STEP 480 0 ;
ROW ROW_4 CoreSite 0 15120 N DO 100 BY 1 STEP 480 0 ;
ROW ROW_5 CoreSite 0 18900 FS DO 100 BY 1 STEP 480 0 ;
ROW ROW_6 CoreSite 0 22680 N DO 100 BY 1 STEP 480 0 ;
ROW ROW_7 CoreSite 0 26460 FS DO 100 BY 1 STEP 480 0 ;
ROW ROW_8 CoreSite 0 30240 N DO 100 BY 1 STEP 480 0 ;
ROW ROW_9 CoreSite 0 34020 FS DO 100 BY 1 STEP 480 0 ;
COMPONENTS 35 ;
    - u_delay_acc.state_reg_0 sg13g2_dfrbpq_1 + PLACED ( 0 0 ) N ;
    - u_delay_acc.state_reg_1 sg13g2_dfrbpq_1 + PLACED ( 12960 0 ) N ;
    - u_delay_acc.state_reg_2 sg13g2_dfrbpq_1 + PLACED ( 25920 0 ) N ;
    - u_delay_acc.state_reg_3 sg13g2_dfrbpq_1 + PLACED ( 0 3780 ) N ;
    - u_delay_acc.state_reg_4 sg13g2_dfrbpq_1 + PLACED ( 12960 3780 ) N ;
    - u_delay_acc.state_reg_5 sg13g2_dfrbpq_1 + PLACED ( 25920 3780 ) N ;
    - u_delay_acc.state_reg_6 sg13g2_dfrbpq_1 + PLACED ( 0 7560 ) N ;
    - u_delay_acc.state_reg_7 sg13g2_dfrbpq_1 + PLACED ( 12960 7560 ) N ;
    - u_delay_acc.state_reg_8 sg13g2_dfrbpq_1 + PLACED ( 25920 7560 ) N ;
    - u_delay_acc.state_reg_9 sg13g2_dfrbpq_1 + PLACED ( 0 11340 ) N ;
    - u_delay_acc.state_reg_10 sg13g2_dfrbpq_1 + PLACED ( 12960 11340 ) N ;
    - u_delay_acc.state_reg_11 sg13g2_dfrbpq_1 + PLACED ( 25920 11340 ) N ;
    - u_delay_acc.state_reg_12 sg13g2_dfrbpq_1 + PLACED ( 0 15120 ) N ;
    - u_delay_acc.state_reg_13 sg13g2_dfrbpq_1 + PLACED ( 12960 15120 ) N ;
    - u_delay_acc.state_reg_14 sg13g2_dfrbpq_1 + PLACED ( 25920 15120 ) N ;
    - u_delay_acc.state_reg_15 sg13g2_dfrbpq_1 + PLACED ( 0 18900 ) N ;
    - u_delay_acc.state_reg_16 sg13g2_dfrbpq_1 + PLACED ( 12960 18900 ) N ;
    - u_delay_acc.state_reg_17 sg13g2_dfrbpq_1 + PLACED ( 25920 18900 ) N ;
    - u_delay_acc.state_reg_18 sg13g2_dfrbpq_1 + PLACED ( 0 22680 ) N ;
    - u_delay_acc.state_reg_19 sg13g2_dfrbpq_1 + PLACED ( 12960 22680 ) N ;
    - _200_ sg13g2_nand2_1 + PLACED ( 38880 0 ) N ;
    - _201_ sg13g2_nand2_1 + PLACED ( 40800 0 ) N ;
    - _202_ sg13g2_nand2_1 + PLACED ( 42720 0 ) N ;
    - _203_ sg13g2_nand2_1 + PLACED ( 44640 0 ) N ;
    - _204_ sg13g2_nand2_1 + PLACED ( 38880 3780 ) N ;
    - _205_ sg13g2_nand2_1 + PLACED ( 40800 3780 ) N ;
    - _206_ sg13g2_nand2_1 + PLACED ( 42720 3780 ) N ;
    - _207_ sg13g2_nand2_1 + PLACED ( 44640 3780 ) N ;
    - _208_ sg13g2_nand2_1 + PLACED ( 38880 7560 ) N ;
    - _209_ sg13g2_nand2_1 + PLACED ( 40800 7560 ) N ;
    - _210_ sg13g2_nand2_1 + PLACED ( 42720 7560 ) N ;
    - _211_ sg13g2_nand2_1 + PLACED ( 44640 7560 ) N ;
    - _212_ sg13g2_nand2_1 + PLACED ( 38880 11340 ) N ;
    - _213_ sg13g2_nand2_1 + PLACED ( 40800 11340 ) N ;
    - _214_ sg13g2_nand2_1 + PLACED ( 42720 11340 ) N ;
END COMPONENTS
END DESIGN
