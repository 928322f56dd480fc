# level: part
# breaks: pin sides
# A partition whose clk_bf pin stands on the north edge instead of in the south port window.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN dbf_part ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 1510080 873180 ) ;
ROW ROW_0 CoreSite 1920 0 N DO 3138 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 1920 3780 FS DO 3138 BY 1 STEP 480 0 ;
ROW ROW_2 CoreSite 1920 869400 N DO 3138 BY 1 STEP 480 0 ;

COMPONENTS 7 ;
    - g_element\[0\].u_ram.u_macro RM_IHPSG13_2P_256x32_c2_bm_bist + FIRM ( 1920 0 ) FS ;
    - g_element\[1\].u_ram.u_macro RM_IHPSG13_2P_256x32_c2_bm_bist + FIRM ( 805330 0 ) FS ;
    - g_element\[2\].u_ram.u_macro RM_IHPSG13_2P_256x32_c2_bm_bist + FIRM ( 403200 736210 ) N ;
    - chain0_reg sg13g2_sdfrbpq_1 + PLACED ( 720000 400000 ) N ;
    - chain1_reg sg13g2_sdfrbpq_1 + PLACED ( 724800 400000 ) N ;
    - chain2_reg sg13g2_sdfrbpq_1 + PLACED ( 729600 400000 ) N ;
    - chain3_reg sg13g2_sdfrbpq_1 + PLACED ( 734400 400000 ) N ;
END COMPONENTS

PINS 13 ;
    - clk_qtr + NET clk_qtr + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -100 -360 ) ( 100 360 )
        + FIXED ( 751200 360 ) N ;
    - clk_bf + NET clk_bf + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 751680 872820 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 752160 360 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 753120 360 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -100 -360 ) ( 100 360 )
        + FIXED ( 757440 360 ) N ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 754080 360 ) N ;
    - scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -100 -360 ) ( 100 360 )
        + FIXED ( 758400 360 ) N ;
    - scan_in[2] + NET scan_in[2] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 755040 360 ) N ;
    - scan_out[2] + NET scan_out[2] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -100 -360 ) ( 100 360 )
        + FIXED ( 759360 360 ) N ;
    - scan_in[3] + NET scan_in[3] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 756000 360 ) N ;
    - scan_out[3] + NET scan_out[3] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -100 -360 ) ( 100 360 )
        + FIXED ( 760320 360 ) N ;
    - VDD + NET VDD + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER TopMetal1 ( -1100 -436590 ) ( 1100 436590 )
        + FIXED ( 38900 436590 ) N ;
    - VSS + NET VSS + DIRECTION INOUT + USE GROUND
      + PORT
        + LAYER TopMetal1 ( -1100 -436590 ) ( 1100 436590 )
        + FIXED ( 76700 436590 ) N ;
END PINS

SPECIALNETS 2 ;
    - VDD ( PIN VDD ) + USE POWER ;
    - VSS ( PIN VSS ) + USE GROUND ;
END SPECIALNETS

NETS 11 ;
    - clk_bf ( PIN clk_bf ) ( chain0_reg CLK ) ( chain1_reg CLK ) ( chain2_reg CLK ) ( chain3_reg CLK ) ;
    - clk_qtr ( PIN clk_qtr ) ;
    - scan_en ( PIN scan_en ) ( chain0_reg SCE ) ( chain1_reg SCE ) ( chain2_reg SCE ) ( chain3_reg SCE ) ;
    - scan_in[0] ( PIN scan_in[0] ) ( chain0_reg SCD ) ;
    - scan_out[0] ( PIN scan_out[0] ) ( chain0_reg Q ) ;
    - scan_in[1] ( PIN scan_in[1] ) ( chain1_reg SCD ) ;
    - scan_out[1] ( PIN scan_out[1] ) ( chain1_reg Q ) ;
    - scan_in[2] ( PIN scan_in[2] ) ( chain2_reg SCD ) ;
    - scan_out[2] ( PIN scan_out[2] ) ( chain2_reg Q ) ;
    - scan_in[3] ( PIN scan_in[3] ) ( chain3_reg SCD ) ;
    - scan_out[3] ( PIN scan_out[3] ) ( chain3_reg Q ) ;
END NETS

END DESIGN
