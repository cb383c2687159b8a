# Deliberate bad input for checks/floorplan_check.py: a staging macro in R90
# and an inverter inside the keep-out. The check must fail on both.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN lpm_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 651780 325890 ) ;
ROW ROW_0 asap7sc7p5t 0 0 N DO 12070 BY 1 STEP 54 0 ;
COMPONENTS 2 ;
    - u_staging0 fakeram_256x64 + FIXED ( 5886 283872 ) W ;
    - u_inside INVx1_ASAP7_75t_L + PLACED ( 400000 300000 ) N ;
END COMPONENTS
PINS 1 ;
    - lookup_clk + NET lookup_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -16 0 ) ( 16 64 )
        + PLACED ( 325904 0 ) N ;
END PINS
BLOCKAGES 1 ;
    - PLACEMENT RECT ( 388390 280890 ) ( 423390 315890 ) ;
END BLOCKAGES
NETS 1 ;
    - lookup_clk ( PIN lookup_clk ) ;
END NETS
END DESIGN
