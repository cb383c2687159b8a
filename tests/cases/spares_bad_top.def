# Deliberate bad input for checks/floorplan_check.py, with the top's settings: the band
# register u_far_reg stands about 50 um from the only whole spare group, beyond the
# register reach, and gates group 1 holds a register where its first inverter belongs.
# The check must fail on both.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN lpm_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 59400 2160 ) ;
ROW ROW_0 asap7sc7p5t 0 0 N DO 1100 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 0 270 FS DO 1100 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 0 540 N DO 1100 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 0 810 FS DO 1100 BY 1 STEP 54 0 ;
ROW ROW_4 asap7sc7p5t 0 1080 N DO 1100 BY 1 STEP 54 0 ;
ROW ROW_5 asap7sc7p5t 0 1350 FS DO 1100 BY 1 STEP 54 0 ;
ROW ROW_6 asap7sc7p5t 0 1620 N DO 1100 BY 1 STEP 54 0 ;
ROW ROW_7 asap7sc7p5t 0 1890 FS DO 1100 BY 1 STEP 54 0 ;
REGIONS 1 ;
    - band ( 0 0 ) ( 59400 2160 ) ;
END REGIONS
COMPONENTS 24 ;
    - spare_0_tie TIELOx1_ASAP7_75t_L + PLACED ( 1080 540 ) N ;
    - spare_0_0 SDFHx1_ASAP7_75t_L + PLACED ( 1296 540 ) N ;
    - spare_0_1 SDFHx1_ASAP7_75t_L + PLACED ( 1296 810 ) FS ;
    - spare_0_2 INVx2_ASAP7_75t_L + PLACED ( 2376 540 ) N ;
    - spare_0_3 INVx2_ASAP7_75t_L + PLACED ( 2376 810 ) FS ;
    - spare_0_4 AND2x2_ASAP7_75t_L + PLACED ( 3456 540 ) N ;
    - spare_0_5 NAND2x1_ASAP7_75t_L + PLACED ( 3456 810 ) FS ;
    - spare_0_6 NOR2x1_ASAP7_75t_L + PLACED ( 4536 540 ) N ;
    - spare_0_7 OA222x2_ASAP7_75t_L + PLACED ( 4536 810 ) FS ;
    - spare_0_8 AO32x1_ASAP7_75t_L + PLACED ( 5616 540 ) N ;
    - spare_0_9 AO22x1_ASAP7_75t_L + PLACED ( 5616 810 ) FS ;
    - spare_0_10 BUFx4_ASAP7_75t_L + PLACED ( 6696 540 ) N ;
    - spare_1_tie TIELOx1_ASAP7_75t_L + PLACED ( 30000 1080 ) N ;
    - spare_1_0 SDFHx1_ASAP7_75t_L + PLACED ( 30216 1080 ) N ;
    - spare_1_1 INVx2_ASAP7_75t_L + PLACED ( 30216 1350 ) FS ;
    - spare_1_2 AND2x2_ASAP7_75t_L + PLACED ( 31296 1080 ) N ;
    - spare_1_3 NAND2x1_ASAP7_75t_L + PLACED ( 31296 1350 ) FS ;
    - spare_1_4 NOR2x1_ASAP7_75t_L + PLACED ( 32376 1080 ) N ;
    - spare_1_5 OA222x2_ASAP7_75t_L + PLACED ( 32376 1350 ) FS ;
    - spare_1_6 AO32x1_ASAP7_75t_L + PLACED ( 33456 1080 ) N ;
    - spare_1_7 AO22x1_ASAP7_75t_L + PLACED ( 33456 1350 ) FS ;
    - spare_1_8 BUFx4_ASAP7_75t_L + PLACED ( 34536 1080 ) N ;
    - u_far_reg SDFHx1_ASAP7_75t_L + PLACED ( 54000 1620 ) N ;
    - u_near_reg SDFHx1_ASAP7_75t_L + PLACED ( 4320 1620 ) N ;
END COMPONENTS
PINS 1 ;
    - host_clk + NET host_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 48 )
        + PLACED ( 29700 2160 ) S ;
END PINS
NETS 3 ;
    - spare_0_low ( spare_0_tie L ) ( spare_0_0 CLK ) ( spare_0_0 D ) ( spare_0_0 SE )
       ( spare_0_0 SI ) ( spare_0_1 CLK ) ( spare_0_1 D ) ( spare_0_1 SE ) ( spare_0_1 SI )
       ( spare_0_2 A ) ( spare_0_3 A ) ( spare_0_4 A ) ( spare_0_4 B ) ( spare_0_5 A )
       ( spare_0_5 B ) ( spare_0_6 A ) ( spare_0_6 B ) ( spare_0_7 A1 ) ( spare_0_7 A2 )
       ( spare_0_7 B1 ) ( spare_0_7 B2 ) ( spare_0_7 C1 ) ( spare_0_7 C2 ) ( spare_0_8 A1 )
       ( spare_0_8 A2 ) ( spare_0_8 A3 ) ( spare_0_8 B1 ) ( spare_0_8 B2 ) ( spare_0_9 A1 )
       ( spare_0_9 A2 ) ( spare_0_9 B1 ) ( spare_0_9 B2 ) ( spare_0_10 A ) + USE SIGNAL ;
    - spare_1_low ( spare_1_tie L ) ( spare_1_0 CLK ) ( spare_1_0 D ) ( spare_1_0 SE )
       ( spare_1_0 SI ) ( spare_1_1 A ) ( spare_1_2 A ) ( spare_1_2 B ) ( spare_1_3 A )
       ( spare_1_3 B ) ( spare_1_4 A ) ( spare_1_4 B ) ( spare_1_5 A1 ) ( spare_1_5 A2 )
       ( spare_1_5 B1 ) ( spare_1_5 B2 ) ( spare_1_5 C1 ) ( spare_1_5 C2 ) ( spare_1_6 A1 )
       ( spare_1_6 A2 ) ( spare_1_6 A3 ) ( spare_1_6 B1 ) ( spare_1_6 B2 ) ( spare_1_7 A1 )
       ( spare_1_7 A2 ) ( spare_1_7 B1 ) ( spare_1_7 B2 ) ( spare_1_8 A ) + USE SIGNAL ;
    - host_clk ( PIN host_clk ) ( u_far_reg CLK ) ( u_near_reg CLK ) + USE SIGNAL ;
END NETS
END DESIGN
