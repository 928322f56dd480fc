# level: part
# breaks: power grid
# A partition whose Metal5 straps stand over its RAMs alone, so that the logic band between the RAM
# rows has only rails joined straight to the TopMetal1 straps.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN dbf_part ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 1510080 880740 ) ;
ROW ROW_0 CoreSite 709920 3780 N DO 188 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 1920 147420 N DO 3138 BY 1 STEP 480 0 ;
ROW ROW_2 CoreSite 1920 725220 FS DO 3138 BY 1 STEP 480 0 ;

VIAS 6 ;
    - via1_2_2200_440_1_5_410_410 + VIARULE via1Array + CUTSIZE 190 190  + LAYERS Metal1 Via1 Metal2  + CUTSPACING 220 220  + ENCLOSURE 50 125 5 50  + ROWCOL 1 5  ;
    - via2_3_2200_440_1_5_410_410 + VIARULE via2Array + CUTSIZE 190 190  + LAYERS Metal2 Via2 Metal3  + CUTSPACING 220 220  + ENCLOSURE 5 50 50 5  + ROWCOL 1 5  ;
    - via3_4_2200_440_1_5_410_410 + VIARULE via3Array + CUTSIZE 190 190  + LAYERS Metal3 Via3 Metal4  + CUTSPACING 220 220  + ENCLOSURE 50 5 5 50  + ROWCOL 1 5  ;
    - via4_5_2200_440_1_5_410_410 + VIARULE via4Array + CUTSIZE 190 190  + LAYERS Metal4 Via4 Metal5  + CUTSPACING 220 220  + ENCLOSURE 5 50 50 5  + ROWCOL 1 5  ;
    - via5_6_2200_440_1_2_840_840 + VIARULE viagen56 + CUTSIZE 420 420  + LAYERS Metal5 TopVia1 TopMetal1  + CUTSPACING 420 420  + ENCLOSURE 100 100 470 420  + ROWCOL 1 2  ;
    - via5_6_2200_1600_1_2_840_840 + VIARULE viagen56 + CUTSIZE 420 420  + LAYERS Metal5 TopVia1 TopMetal1  + CUTSPACING 420 420  + ENCLOSURE 100 590 470 420  + ROWCOL 1 2  ;
END VIAS

COMPONENTS 7 ;
    - g_element\[0\].u_ram.u_macro RM_IHPSG13_2P_256x32_c2_bm_bist + FIXED ( 1920 3780 ) FS ;
    - g_element\[1\].u_ram.u_macro RM_IHPSG13_2P_256x32_c2_bm_bist + FIXED ( 805330 3780 ) FS ;
    - g_element\[2\].u_ram.u_macro RM_IHPSG13_2P_256x32_c2_bm_bist + FIXED ( 403200 739990 ) N ;
    - chain0_reg sg13g2_sdfrbpq_1 + PLACED ( 720000 147420 ) N ;
    - chain1_reg sg13g2_sdfrbpq_1 + PLACED ( 724800 147420 ) N ;
    - chain2_reg sg13g2_sdfrbpq_1 + PLACED ( 729600 147420 ) N ;
    - chain3_reg sg13g2_sdfrbpq_1 + PLACED ( 734400 147420 ) N ;
END COMPONENTS

PINS 13 ;
    - clk_qtr + NET clk_qtr + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -100 -360 ) ( 100 360 )
        + FIXED ( 751200 360 ) N ;
    - clk_bf + NET clk_bf + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 751680 360 ) N ;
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
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER TopMetal1 ( -1100 -440370 ) ( 1100 440370 )
        + FIXED ( 77520 440370 ) N ;
    - VSS + NET VSS + SPECIAL + DIRECTION INOUT + USE GROUND
      + PORT
        + LAYER TopMetal1 ( -1100 -440370 ) ( 1100 440370 )
        + FIXED ( 39720 440370 ) N ;
END PINS

