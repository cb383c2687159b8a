# Deliberate bad input for checks/floorplan_check.py: input B of spare_0_4 sits on the
# functional net n_ready, and group 1 has lost its tie cell. The check must fail on both.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN lpm_slice ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 21600 2160 ) ;
ROW ROW_0 asap7sc7p5t 0 0 N DO 400 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 0 270 FS DO 400 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 0 540 N DO 400 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 0 810 FS DO 400 BY 1 STEP 54 0 ;
ROW ROW_4 asap7sc7p5t 0 1080 N DO 400 BY 1 STEP 54 0 ;
ROW ROW_5 asap7sc7p5t 0 1350 FS DO 400 BY 1 STEP 54 0 ;
ROW ROW_6 asap7sc7p5t 0 1620 N DO 400 BY 1 STEP 54 0 ;
ROW ROW_7 asap7sc7p5t 0 1890 FS DO 400 BY 1 STEP 54 0 ;
COMPONENTS 25 ;
    - spare_0_tie TIELOx1_ASAP7_75t_L + PLACED ( 1080 540 ) N ;
    - spare_0_0 SDFHx1_ASAP7_75t_L + PLACED ( 1080 810 ) FS ;
    - spare_0_1 SDFHx1_ASAP7_75t_L + PLACED ( 1242 540 ) N ;
    - spare_0_2 INVx2_ASAP7_75t_L + PLACED ( 2430 810 ) FS ;
    - spare_0_3 INVx2_ASAP7_75t_L + PLACED ( 2592 540 ) N ;
    - spare_0_4 AND2x2_ASAP7_75t_L + PLACED ( 2646 810 ) FS ;
    - spare_0_5 NAND2x1_ASAP7_75t_L + PLACED ( 2808 540 ) N ;
    - spare_0_6 NOR2x1_ASAP7_75t_L + PLACED ( 2970 810 ) FS ;
    - spare_0_7 OA222x2_ASAP7_75t_L + PLACED ( 3132 540 ) N ;
    - spare_0_8 AO32x1_ASAP7_75t_L + PLACED ( 3294 810 ) FS ;
    - spare_0_9 AO22x1_ASAP7_75t_L + PLACED ( 3780 540 ) N ;
    - spare_0_10 BUFx4_ASAP7_75t_L + PLACED ( 3726 810 ) FS ;
    - spare_1_0 SDFHx1_ASAP7_75t_L + PLACED ( 12960 1080 ) N ;
    - spare_1_1 SDFHx1_ASAP7_75t_L + PLACED ( 12960 1350 ) FS ;
    - spare_1_2 INVx2_ASAP7_75t_L + PLACED ( 14310 1080 ) N ;
    - spare_1_3 INVx2_ASAP7_75t_L + PLACED ( 14310 1350 ) FS ;
    - spare_1_4 AND2x2_ASAP7_75t_L + PLACED ( 14526 1080 ) N ;
    - spare_1_5 NAND2x1_ASAP7_75t_L + PLACED ( 14526 1350 ) FS ;
    - spare_1_6 NOR2x1_ASAP7_75t_L + PLACED ( 14850 1080 ) N ;
    - spare_1_7 OA222x2_ASAP7_75t_L + PLACED ( 14850 1350 ) FS ;
    - spare_1_8 AO32x1_ASAP7_75t_L + PLACED ( 15174 1080 ) N ;
    - spare_1_9 AO22x1_ASAP7_75t_L + PLACED ( 15498 1350 ) FS ;
    - spare_1_10 BUFx4_ASAP7_75t_L + PLACED ( 15606 1080 ) N ;
    - u_ready_gate INVx1_ASAP7_75t_L + PLACED ( 9720 0 ) N ;
    - u_ready_reg SDFHx1_ASAP7_75t_L + PLACED ( 9720 270 ) FS ;
END COMPONENTS
PINS 1 ;
    - lookup_clk + NET lookup_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 48 )
        + PLACED ( 10800 2160 ) S ;
END PINS
NETS 4 ;
    - spare_0_low ( spare_0_tie L ) ( spare_0_0 CLK ) ( spare_0_0 D ) ( spare_0_0 SE )
      ( spare_0_0 SI ) ( spare_0_1 CLK ) ( spare_0_1 D ) ( spare_0_1 SE ) ( spare_0_1 SI )
      ( spare_0_2 A ) ( spare_0_3 A ) ( spare_0_4 A ) ( spare_0_5 A ) ( spare_0_5 B )
      ( spare_0_6 A ) ( spare_0_6 B ) ( spare_0_7 A1 ) ( spare_0_7 A2 ) ( spare_0_7 B1 )
      ( spare_0_7 B2 ) ( spare_0_7 C1 ) ( spare_0_7 C2 ) ( spare_0_8 A1 ) ( spare_0_8 A2 )
      ( spare_0_8 A3 ) ( spare_0_8 B1 ) ( spare_0_8 B2 ) ( spare_0_9 A1 ) ( spare_0_9 A2 )
      ( spare_0_9 B1 ) ( spare_0_9 B2 ) ( spare_0_10 A ) + USE SIGNAL ;
    - spare_1_low ( spare_1_0 CLK ) ( spare_1_0 D ) ( spare_1_0 SE ) ( spare_1_0 SI )
      ( spare_1_1 CLK ) ( spare_1_1 D ) ( spare_1_1 SE ) ( spare_1_1 SI ) ( spare_1_2 A )
      ( spare_1_3 A ) ( spare_1_4 A ) ( spare_1_4 B ) ( spare_1_5 A ) ( spare_1_5 B )
      ( spare_1_6 A ) ( spare_1_6 B ) ( spare_1_7 A1 ) ( spare_1_7 A2 ) ( spare_1_7 B1 )
      ( spare_1_7 B2 ) ( spare_1_7 C1 ) ( spare_1_7 C2 ) ( spare_1_8 A1 ) ( spare_1_8 A2 )
      ( spare_1_8 A3 ) ( spare_1_8 B1 ) ( spare_1_8 B2 ) ( spare_1_9 A1 ) ( spare_1_9 A2 )
      ( spare_1_9 B1 ) ( spare_1_9 B2 ) ( spare_1_10 A ) + USE SIGNAL ;
    - n_ready ( u_ready_gate Y ) ( u_ready_reg D ) ( spare_0_4 B ) + USE SIGNAL ;
    - lookup_clk ( PIN lookup_clk ) ( u_ready_reg CLK ) + USE SIGNAL ;
END NETS
END DESIGN
