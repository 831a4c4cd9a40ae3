# ============================================================================
# secchiara_dmc.lef  New view of the view comparison test pair
# ============================================================================
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO secchiara_dmc
  FOREIGN secchiara_dmc 0 0 ;
  CLASS BLOCK ;
  SIZE 40 BY 20 ;
  PIN be_rd_data[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  1 19.76 1.024 20 ;
    END
  END be_rd_data[0]
  PIN be_rd_data[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  1.384 19.76 1.416 20 ;
    END
  END be_rd_data[1]
  OBS
    LAYER M1 ;
     RECT  2.16 2.16 37.84 17.84 ;
    LAYER M2 ;
     RECT  0 0 40 20 ;
     RECT  10 10 12 12 ;
  END
END secchiara_dmc
END LIBRARY
