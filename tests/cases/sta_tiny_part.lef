# Abstract of the small partition, for the small top's layout.
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
MACRO tiny_part
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  FOREIGN tiny_part 0 0 ;
  SIZE 3000 BY 40 ;
  PIN clk_bf
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT 0 1.75 0.5 2.25 ;
    END
  END clk_bf
  PIN clk_qtr
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT 0 5.75 0.5 6.25 ;
    END
  END clk_qtr
  PIN rst_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT 0 9.75 0.5 10.25 ;
    END
  END rst_n
  PIN elem_data
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT 0 13.75 0.5 14.25 ;
    END
  END elem_data
  PIN reload_data
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT 0 17.75 0.5 18.25 ;
    END
  END reload_data
  PIN part_data
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT 0 21.75 0.5 22.25 ;
    END
  END part_data
END tiny_part
END LIBRARY
