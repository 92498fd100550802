VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO port_slice
  CLASS BLOCK ;
  SIZE 10.0 BY 10.0 ;
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 1.000 9.916 1.024 10.000 ;
    END
  END clk
  PIN sw_out_data[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 2.000 9.916 2.024 10.000 ;
    END
  END sw_out_data[0]
  PIN sw_out_data[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 3.000 9.916 3.024 10.000 ;
    END
  END sw_out_data[1]
  PIN sw_in_data[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 4.000 9.916 4.024 10.000 ;
    END
  END sw_in_data[0]
  PIN sw_in_data[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 5.000 9.916 5.024 10.000 ;
    END
  END sw_in_data[1]
END port_slice

END LIBRARY
