VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO pin_table_off_edge
  CLASS BLOCK ;
  SIZE 100 BY 50 ;
  PIN edge_in[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 10.0 0.72 10.2 ;
    END
  END edge_in[0]
  PIN stray_in
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  40.0 20.0 40.72 20.2 ;
    END
  END stray_in
END pin_table_off_edge

END LIBRARY