SPECIALNETS 2 ;
    - VDD ( PIN VDD ) ( * VDD ) + USE POWER
      + ROUTED Metal5 1600 + SHAPE STRIPE ( 8060 23940 ) ( 698610 23940 )
      NEW Metal5 0 + SHAPE STRIPE ( 77520 23940 ) via5_6_2200_1600_1_2_840_840
      NEW Metal1 440 + SHAPE FOLLOWPIN ( 1920 151200 ) ( 1508160 151200 )
      NEW Metal1 440 + SHAPE FOLLOWPIN ( 1920 725220 ) ( 1508160 725220 )
      NEW TopMetal1 2200 + SHAPE STRIPE ( 77520 0 ) ( 77520 880740 )
      NEW Metal1 0 + SHAPE STRIPE ( 77520 151200 ) via1_2_2200_440_1_5_410_410
      NEW Metal2 0 + SHAPE STRIPE ( 77520 151200 ) via2_3_2200_440_1_5_410_410
      NEW Metal3 0 + SHAPE STRIPE ( 77520 151200 ) via3_4_2200_440_1_5_410_410
      NEW Metal4 0 + SHAPE STRIPE ( 77520 151200 ) via4_5_2200_440_1_5_410_410
      NEW Metal5 0 + SHAPE STRIPE ( 77520 151200 ) via5_6_2200_440_1_2_840_840
      NEW Metal1 0 + SHAPE STRIPE ( 77520 725220 ) via1_2_2200_440_1_5_410_410
      NEW Metal2 0 + SHAPE STRIPE ( 77520 725220 ) via2_3_2200_440_1_5_410_410
      NEW Metal3 0 + SHAPE STRIPE ( 77520 725220 ) via3_4_2200_440_1_5_410_410
      NEW Metal4 0 + SHAPE STRIPE ( 77520 725220 ) via4_5_2200_440_1_5_410_410
      NEW Metal5 0 + SHAPE STRIPE ( 77520 725220 ) via5_6_2200_440_1_2_840_840 ;
    - VSS ( PIN VSS ) ( * VSS ) + USE GROUND
      + ROUTED Metal5 1600 + SHAPE STRIPE ( 16910 13860 ) ( 689760 13860 )
      NEW Metal5 0 + SHAPE STRIPE ( 39720 13860 ) via5_6_2200_1600_1_2_840_840
      NEW Metal1 440 + SHAPE FOLLOWPIN ( 1920 147420 ) ( 1508160 147420 )
      NEW Metal1 440 + SHAPE FOLLOWPIN ( 1920 729000 ) ( 1508160 729000 )
      NEW TopMetal1 2200 + SHAPE STRIPE ( 39720 0 ) ( 39720 880740 )
      NEW Metal1 0 + SHAPE STRIPE ( 39720 147420 ) via1_2_2200_440_1_5_410_410
      NEW Metal2 0 + SHAPE STRIPE ( 39720 147420 ) via2_3_2200_440_1_5_410_410
      NEW Metal3 0 + SHAPE STRIPE ( 39720 147420 ) via3_4_2200_440_1_5_410_410
      NEW Metal4 0 + SHAPE STRIPE ( 39720 147420 ) via4_5_2200_440_1_5_410_410
      NEW Metal5 0 + SHAPE STRIPE ( 39720 147420 ) via5_6_2200_440_1_2_840_840
      NEW Metal1 0 + SHAPE STRIPE ( 39720 729000 ) via1_2_2200_440_1_5_410_410
      NEW Metal2 0 + SHAPE STRIPE ( 39720 729000 ) via2_3_2200_440_1_5_410_410
      NEW Metal3 0 + SHAPE STRIPE ( 39720 729000 ) via3_4_2200_440_1_5_410_410
      NEW Metal4 0 + SHAPE STRIPE ( 39720 729000 ) via4_5_2200_440_1_5_410_410
      NEW Metal5 0 + SHAPE STRIPE ( 39720 729000 ) via5_6_2200_440_1_2_840_840 ;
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
